// The acquisition bank with its capture writer and the code memory's arbiter.
module window_protocol
  import tucana_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,

  // COMMANDS AND CONFIGURATION
  input  logic                        start,
  input  logic                        abort,
  input  logic                        cfg_chain,
  input  logic [1:0]                  cfg_code,
  input  logic [1:0]                  cfg_dwells,
  input  logic [BIN_BITS-1:0]         cfg_bins,
  input  logic                        cfg_handover,
  input  logic [PASS_BITS-1:0]        cfg_pass_first,
  input  logic [PASS_BITS-1:0]        cfg_pass_count,
  input  logic [15:0]                 cfg_dopp_start,
  input  logic [15:0]                 cfg_dopp_step,
  input  logic [31:0]                 cfg_code_start,
  input  logic [31:0]                 cfg_code_step,
  input  logic [15:0]                 cfg_threshold,

  // SAMPLES
  input  logic [1:0]                  sample_valid,
  input  logic [1:0][3:0]             sample_i,
  input  logic [1:0][3:0]             sample_q,
  input  logic [1:0][COUNT_BITS-1:0]  sample_count,
  input  logic [1:0][PHASE_BITS-1:0]  period_phase,

  // OTHER CODE MEMORY USERS
  input  logic [3:1]                  code_req_other,
  input  logic [3:1][5:0]             code_address_other,
  input  logic                        code_bus_write,
  input  logic [63:0]                 code_rdata,

  // BUS READS
  input  logic                        mem_req,
  input  logic                        mem_sums,
  input  logic [10:0]                 mem_address
);

  localparam int NUM_LANES = 16;          // as in the macro

  // CAPTURE
  logic                  cap_start;
  logic                  cap_chain;
  logic                  cap_align;
  logic [PHASE_BITS-1:0] cap_phase;
  logic                  cap_busy;
  logic                  cap_done;
  logic [COUNT_BITS-1:0] cap_stamp;
  logic [PHASE_BITS-1:0] cap_first_phase;
  logic                  snap_write;
  logic [8:0]            snap_address;
  logic [31:0]           snap_data;

  tucana_snapshot_writer u_writer (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .start        (cap_start),
    .chain        (cap_chain),
    .align        (cap_align),
    .align_phase  (cap_phase),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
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

  // SHORT-CODE MEMORY ARBITER
  // User 0 is the acquisition window, as in the control unit
  logic       code_req;
  logic [5:0] code_address;
  logic [3:0] code_grant;
  logic [3:0] code_rvalid;
  logic       code_select;
  logic       code_write;
  logic [5:0] code_memory_address;

  tucana_code_arbiter #(
    .USERS        (4),
    .ADDRESS_BITS (6)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         ({code_req_other, code_req}),
    .address     ({code_address_other, code_address}),
    .bus_write   (code_bus_write),
    .grant       (code_grant),
    .rvalid      (code_rvalid),
    .mem_select  (code_select),
    .mem_write   (code_write),
    .mem_address (code_memory_address)
  );

  // ACQUISITION BANK
  logic                  mem_ack;
  logic                  mem_error;
  logic [31:0]           mem_rdata;
  logic                  busy;
  logic                  done;
  logic                  detect;
  logic                  peak_valid;
  logic [15:0]           peak_value;
  logic [PHASE_BITS-1:0] peak_phase;
  logic [BIN_BITS-1:0]   peak_bin;
  logic [COUNT_BITS-1:0] peak_stamp;
  logic                  pass_end;
  logic                  final_result;
  logic                  ho_valid;
  logic                  ho_chain;
  logic [PHASE_BITS-1:0] ho_phase;
  logic [COUNT_BITS-1:0] ho_stamp;
  logic [PHASE_BITS-1:0] ho_first_phase;
  logic [15:0]           ho_carrier;
  logic [31:0]           ho_delta;

  tucana_acq_bank #(
    .NUM_LANES (NUM_LANES)
  ) u_acq (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .start           (start),
    .abort           (abort),
    .cfg_chain       (cfg_chain),
    .cfg_code        (cfg_code),
    .cfg_dwells      (cfg_dwells),
    .cfg_bins        (cfg_bins),
    .cfg_handover    (cfg_handover),
    .cfg_pass_first  (cfg_pass_first),
    .cfg_pass_count  (cfg_pass_count),
    .cfg_dopp_start  (cfg_dopp_start),
    .cfg_dopp_step   (cfg_dopp_step),
    .cfg_code_start  (cfg_code_start),
    .cfg_code_step   (cfg_code_step),
    .cfg_threshold   (cfg_threshold),
    .cap_start       (cap_start),
    .cap_chain       (cap_chain),
    .cap_align       (cap_align),
    .cap_phase       (cap_phase),
    .cap_busy        (cap_busy),
    .cap_done        (cap_done),
    .cap_stamp       (cap_stamp),
    .cap_first_phase (cap_first_phase),
    .snap_write      (snap_write),
    .snap_address    (snap_address),
    .snap_data       (snap_data),
    .code_req        (code_req),
    .code_address    (code_address),
    .code_grant      (code_grant[0]),
    .code_rvalid     (code_rvalid[0]),
    .code_rdata      (code_rdata),
    .mem_req         (mem_req),
    .mem_sums        (mem_sums),
    .mem_address     (mem_address),
    .mem_ack         (mem_ack),
    .mem_error       (mem_error),
    .mem_rdata       (mem_rdata),
    .busy            (busy),
    .done            (done),
    .detect          (detect),
    .peak_valid      (peak_valid),
    .peak_value      (peak_value),
    .peak_phase      (peak_phase),
    .peak_bin        (peak_bin),
    .peak_stamp      (peak_stamp),
    .pass_end        (pass_end),
    .final_result    (final_result),
    .ho_valid        (ho_valid),
    .ho_chain        (ho_chain),
    .ho_phase        (ho_phase),
    .ho_stamp        (ho_stamp),
    .ho_first_phase  (ho_first_phase),
    .ho_carrier      (ho_carrier),
    .ho_delta        (ho_delta)
  );

  // FETCH IN FLIGHT
  // The same monitor as in window_miter.sv
  logic in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      if (code_req & code_grant[0]) begin
        in_flight <= 1'b1;
      end
      if (code_rvalid[0]) begin
        in_flight <= 1'b0;
      end
    end
  end

  // PROTOCOL
  // The rule that window_miter.sv assumes
  logic init_idle;

  assign init_idle = !(u_acq.window_init && (code_req || (in_flight && !code_rvalid[0])));

  // INVARIANTS
  // The window is quiet when it has both words, nothing pending and nothing
  // that moves it.
  logic replay_idle;
  logic quiet;

  assign replay_idle = !u_acq.u_replay.ahead_active && !u_acq.u_replay.token_read.valid &&
                       !u_acq.u_replay.token_select.valid && !u_acq.u_replay.token_wipe.valid &&
                       !u_acq.lane_valid;
  assign quiet = !code_req && !u_acq.u_window.outstanding && u_acq.u_window.word_a_valid &&
                 u_acq.u_window.word_b_valid && !u_acq.u_window.filling && replay_idle;

  // Codes of the bank's state_t, in its order
  localparam logic [2:0] IDLE    = 3'd0;
  localparam logic [2:0] CAPTURE = 3'd1;
  localparam logic [2:0] DRIFT   = 3'd2;
  localparam logic [2:0] WINDOW  = 3'd3;
  localparam logic [2:0] PASS    = 3'd4;

  logic idle;
  logic capture;
  logic drift;
  logic window;
  logic pass;

  assign idle    = u_acq.state == IDLE;
  assign capture = u_acq.state == CAPTURE;
  assign drift   = u_acq.state == DRIFT;
  assign window  = u_acq.state == WINDOW;
  assign pass    = u_acq.state == PASS;

  // A capture takes 2046 samples, one a cycle at most, and the window is
  // quiet within ten cycles of entering CAPTURE. Twelve samples leave a margin
  // and keep the induction depth at 24 steps.
  logic [9:0] invariants;

  assign invariants = {
    in_flight == u_acq.u_window.outstanding,
    u_acq.u_window.outstanding == (u_arbiter.read_delay[0] || code_rvalid[0]),
    !u_acq.u_window.stale,
    busy == !idle,
    !drift || quiet,
    !(capture && !cap_start && u_writer.index >= 11'd12) || quiet,
    idle || pass || replay_idle,
    !u_acq.replay_start || replay_idle,
    idle || window || !u_acq.u_window.filling,
    !idle || u_acq.busy_tail || (replay_idle && !u_acq.u_window.filling)
  };

  window_protocol_formal u_formal (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_idle  (init_idle),
    .invariants (invariants)
  );

endmodule

// Declared for the SystemVerilog reader. window_protocol_formal.v replaces it.
(* blackbox *)
module window_protocol_formal (
  input logic        clk,
  input logic        rst_n,
  input logic        init_idle,
  input logic [9:0]  invariants
);
endmodule

// Memory macros, declared for the SystemVerilog reader. window_macros.v
// replaces them with free read data.
(* blackbox *)
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);
endmodule
