// Single-port 512x32 SRAM with its read data registered at the macro pins.
module tucana_sram_512x32 (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          select,
  input  logic          write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic        read_pending;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (select & write),
    .A_REN       (select & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= select & ~write;
    end
  end

  tucana_gated_register #(.WIDTH(32)) u_read_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (read_pending),
    .data      (macro_dout),
    .value     (read_data)
  );

endmodule
