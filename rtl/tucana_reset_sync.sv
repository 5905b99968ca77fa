// Two-stage reset synchroniser that asserts and releases on a clock edge.
module tucana_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= raw_rst_n;
    stage2 <= stage1;
  end

  // Scan takes the raw reset straight through
  assign rst_n = test_mode ? raw_rst_n : stage2;

endmodule
