// Running peak of the final noncoherent sums of a search.
module tucana_peak_tracker
  import tucana_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  clear,
  input  logic                  result_valid,
  input  logic [15:0]           result_value,
  input  logic [PHASE_BITS-1:0] result_phase,
  input  logic [BIN_BITS-1:0]   result_bin,
  input  logic [COUNT_BITS-1:0] result_stamp,
  input  logic [PHASE_BITS-1:0] result_first_phase,
  input  logic [15:0]           result_carrier,
  input  logic [31:0]           result_delta,
  output logic                  peak_valid,
  output logic [15:0]           peak_value,
  output logic [PHASE_BITS-1:0] peak_phase,
  output logic [BIN_BITS-1:0]   peak_bin,
  output logic [COUNT_BITS-1:0] peak_stamp,
  output logic [PHASE_BITS-1:0] peak_first_phase,
  output logic [15:0]           peak_carrier,
  output logic [31:0]           peak_delta
);

  // Results arrive in bin order, so an equal sum of a later bin never replaces
  // the peak and the earlier bin wins.
  logic replace;

  assign replace = result_valid &
                   (~peak_valid | (result_value > peak_value) |
                    ((result_value == peak_value) & (result_phase < peak_phase)));

  // Clocked only when a search starts or a result arrives
  logic peak_clk;

  tucana_clock_gate u_gate (
    .clk         (clk),
    .enable      (clear | result_valid),
    .test_enable (test_mode),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid       <= 1'b0;
      peak_value       <= '0;
      peak_phase       <= '0;
      peak_bin         <= '0;
      peak_stamp       <= '0;
      peak_first_phase <= '0;
      peak_carrier     <= '0;
      peak_delta       <= '0;
    end else if (clear) begin
      peak_valid       <= 1'b0;
      peak_value       <= '0;
      peak_phase       <= '0;
      peak_bin         <= '0;
      peak_stamp       <= '0;
      peak_first_phase <= '0;
      peak_carrier     <= '0;
      peak_delta       <= '0;
    end else if (replace) begin
      peak_valid       <= 1'b1;
      peak_value       <= result_value;
      peak_phase       <= result_phase;
      peak_bin         <= result_bin;
      peak_stamp       <= result_stamp;
      peak_first_phase <= result_first_phase;
      peak_carrier     <= result_carrier;
      peak_delta       <= result_delta;
    end
  end

endmodule
