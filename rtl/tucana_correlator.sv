// Carrier wipe and the early, prompt, late and long-code accumulators.
module tucana_correlator
  import tucana_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          clear,
  input  logic                          load,           // handover load, accumulators restart
  input  logic                          hold_dump,      // drop a period end of the old phase
  input  logic                          keep_data,      // a dump waits: a period end leaves dump_data
  input  logic                          sample_valid,
  input  logic [SAMPLE_BITS-1:0]        sample_i,
  input  logic [SAMPLE_BITS-1:0]        sample_q,
  input  logic [3:0]                    carrier_index,
  input  logic                          chip_early,
  input  logic                          chip_prompt,
  input  logic                          chip_late,
  input  logic                          chips_ready,
  input  logic                          chip_long,
  input  logic                          long_ready,
  input  logic                          period_end,
  output logic                          dump_valid,
  output logic [7:0][DUMP_BITS-1:0]     dump_data      // EI, EQ, PI, PQ, LI, LQ, LPI, LPQ
);

  // CARRIER WIPE
  // The index splits into a quadrant and one of four base entries. The
  // quadrant swaps the two products and sets their signs, and the sign is
  // applied in the accumulator adders together with the chip.
  logic signed [3:0] in_i;
  logic signed [3:0] in_q;
  logic signed [8:0] product_a;     // I * C + Q * S of the base entry
  logic signed [8:0] product_b;     // Q * C - I * S of the base entry
  logic [1:0]        quadrant;

  assign in_i     = sample_i;
  assign in_q     = sample_q;
  assign quadrant = carrier_index[3:2];

  always_comb begin
    case (carrier_index[1:0])
      2'd0: begin
        product_a = 9'(in_i * 5'sd15);
        product_b = 9'(in_q * 5'sd15);
      end
      2'd1: begin
        product_a = 9'(in_i * 5'sd14 + in_q * 5'sd6);
        product_b = 9'(in_q * 5'sd14 - in_i * 5'sd6);
      end
      2'd2: begin
        product_a = 9'(in_i * 5'sd11 + in_q * 5'sd11);
        product_b = 9'(in_q * 5'sd11 - in_i * 5'sd11);
      end
      default: begin
        product_a = 9'(in_i * 5'sd6 + in_q * 5'sd14);
        product_b = 9'(in_q * 5'sd6 - in_i * 5'sd14);
      end
    endcase
  end

  // WIPED SAMPLE REGISTER
  logic       code_valid;
  logic       long_valid;
  logic       last;
  logic [8:0] wiped_i;
  logic [8:0] wiped_q;
  logic       negate_i;
  logic       negate_q;
  logic [3:0] chips;                // early, prompt, late, long

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      long_valid <= 1'b0;
      last       <= 1'b0;
      wiped_i    <= '0;
      wiped_q    <= '0;
      negate_i   <= 1'b0;
      negate_q   <= 1'b0;
      chips      <= '0;
    end else begin
      code_valid <= sample_valid & chips_ready;
      long_valid <= sample_valid & long_ready;
      last       <= sample_valid & period_end;
      wiped_i    <= quadrant[0] ? product_b : product_a;
      wiped_q    <= quadrant[0] ? product_a : product_b;
      negate_i   <= quadrant[1];
      negate_q   <= quadrant[1] ^ quadrant[0];
      chips      <= {chip_early, chip_prompt, chip_late, chip_long};
    end
  end

  // ACCUMULATE
  logic [7:0][DUMP_BITS-1:0] accumulator;
  logic [7:0][DUMP_BITS-1:0] sum;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic                 enable;
      logic                 flip_i;
      logic                 flip_q;
      logic [DUMP_BITS-1:0] addend_i;
      logic [DUMP_BITS-1:0] addend_q;

      enable   = (g == 3) ? long_valid : code_valid;
      flip_i   = enable & (chips[3 - g] ^ negate_i);
      flip_q   = enable & (chips[3 - g] ^ negate_q);
      addend_i = enable ? DUMP_BITS'(signed'(wiped_i)) : '0;
      addend_q = enable ? DUMP_BITS'(signed'(wiped_q)) : '0;

      sum[2 * g]     = accumulator[2 * g]     + (addend_i ^ {DUMP_BITS{flip_i}}) + DUMP_BITS'(flip_i);
      sum[2 * g + 1] = accumulator[2 * g + 1] + (addend_q ^ {DUMP_BITS{flip_q}}) + DUMP_BITS'(flip_q);
    end
  end

  logic accumulator_clk;

  tucana_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (code_valid | long_valid | last | load | clear),
    .test_enable (test_mode),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator <= '0;
    end else if (clear | load | last) begin
      accumulator <= '0;
    end else begin
      accumulator <= sum;
    end
  end

  // DUMP
  logic dump_now;
  logic dump_clk;

  assign dump_now = last & ~hold_dump & ~clear;

  tucana_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_now & ~keep_data),
    .test_enable (test_mode),
    .gated_clk   (dump_clk)
  );

  always_ff @(posedge dump_clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_data <= '0;
    end else begin
      dump_data <= sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else begin
      dump_valid <= dump_now;
    end
  end

endmodule
