// Code-phase and Doppler search over snapshots of one chain.
module tucana_acq_bank
  import tucana_pkg::*;
#(
  parameter int NUM_LANES = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // COMMANDS AND CONFIGURATION
  input  logic                  start,
  input  logic                  abort,
  input  logic                  cfg_chain,
  input  logic [1:0]            cfg_code,
  input  logic [1:0]            cfg_dwells,       // dwells minus one
  input  logic [BIN_BITS-1:0]   cfg_bins,         // bins minus one
  input  logic                  cfg_handover,
  input  logic [PASS_BITS-1:0]  cfg_pass_first,
  input  logic [PASS_BITS-1:0]  cfg_pass_count,
  input  logic [15:0]           cfg_dopp_start,
  input  logic [15:0]           cfg_dopp_step,
  input  logic [31:0]           cfg_code_start,
  input  logic [31:0]           cfg_code_step,
  input  logic [15:0]           cfg_threshold,

  // CAPTURE
  output logic                  cap_start,
  output logic                  cap_chain,
  output logic                  cap_align,
  output logic [PHASE_BITS-1:0] cap_phase,
  input  logic                  cap_busy,
  input  logic                  cap_done,
  input  logic [COUNT_BITS-1:0] cap_stamp,
  input  logic [PHASE_BITS-1:0] cap_first_phase,
  input  logic                  snap_write,
  input  logic [8:0]            snap_address,
  input  logic [31:0]           snap_data,

  // SHORT-CODE MEMORY
  output logic                  code_req,
  output logic [5:0]            code_address,
  input  logic                  code_grant,
  input  logic                  code_rvalid,
  input  logic [63:0]           code_rdata,

  // BUS READS
  input  logic                  mem_req,
  input  logic                  mem_sums,
  input  logic [10:0]           mem_address,
  output logic                  mem_ack,
  output logic                  mem_error,
  output logic [31:0]           mem_rdata,

  // STATUS
  output logic                  busy,
  output logic                  done,
  output logic                  detect,
  output logic                  peak_valid,
  output logic [15:0]           peak_value,
  output logic [PHASE_BITS-1:0] peak_phase,
  output logic [BIN_BITS-1:0]   peak_bin,
  output logic [COUNT_BITS-1:0] peak_stamp,
  output logic                  pass_end,
  output logic                  final_result,

  // HANDOVER
  output logic                  ho_valid,
  output logic                  ho_chain,
  output logic [PHASE_BITS-1:0] ho_phase,
  output logic [COUNT_BITS-1:0] ho_stamp,
  output logic [PHASE_BITS-1:0] ho_first_phase,
  output logic [15:0]           ho_carrier,
  output logic [31:0]           ho_delta
);

  localparam int PASSES = (HALF_CHIPS + NUM_LANES - 1) / NUM_LANES;
  localparam int GROUPS = (NUM_LANES + 7) / 8;

  typedef enum logic [2:0] {
    IDLE,
    CAPTURE,
    DRIFT,
    WINDOW,
    PASS,
    FINAL,
    DECIDE
  } state_t;

  // CLOCK GATES
  logic busy_tail;
  logic bank_clk;
  logic lane_clk;
  logic dump_clk;
  logic setup_clk;
  logic accept;
  logic lane_valid;
  logic dump_load;

  tucana_clock_gate u_gate_bank (
    .clk         (clk),
    .enable      (busy | busy_tail),
    .test_enable (test_mode),
    .gated_clk   (bank_clk)
  );

  tucana_clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (lane_valid),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  tucana_clock_gate u_gate_dump (
    .clk         (clk),
    .enable      (dump_load),
    .test_enable (test_mode),
    .gated_clk   (dump_clk)
  );

  tucana_clock_gate u_gate_setup (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_mode),
    .gated_clk   (setup_clk)
  );

  // SEARCH SETUP
  // The window is clipped at the last pass, and a first pass beyond it leaves
  // every row empty.
  logic [7:0]            window_end;
  logic [7:0]            window_last;
  logic                  window_empty;
  logic                  row_empty;
  logic [1:0]            code_select;
  logic [1:0]            dwell_last;
  logic [BIN_BITS-1:0]   bin_last;
  logic                  handover;
  logic [15:0]           threshold;
  logic [15:0]           dopp_step;
  logic [31:0]           code_step;
  logic [PHASE_BITS-1:0] first_base;
  logic [PASS_BITS-1:0]  pass_span;

  assign accept       = start & ~abort & ~busy;
  assign window_end   = {1'b0, cfg_pass_first} + {1'b0, cfg_pass_count} - 8'd1;
  assign window_last  = ((cfg_pass_count == '0) | (window_end > 8'(PASSES - 1))) ? 8'(PASSES - 1)
                                                                               : window_end;
  assign window_empty = ({1'b0, cfg_pass_first} > 8'(PASSES - 1));

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_chain   <= 1'b0;
      code_select <= '0;
      dwell_last      <= '0;
      bin_last        <= '0;
      handover    <= 1'b0;
      threshold   <= '0;
      dopp_step   <= '0;
      code_step   <= '0;
      row_empty   <= 1'b0;
      first_base  <= '0;
      pass_span   <= '0;
    end else begin
      cap_chain   <= cfg_chain;
      code_select <= cfg_code;
      dwell_last      <= cfg_dwells;
      bin_last        <= cfg_bins;
      handover    <= cfg_handover;
      threshold   <= cfg_threshold;
      dopp_step   <= cfg_dopp_step;
      code_step   <= cfg_code_step;
      row_empty   <= window_empty;
      first_base  <= PHASE_BITS'(cfg_pass_first * NUM_LANES);
      pass_span   <= PASS_BITS'(window_last - {1'b0, cfg_pass_first});
    end
  end

  // SEQUENCER
  state_t                state;
  logic [BIN_BITS-1:0]   bin;
  logic [1:0]            dwell;
  logic [15:0]           increment;
  logic [31:0]           delta;
  logic                  delta_carry;
  logic                  delta_pending;
  logic [COUNT_BITS-1:0] row_stamp;
  logic                  window_init;
  logic                  window_ready;
  logic                  replay_start;
  logic                  dump_final;
  logic                  detection;
  logic                  drift_last;

  assign detection = peak_valid & (peak_value > threshold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      busy         <= 1'b0;
      busy_tail    <= 1'b0;
      done         <= 1'b0;
      detect       <= 1'b0;
      ho_valid     <= 1'b0;
      cap_start    <= 1'b0;
      window_init  <= 1'b0;
      replay_start <= 1'b0;
      bin          <= '0;
      dwell        <= '0;
      increment    <= '0;
      delta         <= '0;
      delta_carry   <= 1'b0;
      delta_pending <= 1'b0;
      row_stamp     <= '0;
      cap_phase    <= '0;
    end else begin
      busy_tail    <= busy;
      ho_valid     <= 1'b0;
      cap_start    <= 1'b0;
      window_init  <= 1'b0;
      replay_start <= 1'b0;

      // The upper half of the code-rate offset follows one cycle after the lower.
      delta_pending <= 1'b0;
      if (delta_pending) begin
        delta[31:16] <= delta[31:16] + code_step[31:16] + {15'd0, delta_carry};
      end

      if (abort & busy) begin
        state <= IDLE;
        busy  <= 1'b0;
      end else begin
        case (state)
          IDLE: begin
            if (accept) begin
              busy      <= 1'b1;
              done      <= 1'b0;
              detect    <= 1'b0;
              bin       <= '0;
              dwell     <= '0;
              increment <= cfg_dopp_start;
              delta     <= cfg_code_start;
              if (window_empty) begin
                state <= DECIDE;
              end else begin
                state     <= CAPTURE;
                cap_start <= 1'b1;
              end
            end
          end

          CAPTURE: begin
            if (cap_done & ~cap_start) begin
              if (dwell == '0) begin
                row_stamp   <= cap_stamp;
                cap_phase   <= cap_first_phase;
                state       <= WINDOW;
                window_init <= 1'b1;
              end else begin
                state <= DRIFT;
              end
            end
          end

          DRIFT: begin
            if (drift_last) begin
              state       <= WINDOW;
              window_init <= 1'b1;
            end
          end

          WINDOW: begin
            if (window_ready & ~window_init) begin
              state        <= PASS;
              replay_start <= 1'b1;
            end
          end

          PASS: begin
            if (dump_load & dump_final) begin
              if (dwell == dwell_last) begin
                state <= FINAL;
              end else begin
                state     <= CAPTURE;
                dwell     <= dwell + 1'b1;
                cap_start <= 1'b1;
              end
            end
          end

          FINAL: begin
            if (final_result) begin
              state <= DECIDE;
            end
          end

          default: begin
            if (bin == bin_last) begin
              state    <= IDLE;
              busy     <= 1'b0;
              done     <= 1'b1;
              detect   <= detection;
              ho_valid <= detection & handover;
            end else begin
              bin       <= bin + 1'b1;
              dwell     <= '0;
              increment <= increment + dopp_step;
              {delta_carry, delta[15:0]} <= {1'b0, delta[15:0]} + {1'b0, code_step[15:0]};
              delta_pending <= 1'b1;
              if (row_empty) begin
                state <= DECIDE;
              end else begin
                state     <= CAPTURE;
                cap_start <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  assign cap_align = (dwell != '0);

  // A snapshot is replayed only after its capture has ended.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) (state == PASS) |-> ~cap_busy);

  // CODE DRIFT
  // Horner's rule over the 21 bits of n_d, most significant first, keeps the
  // whole half-chips modulo 2046 and the 31 fraction bits exact. The integer
  // part of delta is 0 or -1. A later dwell waits 22 cycles for the result, and
  // the first dwell of a row takes the window's first phase at once.
  localparam int DRIFT_BITS = 21;

  logic                    capture_end;
  logic                    drift_clk;
  logic [DRIFT_BITS-1:0]   drift_samples;
  logic [4:0]              drift_count;
  logic [10:0]             drift_whole;
  logic [30:0]             drift_fraction;
  logic [30:0]             drift_addend;
  logic [32:0]             fraction_sum;
  logic [12:0]             whole_sum;
  logic [10:0]             whole_next;
  logic [11:0]             base_sum;
  logic [PHASE_BITS-1:0]   window_base;

  assign capture_end = (state == CAPTURE) & cap_done & ~cap_start;
  assign drift_last  = (state == DRIFT) & (drift_count == 5'(DRIFT_BITS));

  tucana_clock_gate u_gate_drift (
    .clk         (clk),
    .enable      (capture_end | (state == DRIFT)),
    .test_enable (test_mode),
    .gated_clk   (drift_clk)
  );

  // Double, and add delta on a set bit
  assign drift_addend = drift_samples[DRIFT_BITS-1] ? delta[30:0] : '0;
  assign fraction_sum = {1'b0, drift_fraction, 1'b0} + {2'b00, drift_addend};
  assign whole_sum    = {1'b0, drift_whole, 1'b0} + {11'd0, fraction_sum[32:31]} -
                        {12'd0, drift_samples[DRIFT_BITS-1] & delta[31]};

  always_comb begin
    if (whole_sum[12]) begin
      whole_next = 11'(whole_sum + 13'(HALF_CHIPS));
    end else if (whole_sum >= 13'(2 * HALF_CHIPS)) begin
      whole_next = 11'(whole_sum - 13'(2 * HALF_CHIPS));
    end else if (whole_sum >= 13'(HALF_CHIPS)) begin
      whole_next = 11'(whole_sum - 13'(HALF_CHIPS));
    end else begin
      whole_next = whole_sum[10:0];
    end
  end

  // Round half up and add the window's first phase
  assign base_sum = {1'b0, first_base} + {1'b0, drift_whole} + {11'd0, drift_fraction[30]};

  always_ff @(posedge drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      drift_samples  <= '0;
      drift_count    <= '0;
      drift_whole    <= '0;
      drift_fraction <= '0;
      window_base    <= '0;
    end else if (capture_end) begin
      drift_samples  <= DRIFT_BITS'(cap_stamp - row_stamp);
      drift_count    <= '0;
      drift_whole    <= '0;
      drift_fraction <= '0;
      if (dwell == '0) begin
        window_base <= first_base;
      end
    end else if (drift_last) begin
      if (base_sum >= 12'(HALF_CHIPS)) begin
        window_base <= PHASE_BITS'(base_sum - 12'(HALF_CHIPS));
      end else begin
        window_base <= base_sum[10:0];
      end
    end else begin
      drift_samples  <= drift_samples << 1;
      drift_count    <= drift_count + 1'b1;
      drift_whole    <= whole_next;
      drift_fraction <= fraction_sum[30:0];
    end
  end

  // A later dwell's window starts only after every bit of n_d has been taken.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                   window_init & (dwell != '0) |-> (drift_count == 5'(DRIFT_BITS)) & (drift_samples == '0));

  // REPLAY
  logic                    replay_read;
  logic [8:0]              replay_address;
  logic [31:0]             snapshot_read_data;
  logic [GROUPS-1:0][6:0]  wiped_i;
  logic [GROUPS-1:0][6:0]  wiped_q;
  logic [NUM_LANES-1:0]    lane_first;
  logic                    lane_last;
  logic                    lane_snap;
  logic [PHASE_BITS-1:0]   dump_base;

  tucana_acq_replay #(
    .NUM_LANES (NUM_LANES),
    .GROUPS    (GROUPS)
  ) u_replay (
    .clk          (bank_clk),
    .rst_n        (rst_n),
    .run          (busy),
    .start        (replay_start),
    .base         (first_base),
    .passes       (pass_span),
    .increment    (increment),
    .read_request (replay_read),
    .read_address (replay_address),
    .read_data    (snapshot_read_data),
    .wiped_i      (wiped_i),
    .wiped_q      (wiped_q),
    .lane_first   (lane_first),
    .lane_valid   (lane_valid),
    .lane_last    (lane_last),
    .lane_snap    (lane_snap),
    .dump_load    (dump_load),
    .dump_final   (dump_final),
    .dump_base    (dump_base)
  );

  assign pass_end = dump_load;

  // CODE WINDOW
  logic [NUM_LANES-1:0] window;

  tucana_code_window #(
    .NUM_LANES (NUM_LANES)
  ) u_window (
    .clk          (clk),
    .bank_clk     (bank_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .run          (busy),
    .init         (window_init),
    .base         (window_base),
    .code         (code_select),
    .ready        (window_ready),
    .lane_valid   (lane_valid),
    .lane_last    (lane_last),
    .lane_snap    (lane_snap),
    .window       (window),
    .code_req     (code_req),
    .code_address (code_address),
    .code_grant   (code_grant),
    .code_rvalid  (code_rvalid),
    .code_rdata   (code_rdata)
  );

  // LANES
  logic [NUM_LANES-1:0][35:0] dump;
  logic [31:0][35:0]          dump_padded;
  logic [4:0]                 drain_lane;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    tucana_acq_lane u_lane (
      .lane_clk (lane_clk),
      .dump_clk (dump_clk),
      .rst_n    (rst_n),
      .first    (lane_first[l]),
      .code     (window[l]),
      .wiped_i  (wiped_i[l / 8]),
      .wiped_q  (wiped_q[l / 8]),
      .dump     (dump[l])
    );
  end

  // NONCOHERENT SUMS
  logic [3:0]        rmw_select;
  logic [3:0]        rmw_write;
  logic [3:0][8:0]   rmw_address;
  logic [15:0]       rmw_data;
  logic [3:0][15:0]  sums_read_data;
  logic              result_valid;
  logic [15:0]       result_value;
  logic [PHASE_BITS-1:0] result_phase;

  // The drain index has five bits for every lane count, so the unused entries read zero
  always_comb begin
    dump_padded = '0;
    dump_padded[NUM_LANES-1:0] = dump;
  end

  tucana_acq_sums #(
    .NUM_LANES (NUM_LANES)
  ) u_sums (
    .clk             (bank_clk),
    .rst_n           (rst_n),
    .run             (busy),
    .dump_load       (dump_load),
    .dump_final      (dump_final),
    .dump_base       (dump_base),
    .first_dwell     (dwell == '0),
    .last_dwell      (dwell == dwell_last),
    .lane            (drain_lane),
    .dump_lane       (dump_padded[drain_lane]),
    .bank_select     (rmw_select),
    .bank_write      (rmw_write),
    .bank_address    (rmw_address),
    .bank_write_data (rmw_data),
    .bank_read_data  (sums_read_data),
    .result_valid    (result_valid),
    .result_value    (result_value),
    .result_phase    (result_phase),
    .final_result    (final_result)
  );

  // PEAK
  // The peak keeps its row's stamp, first phase and rates, since the row
  // registers hold the last row when the search ends.
  tucana_peak_tracker u_peak (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .clear              (accept),
    .result_valid       (result_valid),
    .result_value       (result_value),
    .result_phase       (result_phase),
    .result_bin         (bin),
    .result_stamp       (row_stamp),
    .result_first_phase (cap_phase),
    .result_carrier     (increment),
    .result_delta       (delta),
    .peak_valid         (peak_valid),
    .peak_value         (peak_value),
    .peak_phase         (peak_phase),
    .peak_bin           (peak_bin),
    .peak_stamp         (peak_stamp),
    .peak_first_phase   (ho_first_phase),
    .peak_carrier       (ho_carrier),
    .peak_delta         (ho_delta)
  );

  // HANDOVER
  assign ho_chain = cap_chain;
  assign ho_phase = peak_phase;
  assign ho_stamp = peak_stamp;

  // BUS READS
  typedef enum logic [1:0] {
    BUS_IDLE,
    BUS_WAIT,
    BUS_ISSUED,
    BUS_DATA
  } bus_state_t;

  bus_state_t bus_state;
  logic       bus_sums;
  logic [10:0] bus_address;
  logic       bus_accept;
  logic       bus_snapshot_issue;
  logic [3:0] bus_sums_issue;

  assign bus_accept         = mem_req & ~mem_ack & ~mem_error & (bus_state == BUS_IDLE);
  assign bus_snapshot_issue = (bus_state == BUS_WAIT) & ~bus_sums & ~snap_write & ~replay_read;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bus_sums_issue[b] = (bus_state == BUS_WAIT) & bus_sums & (bus_address[1:0] == 2'(b)) &
                          ~rmw_select[b];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_state   <= BUS_IDLE;
      bus_sums    <= 1'b0;
      bus_address <= '0;
      mem_ack     <= 1'b0;
      mem_error   <= 1'b0;
    end else begin
      mem_ack   <= 1'b0;
      mem_error <= 1'b0;
      case (bus_state)
        BUS_IDLE: begin
          if (bus_accept) begin
            if (busy) begin
              mem_error <= 1'b1;
            end else begin
              bus_state   <= BUS_WAIT;
              bus_sums    <= mem_sums;
              bus_address <= mem_address;
            end
          end
        end
        BUS_WAIT: begin
          if (bus_snapshot_issue | (|bus_sums_issue)) begin
            bus_state <= BUS_ISSUED;
          end
        end
        BUS_ISSUED: begin
          bus_state <= BUS_DATA;
        end
        default: begin
          bus_state <= BUS_IDLE;
          mem_ack   <= 1'b1;
        end
      endcase
    end
  end

  tucana_gated_register #(.WIDTH(32)) u_mem_rdata (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (!(bus_state inside {BUS_IDLE, BUS_WAIT, BUS_ISSUED})),
    .data      (bus_sums ? {16'h0000, sums_read_data[bus_address[1:0]]} : snapshot_read_data),
    .value     (mem_rdata)
  );

  // SNAPSHOT MEMORY
  // Capture writes come first, then replay reads, then the bus.
  logic       snapshot_select;
  logic [8:0] snapshot_address;

  assign snapshot_select  = snap_write | replay_read | bus_snapshot_issue;
  assign snapshot_address = snap_write  ? snap_address :
                            replay_read ? replay_address : bus_address[8:0];

  tucana_sram_512x32 u_snapshot (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (snapshot_select),
    .write      (snap_write),
    .address    (snapshot_address),
    .write_data (snap_data),
    .read_data  (snapshot_read_data)
  );

  // SUM BANKS
  logic [3:0]      sums_select;
  logic [3:0][8:0] sums_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      sums_select[b]  = rmw_select[b] | bus_sums_issue[b];
      sums_address[b] = rmw_select[b] ? rmw_address[b] : bus_address[10:2];
    end
  end

  tucana_sram_512x16 u_sums_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (sums_select[0]),
    .write      (rmw_write[0]),
    .address    (sums_address[0]),
    .write_data (rmw_data),
    .read_data  (sums_read_data[0])
  );

  tucana_sram_512x16 u_sums_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (sums_select[1]),
    .write      (rmw_write[1]),
    .address    (sums_address[1]),
    .write_data (rmw_data),
    .read_data  (sums_read_data[1])
  );

  tucana_sram_512x16 u_sums_2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (sums_select[2]),
    .write      (rmw_write[2]),
    .address    (sums_address[2]),
    .write_data (rmw_data),
    .read_data  (sums_read_data[2])
  );

  tucana_sram_512x16 u_sums_3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (sums_select[3]),
    .write      (rmw_write[3]),
    .address    (sums_address[3]),
    .write_data (rmw_data),
    .read_data  (sums_read_data[3])
  );

endmodule
