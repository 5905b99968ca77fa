// Three-cycle discriminator unit for magnitude sums and the Costas sign flip.
module tucana_disc
  import tucana_le_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ISSUE, OPERANDS READ IN THIS CYCLE
  input  logic [1:0]  op,
  input  logic [4:0]  dst,
  input  logic [31:0] a,
  input  logic [31:0] b,

  // WRITE PORT W2
  output logic        write_next_en,
  output logic [4:0]  write_next_entry,
  output logic [31:0] result,

  output logic        busy
);

  logic issue;

  assign issue = op != DISC_NOP;

  // CONTROL
  logic       combine_valid_q;
  logic       saturate_valid_q;
  logic [4:0] combine_dst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_valid_q <= 1'b0;
      saturate_valid_q <= 1'b0;
      combine_dst_q <= '0;
    end else begin
      combine_valid_q <= issue;
      saturate_valid_q <= combine_valid_q;
      if (issue) begin
        combine_dst_q <= dst;
      end
    end
  end

  assign write_next_en = combine_valid_q;
  assign write_next_entry = combine_dst_q;
  assign busy = combine_valid_q | saturate_valid_q;

  // UNIT CLOCK GATE
  logic unit_clk;

  tucana_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue | combine_valid_q),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // COMBINE
  logic [1:0]         op_q;
  logic signed [31:0] a_q;
  logic signed [31:0] b_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      op_q <= DISC_NOP;
      a_q <= '0;
      b_q <= '0;
    end else begin
      op_q <= op;
      a_q <= a;
      b_q <= b;
    end
  end

  logic signed [33:0] a_wide;
  logic signed [33:0] b_wide;
  logic signed [33:0] combined;

  assign a_wide = 34'(a_q);
  assign b_wide = 34'(b_q);

  always_comb begin
    case (op_q)
      DISC_ABSSUM: combined = (a_q < 0 ? -a_wide : a_wide) + (b_q < 0 ? -b_wide : b_wide);
      DISC_COSTAS: combined = a_q < 0 ? -b_wide : b_wide;
      default:     combined = b_wide;
    endcase
  end

  // SATURATE
  logic signed [33:0] combined_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      combined_q <= '0;
    end else begin
      combined_q <= combined;
    end
  end

  always_comb begin
    if (combined_q > 34'sh0_7FFF_FFFF) begin
      result = 32'h7FFF_FFFF;
    end else if (combined_q < -34'sh0_8000_0000) begin
      result = 32'h8000_0000;
    end else begin
      result = combined_q[31:0];
    end
  end

endmodule
