// One correlator lane with its dump register.
module tucana_acq_lane (
  input  logic        lane_clk,
  input  logic        dump_clk,
  input  logic        rst_n,
  input  logic        first,
  input  logic        code,          // chip value -1
  input  logic [6:0]  wiped_i,
  input  logic [6:0]  wiped_q,
  output logic [35:0] dump           // {I, Q} sums of the last pass
);

  logic [17:0] sum_i;
  logic [17:0] sum_q;

  // ACCUMULATORS
  // A -1 chip inverts the wiped sample and adds one through the carry.
  logic [6:0]  flipped_i;
  logic [6:0]  flipped_q;
  logic [17:0] start_i;
  logic [17:0] start_q;

  assign flipped_i = wiped_i ^ {7{code}};
  assign flipped_q = wiped_q ^ {7{code}};
  assign start_i   = first ? 18'd0 : sum_i;
  assign start_q   = first ? 18'd0 : sum_q;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= start_i + {{11{flipped_i[6]}}, flipped_i} + {17'd0, code};
      sum_q <= start_q + {{11{flipped_q[6]}}, flipped_q} + {17'd0, code};
    end
  end

  // DUMP
  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump <= '0;
    end else begin
      dump <= {sum_i, sum_q};
    end
  end

endmodule
