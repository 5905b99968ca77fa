// Three-cycle 16 x 32 multiplier with rounding shift and saturation.
module tucana_mac (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // ISSUE, OPERANDS READ IN THIS CYCLE
  input  logic        issue,
  input  logic        unsigned_a,
  input  logic [4:0]  shift,
  input  logic [4:0]  dst,
  input  logic [15:0] a,
  input  logic [31:0] b,

  // WRITE PORT W1
  output logic        write_next_en,
  output logic [4:0]  write_next_entry,
  output logic [31:0] result,

  output logic        busy
);

  // CONTROL
  logic       multiply_valid_q;
  logic       round_valid_q;
  logic [4:0] multiply_dst_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid_q <= 1'b0;
      round_valid_q <= 1'b0;
      multiply_dst_q <= '0;
    end else begin
      multiply_valid_q <= issue;
      round_valid_q <= multiply_valid_q;
      if (issue) begin
        multiply_dst_q <= dst;
      end
    end
  end

  assign write_next_en = multiply_valid_q;
  assign write_next_entry = multiply_dst_q;
  assign busy = multiply_valid_q | round_valid_q;

  // UNIT CLOCK GATE
  logic unit_clk;

  tucana_clock_gate u_gate (
    .clk         (clk),
    .enable      (issue | multiply_valid_q),
    .test_enable (test_mode),
    .gated_clk   (unit_clk)
  );

  // MULTIPLY
  logic [16:0]        a_q;
  logic [31:0]        b_q;
  logic [4:0]         multiply_shift_q;
  logic signed [47:0] product;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      a_q <= '0;
      b_q <= '0;
      multiply_shift_q <= '0;
    end else begin
      a_q <= {!unsigned_a & a[15], a};
      b_q <= b;
      multiply_shift_q <= shift;
    end
  end

  assign product = $signed(a_q) * $signed(b_q);

  // ROUND AND SATURATE
  // rnd(x, s) for s > 0 is (x + 2^(s-1) - [x < 0]) >>> s, which rounds
  // halves away from zero on both signs.
  logic signed [47:0] product_q;
  logic [4:0]         round_shift_q;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
      round_shift_q <= '0;
    end else begin
      product_q <= product;
      round_shift_q <= multiply_shift_q;
    end
  end

  logic        [48:0] half;
  logic        [48:0] offset;
  logic signed [48:0] rounded;
  logic signed [48:0] shifted;

  always_comb begin
    half = '0;
    if (round_shift_q != '0) begin
      half[6'(round_shift_q) - 6'd1] = 1'b1;
    end
    offset = half - {48'd0, (round_shift_q != '0) & product_q[47]};
  end

  assign rounded = 49'(product_q) + $signed(offset);
  assign shifted = rounded >>> round_shift_q;

  always_comb begin
    if (shifted > 49'sh0_0000_7FFF_FFFF) begin
      result = 32'h7FFF_FFFF;
    end else if (shifted < -49'sh0_0000_8000_0000) begin
      result = 32'h8000_0000;
    end else begin
      result = shifted[31:0];
    end
  end

endmodule
