// Tracking channel of one receive chain.
module tucana_track_chain
  import tucana_pkg::*;
(
  input  logic                          clk,
  // The simulation checks disable themselves on the asynchronous reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic                          rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                          test_mode,
  input  logic                          enable,
  input  logic [1:0]                    code_select,

  // SAMPLES
  input  logic                          sample_valid,
  input  logic [SAMPLE_BITS-1:0]        sample_i,
  input  logic [SAMPLE_BITS-1:0]        sample_q,

  // LOOP ENGINE
  input  logic                          nco_write,
  input  logic [31:0]                   nco_code_rate,
  input  logic [31:0]                   nco_carr_rate,
  input  logic                          ho_mark,
  input  logic                          ho_load,
  input  logic [31:0]                   ho_code_rate,
  input  logic [31:0]                   ho_carr_rate,
  input  logic                          slip,

  // HANDOVER PHASES
  input  logic                          load_commit,
  input  logic [41:0]                   load_code_phase,
  output logic [3:0]                    strobe_count,   // strobes since the mark, this cycle included
  output logic                          loaded,         // first cycle at the handover phase

  // MEMORIES
  output logic                          code_req,
  output logic [5:0]                    code_address,
  input  logic                          code_grant,
  input  logic                          code_rvalid,
  input  logic [63:0]                   code_rdata,
  output logic                          lc_req,
  output logic [7:0]                    lc_address,
  input  logic                          lc_grant,
  input  logic                          lc_rvalid,
  input  logic [31:0]                   lc_rdata,

  // RESULTS
  input  logic                          dump_keep,      // keep the dump registers at a period end
  output logic                          dump_valid,
  output logic [7:0][DUMP_BITS-1:0]     dump_data,
  output logic                          active,
  output logic                          lc_lock,
  output logic [7:0]                    period_index,
  output logic [31:0]                   code_phase,
  output logic [31:0]                   code_rate,
  output logic [31:0]                   carr_rate,
  output logic [25:0]                   rng_phase,
  output logic                          rng_epoch
);

  // CONTROL
  logic clear;
  logic load_start;
  logic commit;
  logic counting;
  logic code_busy;
  logic lc_busy;
  logic rate_update;
  logic slip_request;
  logic stale;
  logic verdict_slip;
  logic verdict_update;

  assign clear          = ~enable;
  assign load_start     = ho_load & enable;
  assign commit         = load_commit & enable;
  assign rate_update    = nco_write & active;
  assign slip_request   = slip & active;
  assign verdict_slip   = slip_request & ~stale;
  assign verdict_update = rate_update & ~stale;

  // CHAIN CLOCK
  // The clock runs while the chain tracks and from a mark until its load, so
  // the strobes are counted even before the first handover.
  logic chain_clk;

  tucana_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (active | counting | ho_mark | load_start | load_commit | code_busy | lc_busy),
    .test_enable (test_mode),
    .gated_clk   (chain_clk)
  );

  // SAMPLE REGISTER
  logic                   valid_in;
  logic [SAMPLE_BITS-1:0] i_in;
  logic [SAMPLE_BITS-1:0] q_in;

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      i_in     <= '0;
      q_in     <= '0;
    end else begin
      valid_in <= sample_valid;
      i_in     <= sample_i;
      q_in     <= sample_q;
    end
  end

  // STROBE COUNT
  // The sample register delays the strobes by a cycle, so the count starts
  // one cycle after the mark and stops one cycle after the engine's view.
  logic       mark_seen;
  logic [3:0] strobes;

  assign strobe_count = (strobes == 4'd15) ? strobes : strobes + 4'(valid_in);

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_seen <= 1'b0;
      counting  <= 1'b0;
      strobes   <= '0;
    end else begin
      mark_seen <= ho_mark;
      counting  <= ho_mark | (counting & ~ho_load);
      strobes   <= mark_seen ? 4'(valid_in) : strobe_count;
    end
  end

  // TRACKING STATE
  // The load adds up to two rate steps to the handover phase. Strobes beyond
  // two are owed and caught up at up to two steps a cycle, and samples are
  // run only once nothing is owed.
  logic       run;
  logic [3:0] owed;
  logic [4:0] due;
  logic [1:0] steps;
  logic       catching_up;

  assign catching_up = owed != 4'd0;
  assign run         = active & enable & valid_in & ~load_start & ~load_commit & ~catching_up;
  assign due         = commit ? {1'b0, strobe_count} : {1'b0, owed} + 5'(valid_in);

  always_comb begin
    if (commit | (catching_up & enable & ~load_start)) begin
      steps = (due > 5'd2) ? 2'd2 : due[1:0];
    end else begin
      steps = {1'b0, run};
    end
  end

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      owed   <= '0;
      loaded <= 1'b0;
    end else if (clear | load_start) begin
      active <= active & ~clear;
      owed   <= '0;
      loaded <= 1'b0;
    end else begin
      if (commit) begin
        active <= 1'b1;
      end
      if (commit | catching_up) begin
        owed <= 4'(due - 5'(steps));
      end
      loaded <= (commit | catching_up) & (due <= 5'd2);
    end
  end

  // RATES
  logic        rate_write;
  logic [31:0] new_code_rate;
  logic [31:0] new_carr_rate;

  assign rate_write    = load_start | rate_update;
  assign new_code_rate = load_start ? ho_code_rate : nco_code_rate;
  assign new_carr_rate = load_start ? ho_carr_rate : nco_carr_rate;

  // CODE NCO
  logic        chip_step;
  logic        phase_wrap;
  logic        advance;
  logic        period_end;

  tucana_code_nco u_code_nco (
    .clk        (chain_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .clear      (clear),
    .steps      (steps),
    .load       (commit),
    .load_phase (load_code_phase),
    .rate_write (rate_write),
    .rate_value (new_code_rate),
    .phase      (code_phase),
    .rate       (code_rate),
    .chip_step  (chip_step),
    .period_end (phase_wrap)
  );

  assign advance    = run & chip_step;
  assign period_end = run & phase_wrap;

  // CARRIER NCO
  logic [3:0] carrier_index;

  tucana_carrier_nco u_carrier_nco (
    .clk         (chain_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (clear),
    .steps       (steps),
    .load        (commit),
    .rate_write  (rate_write),
    .rate_value  (new_carr_rate),
    .phase_index (carrier_index),
    .rate        (carr_rate)
  );

  // SHORT CODE
  logic chip_early;
  logic chip_prompt;
  logic chip_late;
  logic chips_ready;

  tucana_code_fetch u_code_fetch (
    .clk         (chain_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .clear       (clear),
    .active      (active),
    .code_select (code_select),
    .half_chip   (code_phase[31:21]),
    .advance     (advance),
    .chip_early  (chip_early),
    .chip_prompt (chip_prompt),
    .chip_late   (chip_late),
    .chips_ready (chips_ready),
    .busy        (code_busy),
    .mem_req     (code_req),
    .mem_address (code_address),
    .mem_grant   (code_grant),
    .mem_rvalid  (code_rvalid),
    .mem_rdata   (code_rdata)
  );

  // LONG CODE
  logic chip_long;
  logic long_ready;
  logic epoch;
  logic double_step;

  tucana_long_code_gen u_long_code_gen (
    .clk          (chain_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (clear),
    .active       (active),
    .load         (commit),
    .advance      (advance),
    .period_end   (period_end),
    .slip         (verdict_slip),
    .chip         (chip_long),
    .chip_known   (long_ready),
    .period_index (period_index),
    .epoch        (epoch),
    .double_step  (double_step),
    .busy         (lc_busy),
    .mem_req      (lc_req),
    .mem_address  (lc_address),
    .mem_grant    (lc_grant),
    .mem_rvalid   (lc_rvalid),
    .mem_rdata    (lc_rdata)
  );

  // CORRELATOR
  tucana_correlator u_correlator (
    .clk           (chain_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .clear         (clear),
    .load          (commit),
    .hold_dump     (load_start),
    .keep_data     (dump_keep),
    .sample_valid  (run),
    .sample_i      (i_in),
    .sample_q      (q_in),
    .carrier_index (carrier_index),
    .chip_early    (chip_early),
    .chip_prompt   (chip_prompt),
    .chip_late     (chip_late),
    .chips_ready   (chips_ready),
    .chip_long     (chip_long),
    .long_ready    (long_ready),
    .period_end    (phase_wrap),
    .dump_valid    (dump_valid),
    .dump_data     (dump_data)
  );

  // LONG-CODE EPOCH SEARCH
  // The verdict on a period at whose end a slip took effect judges a
  // candidate that is already gone, so its slip and rate update leave the
  // search alone. The rates themselves are still written.
  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else if (clear) begin
      stale <= 1'b0;
    end else if (period_end) begin
      stale <= double_step;
    end
  end

  // LONG-CODE LOCK
  // A slip in the cycle of a rate update counts as requested before it. The
  // load forgets a slip whose run the handover abandoned before its update.
  logic slip_seen;
  logic lock_next;

  always_comb begin
    if (clear | commit | verdict_slip) begin
      lock_next = 1'b0;
    end else if (verdict_update) begin
      lock_next = ~slip_seen;
    end else begin
      lock_next = lc_lock;
    end
  end

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      slip_seen <= 1'b0;
      lc_lock   <= 1'b0;
    end else begin
      if (clear | commit | verdict_update) begin
        slip_seen <= 1'b0;
      end else if (verdict_slip) begin
        slip_seen <= 1'b1;
      end
      lc_lock <= lock_next;
    end
  end

  // RANGING
  // Chip count k * 1023 + j is formed as {k, j} - k.
  logic [17:0] chip_count;
  logic        ranging_clk;

  assign chip_count = {period_index, code_phase[31:22]} - {10'd0, period_index};

  tucana_clock_gate u_ranging_gate (
    .clk         (chain_clk),
    .enable      (run | clear),
    .test_enable (test_mode),
    .gated_clk   (ranging_clk)
  );

  always_ff @(posedge ranging_clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_phase <= '0;
    end else if (clear) begin
      rng_phase <= '0;
    end else begin
      rng_phase <= {chip_count, code_phase[21:14]};
    end
  end

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      rng_epoch <= 1'b0;
    end else begin
      rng_epoch <= epoch & lock_next;
    end
  end

  // SIMULATION CHECKS
`ifndef SYNTHESIS
  epoch_with_lock : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      rng_epoch |-> lc_lock)
    else $error("track_chain: rng_epoch without long-code lock");

  lock_while_tracking : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      lc_lock |-> active)
    else $error("track_chain: long-code lock while not tracking");
`endif

endmodule
