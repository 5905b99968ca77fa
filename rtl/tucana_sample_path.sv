// Sample input registers, requantisation, counters and snapshot capture of both chains.
module tucana_sample_path
  import tucana_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // PINS
  input  logic [7:0]                 smp0_i,
  input  logic [7:0]                 smp0_q,
  input  logic                       smp0_valid,
  input  logic [7:0]                 smp1_i,
  input  logic [7:0]                 smp1_q,
  input  logic                       smp1_valid,

  // CAPTURE
  input  logic                       cap_start,
  input  logic                       cap_chain,
  input  logic                       cap_align,
  input  logic [PHASE_BITS-1:0]      cap_phase,
  output logic                       cap_busy,
  output logic                       cap_done,
  output logic [COUNT_BITS-1:0]      cap_stamp,
  output logic [PHASE_BITS-1:0]      cap_first_phase,
  output logic                       snap_write,
  output logic [8:0]                 snap_address,
  output logic [31:0]                snap_data,

  // TRACKING FEED
  output logic [1:0]                 trk_sample_valid,
  output logic [1:0][3:0]            trk_sample_i,
  output logic [1:0][3:0]            trk_sample_q,
  output logic [1:0][COUNT_BITS-1:0] sample_count,
  output logic [1:0][PHASE_BITS-1:0] period_phase
);

  // INPUT REGISTERS
  logic [1:0][7:0] pin_i;
  logic [1:0][7:0] pin_q;
  logic [1:0]      pin_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_i     <= '0;
      pin_q     <= '0;
      pin_valid <= '0;
    end else begin
      pin_i     <= {smp1_i, smp0_i};
      pin_q     <= {smp1_q, smp0_q};
      pin_valid <= {smp1_valid, smp0_valid};
    end
  end

  // REQUANTISATION
  // (x + 8) >>> 4 only needs x[7:3], spans -8 to 8, and only 8 needs the clip to 7.
  function automatic logic [3:0] requantise(input logic [7:3] value);
    logic [4:0] scaled;
    scaled = {value[7], value[7:4]} + {4'd0, value[3]};
    return (scaled == 5'b01000) ? 4'd7 : scaled[3:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_sample_valid <= '0;
      trk_sample_i     <= '0;
      trk_sample_q     <= '0;
    end else begin
      trk_sample_valid <= pin_valid;
      for (int c = 0; c < 2; c++) begin
        trk_sample_i[c] <= requantise(pin_i[c][7:3]);
        trk_sample_q[c] <= requantise(pin_q[c][7:3]);
      end
    end
  end

  // SAMPLE AND PERIOD COUNTERS
  // The upper half of the count steps on a registered flag that the lower half
  // is all ones, so no carry ripples through 32 bits in one cycle.
  for (genvar c = 0; c < 2; c++) begin : gen_count
    logic                  count_clk;
    logic                  low_full;
    logic [COUNT_BITS-1:0] count_q;
    logic [PHASE_BITS-1:0] phase_q;

    tucana_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (trk_sample_valid[c]),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q  <= '0;
        phase_q  <= '0;
        low_full <= 1'b0;
      end else begin
        count_q[15:0] <= count_q[15:0] + 1'b1;
        low_full      <= (count_q[15:0] == 16'hFFFE);
        if (low_full) begin
          count_q[31:16] <= count_q[31:16] + 1'b1;
        end
        if (phase_q == PHASE_BITS'(HALF_CHIPS - 1)) begin
          phase_q <= '0;
        end else begin
          phase_q <= phase_q + 1'b1;
        end
      end
    end

    assign sample_count[c] = count_q;
    assign period_phase[c] = phase_q;
  end

  // SNAPSHOT CAPTURE
  tucana_snapshot_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (cap_start),
    .chain        (cap_chain),
    .align        (cap_align),
    .align_phase  (cap_phase),
    .sample_valid (trk_sample_valid),
    .sample_i     (trk_sample_i),
    .sample_q     (trk_sample_q),
    .sample_count (sample_count),
    .period_phase (period_phase),
    .busy         (cap_busy),
    .done         (cap_done),
    .stamp        (cap_stamp),
    .first_phase  (cap_first_phase),
    .write        (snap_write),
    .address      (snap_address),
    .data         (snap_data)
  );

endmodule
