// Code NCO whose half-chip phase wraps once per short-code period.
module tucana_code_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [1:0]  steps,        // rate multiples to add, 0 to 2
  input  logic        load,         // add to the load phase in place of the phase
  input  logic [41:0] load_phase,
  input  logic        rate_write,
  input  logic [31:0] rate_value,
  output logic [31:0] phase,        // Q11.21 half-chips
  output logic [31:0] rate,         // Q1.31 half-chips per sample
  output logic        chip_step,    // a single step moves to the next chip
  output logic        period_end    // the step wraps
);

  localparam logic [11:0] PERIOD_HALF_CHIPS = 12'd2046;

  logic [41:0] accumulator;         // Q11.31 half-chips

  assign phase = accumulator[41:10];

  // CLOCK GATES
  logic phase_clk;
  logic rate_clk;

  tucana_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      ((steps != 2'd0) | load | clear),
    .test_enable (test_mode),
    .gated_clk   (phase_clk)
  );

  tucana_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_write | clear),
    .test_enable (test_mode),
    .gated_clk   (rate_clk)
  );

  // STEP
  logic [41:0] base;
  logic [32:0] increment;           // Q2.31
  logic [31:0] fraction_sum;
  logic [11:0] half_sum;
  logic [10:0] half_next;

  assign base = load ? load_phase : accumulator;

  always_comb begin
    case (steps)
      2'd1:    increment = {1'b0, rate};
      2'd2:    increment = {rate, 1'b0};
      default: increment = '0;
    endcase
  end

  assign fraction_sum = {1'b0, base[30:0]} + {1'b0, increment[30:0]};
  assign half_sum     = {1'b0, base[41:31]} + {10'd0, increment[32:31]} + {11'd0, fraction_sum[31]};
  assign period_end   = half_sum >= PERIOD_HALF_CHIPS;
  assign half_next    = period_end ? 11'(half_sum - PERIOD_HALF_CHIPS) : half_sum[10:0];
  assign chip_step    = half_sum[1] ^ base[32];

  // PHASE
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (clear) begin
      accumulator <= '0;
    end else begin
      accumulator <= {half_next, fraction_sum[30:0]};
    end
  end

  // RATE
  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (clear) begin
      rate <= '0;
    end else begin
      rate <= rate_value;
    end
  end

endmodule
