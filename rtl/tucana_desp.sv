// Command and ranging despreader for two receive chains.
module tucana_desp #(
  parameter int NUM_LANES = 16
) (
  // CORE CLOCK AND RESET
  input  logic        clk,
  input  logic        rst_n,

  // SAMPLES
  input  logic [7:0]  smp0_i,
  input  logic [7:0]  smp0_q,
  input  logic        smp0_valid,
  input  logic [7:0]  smp1_i,
  input  logic [7:0]  smp1_q,
  input  logic        smp1_valid,

  // COMMAND SYMBOLS
  output logic [7:0]  cmd0_sym,
  output logic        cmd0_valid,
  input  logic        cmd0_ready,
  output logic [7:0]  cmd1_sym,
  output logic        cmd1_valid,
  input  logic        cmd1_ready,

  // RANGING
  output logic [25:0] rng0_phase,
  output logic        rng0_epoch,
  output logic        rng0_valid,
  output logic [25:0] rng1_phase,
  output logic        rng1_epoch,
  output logic        rng1_valid,

  // CONFIGURATION
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import tucana_pkg::*;

  // RESETS
  logic core_rst_n;
  logic axi_domain_rst_n;

  tucana_reset_sync u_rst_core (
    .clk       (clk),
    .raw_rst_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  tucana_reset_sync u_rst_axi (
    .clk       (axi_clk),
    .raw_rst_n (axi_rst_n),
    .test_mode (test_mode),
    .rst_n     (axi_domain_rst_n)
  );

  // SAMPLE PATH TO ACQUISITION AND TRACKING
  logic                        cap_start;
  logic                        cap_chain;
  logic                        cap_align;
  logic [PHASE_BITS-1:0]       cap_phase;
  logic                        cap_busy;
  logic                        cap_done;
  logic [COUNT_BITS-1:0]       cap_stamp;
  logic [PHASE_BITS-1:0]       cap_first_phase;
  logic                        snap_write;
  logic [8:0]                  snap_address;
  logic [31:0]                 snap_data;
  logic [1:0]                  trk_sample_valid;
  logic [1:0][3:0]             trk_sample_i;
  logic [1:0][3:0]             trk_sample_q;
  logic [1:0][COUNT_BITS-1:0]  sample_count;
  logic [1:0][PHASE_BITS-1:0]  period_phase;

  // REGISTER BANK TO ACQUISITION
  logic                        acq_start;
  logic                        acq_abort;
  logic                        acq_cfg_chain;
  logic [1:0]                  acq_cfg_code;
  logic [1:0]                  acq_cfg_dwells;
  logic [BIN_BITS-1:0]         acq_cfg_bins;
  logic                        acq_cfg_handover;
  logic [PASS_BITS-1:0]        acq_cfg_pass_first;
  logic [PASS_BITS-1:0]        acq_cfg_pass_count;
  logic [15:0]                 acq_cfg_dopp_start;
  logic [15:0]                 acq_cfg_dopp_step;
  logic [31:0]                 acq_cfg_code_start;
  logic [31:0]                 acq_cfg_code_step;
  logic [15:0]                 acq_cfg_threshold;

  // ACQUISITION STATUS
  logic                        acq_busy;
  logic                        acq_done;
  logic                        acq_detect;
  logic                        acq_peak_valid;
  logic [15:0]                 acq_peak_value;
  logic [PHASE_BITS-1:0]       acq_peak_phase;
  logic [BIN_BITS-1:0]         acq_peak_bin;
  logic [COUNT_BITS-1:0]       acq_peak_stamp;
  logic                        acq_pass_end;
  logic                        acq_final_result;

  // HANDOVER
  logic                        ho_valid;
  logic                        ho_chain;
  logic [PHASE_BITS-1:0]       ho_phase;
  logic [COUNT_BITS-1:0]       ho_stamp;
  logic [PHASE_BITS-1:0]       ho_first_phase;
  logic [15:0]                 ho_carrier;
  logic [31:0]                 ho_delta;

  // CODE MEMORY PORTS
  logic                        acq_code_req;
  logic [5:0]                  acq_code_address;
  logic                        acq_code_grant;
  logic                        acq_code_rvalid;
  logic [1:0]                  trk_code_req;
  logic [1:0][5:0]             trk_code_address;
  logic [1:0]                  trk_code_grant;
  logic [1:0]                  trk_code_rvalid;
  logic [63:0]                 code_rdata;
  logic [1:0]                  trk_lc_req;
  logic [1:0][7:0]             trk_lc_address;
  logic [1:0]                  trk_lc_grant;
  logic [1:0]                  trk_lc_rvalid;
  logic [31:0]                 lc_rdata;

  // ACQUISITION MEMORY ACCESS FROM THE BUS
  logic                        acq_mem_req;
  logic                        acq_mem_sums;
  logic [10:0]                 acq_mem_address;
  logic                        acq_mem_ack;
  logic                        acq_mem_error;
  logic [31:0]                 acq_mem_rdata;

  // TRACKING CONFIGURATION AND STATUS
  logic [1:0]                  trk_cfg_enable;
  logic [1:0][1:0]             trk_cfg_code;
  logic [1:0]                  trk_active;
  logic [1:0]                  trk_lc_lock;
  logic [1:0][7:0]             trk_period_index;
  logic [1:0][31:0]            trk_code_phase;
  logic [1:0][31:0]            trk_code_rate;
  logic [1:0][31:0]            trk_carr_rate;
  logic [1:0]                  trk_dump_valid;
  logic [1:0][7:0][DUMP_BITS-1:0] trk_dump_data;
  logic                        trk_ho_loaded;
  logic [2:0]                  trk_ho_strobes;

  // LOOP ENGINE TO TRACKING
  logic                        le_nco_valid;
  logic                        le_nco_chain;
  logic [31:0]                 le_nco_code_rate;
  logic [31:0]                 le_nco_carr_rate;
  logic                        le_ho_mark;
  logic                        le_ho_load;
  logic                        le_ho_chain;
  logic [31:0]                 le_ho_code_phase;
  logic [31:0]                 le_ho_code_rate;
  logic [31:0]                 le_ho_carr_rate;
  logic                        le_slip_valid;
  logic                        le_slip_chain;

  // LOOP ENGINE TO CONTROL
  logic                        le_run;
  logic                        le_issue_valid;
  logic [31:0]                 le_issue_word;
  logic                        le_issue_busy;
  logic                        le_issue_first;
  logic                        le_issue_last;
  logic                        le_rf_req;
  logic                        le_rf_write;
  logic [4:0]                  le_rf_address;
  logic [31:0]                 le_rf_wdata;
  logic                        le_rf_ack;
  logic [31:0]                 le_rf_rdata;
  logic [1:0][7:0]             le_sym_length;
  logic                        le_sym_valid;
  logic                        le_sym_chain;
  logic [7:0]                  le_sym_data;
  logic                        le_log_valid;
  logic [63:0]                 le_log_data;
  logic                        le_write_conflict;
  logic                        le_dump_dropped;
  logic [1:0]                  le_dump_dropped_chain;
  logic [1:0]                  le_dump_keep;
  logic                        le_ho_busy;
  logic                        le_ho_dropped;
  logic                        le_active;

  // UNITS
  tucana_sample_path u_sample (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .smp0_i           (smp0_i),
    .smp0_q           (smp0_q),
    .smp0_valid       (smp0_valid),
    .smp1_i           (smp1_i),
    .smp1_q           (smp1_q),
    .smp1_valid       (smp1_valid),
    .cap_start        (cap_start),
    .cap_chain        (cap_chain),
    .cap_align        (cap_align),
    .cap_phase        (cap_phase),
    .cap_busy         (cap_busy),
    .cap_done         (cap_done),
    .cap_stamp        (cap_stamp),
    .cap_first_phase  (cap_first_phase),
    .snap_write       (snap_write),
    .snap_address     (snap_address),
    .snap_data        (snap_data),
    .trk_sample_valid (trk_sample_valid),
    .trk_sample_i     (trk_sample_i),
    .trk_sample_q     (trk_sample_q),
    .sample_count     (sample_count),
    .period_phase     (period_phase)
  );

  tucana_acq_bank #(
    .NUM_LANES (NUM_LANES)
  ) u_acq (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .start            (acq_start),
    .abort            (acq_abort),
    .cfg_chain        (acq_cfg_chain),
    .cfg_code         (acq_cfg_code),
    .cfg_dwells       (acq_cfg_dwells),
    .cfg_bins         (acq_cfg_bins),
    .cfg_handover     (acq_cfg_handover),
    .cfg_pass_first   (acq_cfg_pass_first),
    .cfg_pass_count   (acq_cfg_pass_count),
    .cfg_dopp_start   (acq_cfg_dopp_start),
    .cfg_dopp_step    (acq_cfg_dopp_step),
    .cfg_code_start   (acq_cfg_code_start),
    .cfg_code_step    (acq_cfg_code_step),
    .cfg_threshold    (acq_cfg_threshold),
    .cap_start        (cap_start),
    .cap_chain        (cap_chain),
    .cap_align        (cap_align),
    .cap_phase        (cap_phase),
    .cap_busy         (cap_busy),
    .cap_done         (cap_done),
    .cap_stamp        (cap_stamp),
    .cap_first_phase  (cap_first_phase),
    .snap_write       (snap_write),
    .snap_address     (snap_address),
    .snap_data        (snap_data),
    .code_req         (acq_code_req),
    .code_address     (acq_code_address),
    .code_grant       (acq_code_grant),
    .code_rvalid      (acq_code_rvalid),
    .code_rdata       (code_rdata),
    .mem_req          (acq_mem_req),
    .mem_sums         (acq_mem_sums),
    .mem_address      (acq_mem_address),
    .mem_ack          (acq_mem_ack),
    .mem_error        (acq_mem_error),
    .mem_rdata        (acq_mem_rdata),
    .busy             (acq_busy),
    .done             (acq_done),
    .detect           (acq_detect),
    .peak_valid       (acq_peak_valid),
    .peak_value       (acq_peak_value),
    .peak_phase       (acq_peak_phase),
    .peak_bin         (acq_peak_bin),
    .peak_stamp       (acq_peak_stamp),
    .pass_end         (acq_pass_end),
    .final_result     (acq_final_result),
    .ho_valid         (ho_valid),
    .ho_chain         (ho_chain),
    .ho_phase         (ho_phase),
    .ho_stamp         (ho_stamp),
    .ho_first_phase   (ho_first_phase),
    .ho_carrier       (ho_carrier),
    .ho_delta         (ho_delta)
  );

  tucana_tracking u_trk (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cfg_enable       (trk_cfg_enable),
    .cfg_code         (trk_cfg_code),
    .sample_valid     (trk_sample_valid),
    .sample_i         (trk_sample_i),
    .sample_q         (trk_sample_q),
    .nco_valid        (le_nco_valid),
    .nco_chain        (le_nco_chain),
    .nco_code_rate    (le_nco_code_rate),
    .nco_carr_rate    (le_nco_carr_rate),
    .ho_mark          (le_ho_mark),
    .ho_load          (le_ho_load),
    .ho_chain         (le_ho_chain),
    .ho_code_phase    (le_ho_code_phase),
    .ho_code_rate     (le_ho_code_rate),
    .ho_carr_rate     (le_ho_carr_rate),
    .slip_valid       (le_slip_valid),
    .slip_chain       (le_slip_chain),
    .code_req         (trk_code_req),
    .code_address     (trk_code_address),
    .code_grant       (trk_code_grant),
    .code_rvalid      (trk_code_rvalid),
    .code_rdata       (code_rdata),
    .lc_req           (trk_lc_req),
    .lc_address       (trk_lc_address),
    .lc_grant         (trk_lc_grant),
    .lc_rvalid        (trk_lc_rvalid),
    .lc_rdata         (lc_rdata),
    .dump_keep        (le_dump_keep),
    .dump_valid       (trk_dump_valid),
    .dump_data        (trk_dump_data),
    .active           (trk_active),
    .lc_lock          (trk_lc_lock),
    .period_index     (trk_period_index),
    .code_phase       (trk_code_phase),
    .code_rate        (trk_code_rate),
    .carr_rate        (trk_carr_rate),
    .ho_loaded        (trk_ho_loaded),
    .ho_strobes       (trk_ho_strobes),
    .rng0_phase       (rng0_phase),
    .rng0_epoch       (rng0_epoch),
    .rng0_valid       (rng0_valid),
    .rng1_phase       (rng1_phase),
    .rng1_epoch       (rng1_epoch),
    .rng1_valid       (rng1_valid)
  );

  tucana_loop_engine u_le (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .run              (le_run),
    .issue_valid      (le_issue_valid),
    .issue_word       (le_issue_word),
    .issue_busy       (le_issue_busy),
    .issue_first      (le_issue_first),
    .issue_last       (le_issue_last),
    .rf_req           (le_rf_req),
    .rf_write         (le_rf_write),
    .rf_address       (le_rf_address),
    .rf_wdata         (le_rf_wdata),
    .rf_ack           (le_rf_ack),
    .rf_rdata         (le_rf_rdata),
    .sym_length       (le_sym_length),
    .ho_valid         (ho_valid),
    .ho_chain         (ho_chain),
    .ho_phase         (ho_phase),
    .ho_stamp         (ho_stamp),
    .ho_first_phase   (ho_first_phase),
    .ho_carrier       (ho_carrier),
    .ho_delta         (ho_delta),
    .sample_count     (sample_count),
    .period_phase     (period_phase),
    .trk_active       (trk_active),
    .dump_valid       (trk_dump_valid),
    .dump_data        (trk_dump_data),
    .nco_valid        (le_nco_valid),
    .nco_chain        (le_nco_chain),
    .nco_code_rate    (le_nco_code_rate),
    .nco_carr_rate    (le_nco_carr_rate),
    .ho_mark          (le_ho_mark),
    .ho_load          (le_ho_load),
    .ho_load_chain    (le_ho_chain),
    .ho_code_phase    (le_ho_code_phase),
    .ho_code_rate     (le_ho_code_rate),
    .ho_carr_rate     (le_ho_carr_rate),
    .slip_valid       (le_slip_valid),
    .slip_chain       (le_slip_chain),
    .sym_valid        (le_sym_valid),
    .sym_chain        (le_sym_chain),
    .sym_data         (le_sym_data),
    .log_valid        (le_log_valid),
    .log_data         (le_log_data),
    .write_conflict   (le_write_conflict),
    .dump_dropped     (le_dump_dropped),
    .dump_dropped_chain (le_dump_dropped_chain),
    .dump_keep        (le_dump_keep),
    .ho_busy          (le_ho_busy),
    .ho_dropped       (le_ho_dropped),
    .active           (le_active)
  );

  tucana_control #(
    .NUM_LANES (NUM_LANES)
  ) u_ctrl (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_domain_rst_n),
    .test_mode          (test_mode),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .acq_start          (acq_start),
    .acq_abort          (acq_abort),
    .acq_cfg_chain      (acq_cfg_chain),
    .acq_cfg_code       (acq_cfg_code),
    .acq_cfg_dwells     (acq_cfg_dwells),
    .acq_cfg_bins       (acq_cfg_bins),
    .acq_cfg_handover   (acq_cfg_handover),
    .acq_cfg_pass_first (acq_cfg_pass_first),
    .acq_cfg_pass_count (acq_cfg_pass_count),
    .acq_cfg_dopp_start (acq_cfg_dopp_start),
    .acq_cfg_dopp_step  (acq_cfg_dopp_step),
    .acq_cfg_code_start (acq_cfg_code_start),
    .acq_cfg_code_step  (acq_cfg_code_step),
    .acq_cfg_threshold  (acq_cfg_threshold),
    .acq_busy           (acq_busy),
    .acq_done           (acq_done),
    .acq_detect         (acq_detect),
    .acq_peak_valid     (acq_peak_valid),
    .acq_peak_value     (acq_peak_value),
    .acq_peak_phase     (acq_peak_phase),
    .acq_peak_bin       (acq_peak_bin),
    .acq_peak_stamp     (acq_peak_stamp),
    .acq_pass_end       (acq_pass_end),
    .acq_final_result   (acq_final_result),
    .acq_mem_req        (acq_mem_req),
    .acq_mem_sums       (acq_mem_sums),
    .acq_mem_address    (acq_mem_address),
    .acq_mem_ack        (acq_mem_ack),
    .acq_mem_error      (acq_mem_error),
    .acq_mem_rdata      (acq_mem_rdata),
    .acq_code_req       (acq_code_req),
    .acq_code_address   (acq_code_address),
    .acq_code_grant     (acq_code_grant),
    .acq_code_rvalid    (acq_code_rvalid),
    .trk_code_req       (trk_code_req),
    .trk_code_address   (trk_code_address),
    .trk_code_grant     (trk_code_grant),
    .trk_code_rvalid    (trk_code_rvalid),
    .code_rdata         (code_rdata),
    .trk_lc_req         (trk_lc_req),
    .trk_lc_address     (trk_lc_address),
    .trk_lc_grant       (trk_lc_grant),
    .trk_lc_rvalid      (trk_lc_rvalid),
    .lc_rdata           (lc_rdata),
    .trk_cfg_enable     (trk_cfg_enable),
    .trk_cfg_code       (trk_cfg_code),
    .trk_active         (trk_active),
    .trk_lc_lock        (trk_lc_lock),
    .trk_period_index   (trk_period_index),
    .trk_code_phase     (trk_code_phase),
    .trk_code_rate      (trk_code_rate),
    .trk_carr_rate      (trk_carr_rate),
    .trk_ho_loaded      (trk_ho_loaded),
    .trk_ho_strobes     (trk_ho_strobes),
    .le_run             (le_run),
    .le_issue_valid     (le_issue_valid),
    .le_issue_word      (le_issue_word),
    .le_issue_busy      (le_issue_busy),
    .le_issue_first     (le_issue_first),
    .le_issue_last      (le_issue_last),
    .le_rf_req          (le_rf_req),
    .le_rf_write        (le_rf_write),
    .le_rf_address      (le_rf_address),
    .le_rf_wdata        (le_rf_wdata),
    .le_rf_ack          (le_rf_ack),
    .le_rf_rdata        (le_rf_rdata),
    .le_sym_length      (le_sym_length),
    .le_sym_valid       (le_sym_valid),
    .le_sym_chain       (le_sym_chain),
    .le_sym_data        (le_sym_data),
    .le_log_valid       (le_log_valid),
    .le_log_data        (le_log_data),
    .le_write_conflict  (le_write_conflict),
    .le_dump_dropped    (le_dump_dropped),
    .le_dump_dropped_chain (le_dump_dropped_chain),
    .le_ho_busy         (le_ho_busy),
    .le_ho_dropped      (le_ho_dropped),
    .le_active          (le_active),
    .le_ho_code_phase   (le_ho_code_phase),
    .le_ho_load         (le_ho_load),
    .cmd0_sym           (cmd0_sym),
    .cmd0_valid         (cmd0_valid),
    .cmd0_ready         (cmd0_ready),
    .cmd1_sym           (cmd1_sym),
    .cmd1_valid         (cmd1_valid),
    .cmd1_ready         (cmd1_ready)
  );

  // SCAN
  // The chains are stitched after placement and drive these ports then.
  assign scan_out = '0;

endmodule
