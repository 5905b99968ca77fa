// Control unit: configuration bus, registers, shared memories and symbol FIFOs.
module tucana_control
  import tucana_pkg::*;
#(
  parameter int NUM_LANES = 24
) (
  // CLOCKS AND RESETS
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        axi_clk,
  input  logic                        axi_rst_n,
  input  logic                        test_mode,

  // CONFIGURATION BUS
  input  logic [15:0]                 s_axi_awaddr,
  input  logic                        s_axi_awvalid,
  output logic                        s_axi_awready,
  input  logic [31:0]                 s_axi_wdata,
  input  logic [3:0]                  s_axi_wstrb,
  input  logic                        s_axi_wvalid,
  output logic                        s_axi_wready,
  output logic [1:0]                  s_axi_bresp,
  output logic                        s_axi_bvalid,
  input  logic                        s_axi_bready,
  input  logic [15:0]                 s_axi_araddr,
  input  logic                        s_axi_arvalid,
  output logic                        s_axi_arready,
  output logic [31:0]                 s_axi_rdata,
  output logic [1:0]                  s_axi_rresp,
  output logic                        s_axi_rvalid,
  input  logic                        s_axi_rready,

  // ACQUISITION
  output logic                        acq_start,
  output logic                        acq_abort,
  output logic                        acq_cfg_chain,
  output logic [1:0]                  acq_cfg_code,
  output logic [1:0]                  acq_cfg_dwells,
  output logic [BIN_BITS-1:0]         acq_cfg_bins,
  output logic                        acq_cfg_handover,
  output logic [PASS_BITS-1:0]        acq_cfg_pass_first,
  output logic [PASS_BITS-1:0]        acq_cfg_pass_count,
  output logic [15:0]                 acq_cfg_dopp_start,
  output logic [15:0]                 acq_cfg_dopp_step,
  output logic [31:0]                 acq_cfg_code_start,
  output logic [31:0]                 acq_cfg_code_step,
  output logic [15:0]                 acq_cfg_threshold,
  input  logic                        acq_busy,
  input  logic                        acq_done,
  input  logic                        acq_detect,
  input  logic                        acq_peak_valid,
  input  logic [15:0]                 acq_peak_value,
  input  logic [PHASE_BITS-1:0]       acq_peak_phase,
  input  logic [BIN_BITS-1:0]         acq_peak_bin,
  input  logic [COUNT_BITS-1:0]       acq_peak_stamp,
  input  logic                        acq_pass_end,
  input  logic                        acq_final_result,
  output logic                        acq_mem_req,
  output logic                        acq_mem_sums,
  output logic [10:0]                 acq_mem_address,
  input  logic                        acq_mem_ack,
  input  logic                        acq_mem_error,
  input  logic [31:0]                 acq_mem_rdata,

  // CODE MEMORIES
  input  logic                        acq_code_req,
  input  logic [5:0]                  acq_code_address,
  output logic                        acq_code_grant,
  output logic                        acq_code_rvalid,
  input  logic [1:0]                  trk_code_req,
  input  logic [1:0][5:0]             trk_code_address,
  output logic [1:0]                  trk_code_grant,
  output logic [1:0]                  trk_code_rvalid,
  output logic [63:0]                 code_rdata,
  input  logic [1:0]                  trk_lc_req,
  input  logic [1:0][7:0]             trk_lc_address,
  output logic [1:0]                  trk_lc_grant,
  output logic [1:0]                  trk_lc_rvalid,
  output logic [31:0]                 lc_rdata,

  // TRACKING
  output logic [1:0]                  trk_cfg_enable,
  output logic [1:0][1:0]             trk_cfg_code,
  input  logic [1:0]                  trk_active,
  input  logic [1:0]                  trk_lc_lock,
  input  logic [1:0][7:0]             trk_period_index,
  input  logic [1:0][31:0]            trk_code_phase,
  input  logic [1:0][31:0]            trk_code_rate,
  input  logic [1:0][31:0]            trk_carr_rate,
  input  logic                        trk_ho_loaded,
  input  logic [2:0]                  trk_ho_strobes,

  // LOOP ENGINE
  output logic                        le_run,
  output logic                        le_issue_valid,
  output logic [31:0]                 le_issue_word,
  input  logic                        le_issue_busy,
  input  logic                        le_issue_first,
  input  logic                        le_issue_last,
  output logic                        le_rf_req,
  output logic                        le_rf_write,
  output logic [4:0]                  le_rf_address,
  output logic [31:0]                 le_rf_wdata,
  input  logic                        le_rf_ack,
  input  logic [31:0]                 le_rf_rdata,
  output logic [1:0][7:0]             le_sym_length,
  input  logic                        le_sym_valid,
  input  logic                        le_sym_chain,
  input  logic [7:0]                  le_sym_data,
  input  logic                        le_log_valid,
  input  logic [63:0]                 le_log_data,
  input  logic                        le_write_conflict,
  input  logic                        le_dump_dropped,
  input  logic [1:0]                  le_dump_dropped_chain,
  input  logic                        le_ho_busy,
  input  logic                        le_ho_dropped,
  input  logic                        le_active,
  input  logic [31:0]                 le_ho_code_phase,
  input  logic                        le_ho_load,

  // COMMAND SYMBOLS
  output logic [7:0]                  cmd0_sym,
  output logic                        cmd0_valid,
  input  logic                        cmd0_ready,
  output logic [7:0]                  cmd1_sym,
  output logic                        cmd1_valid,
  input  logic                        cmd1_ready
);

  // BUS CROSSING
  logic        bus_phase;
  logic        core_up;
  logic        write_req;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic        write_busy;
  logic        write_done;
  logic        write_error;
  logic        read_req;
  logic [13:0] read_address;
  logic        read_busy;
  logic        read_done;
  logic        read_error;
  logic [31:0] read_data;

  // CORE ACCESS
  logic        access_start;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_data;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  // MEMORY PORTS
  logic        code_bus_req;
  logic        code_bus_grant;
  logic        code_bus_rvalid;
  logic        code_select;
  logic        code_write;
  logic [5:0]  code_address;
  logic        lc_bus_req;
  logic        lc_bus_grant;
  logic        lc_bus_rvalid;
  logic        lc_select;
  logic        lc_write;
  logic [7:0]  lc_address;
  logic        history_bus_req;
  logic        history_bus_grant;
  logic        history_bus_rvalid;
  logic        history_select;
  logic        history_write;
  logic [8:0]  history_address;
  logic [63:0] history_rdata;
  logic [8:0]  history_pointer;
  logic        history_wrapped;

  // SYMBOLS
  logic [1:0][3:0] symbol_level;
  logic [1:0]      symbol_overflow;

  // AXI SLAVE
  tucana_axi_slave u_axi (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .bus_phase     (bus_phase),
    .core_up       (core_up),
    .write_req     (write_req),
    .write_address (write_address),
    .write_data    (write_data),
    .write_busy    (write_busy),
    .write_done    (write_done),
    .write_error   (write_error),
    .read_req      (read_req),
    .read_address  (read_address),
    .read_busy     (read_busy),
    .read_done     (read_done),
    .read_error    (read_error),
    .read_data     (read_data)
  );

  tucana_bus_bridge u_bridge (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .bus_phase      (bus_phase),
    .core_up        (core_up),
    .write_req      (write_req),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_busy     (write_busy),
    .write_done     (write_done),
    .write_error    (write_error),
    .read_req       (read_req),
    .read_address   (read_address),
    .read_busy      (read_busy),
    .read_done      (read_done),
    .read_error     (read_error),
    .read_data      (read_data),
    .access_start   (access_start),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // REGISTER BANK
  tucana_register_bank #(
    .NUM_LANES (NUM_LANES)
  ) u_registers (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .access_start       (access_start),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_done        (access_done),
    .access_error       (access_error),
    .access_rdata       (access_rdata),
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
    .code_bus_req       (code_bus_req),
    .code_bus_grant     (code_bus_grant),
    .code_bus_rvalid    (code_bus_rvalid),
    .code_rdata         (code_rdata),
    .lc_bus_req         (lc_bus_req),
    .lc_bus_grant       (lc_bus_grant),
    .lc_bus_rvalid      (lc_bus_rvalid),
    .lc_rdata           (lc_rdata),
    .history_bus_req    (history_bus_req),
    .history_bus_grant  (history_bus_grant),
    .history_bus_rvalid (history_bus_rvalid),
    .history_rdata      (history_rdata),
    .history_pointer    (history_pointer),
    .history_wrapped    (history_wrapped),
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
    .le_write_conflict  (le_write_conflict),
    .le_dump_dropped    (le_dump_dropped),
    .le_dump_dropped_chain (le_dump_dropped_chain),
    .le_ho_busy         (le_ho_busy),
    .le_ho_dropped      (le_ho_dropped),
    .le_active          (le_active),
    .le_ho_code_phase   (le_ho_code_phase),
    .le_ho_load         (le_ho_load),
    .symbol_level       (symbol_level),
    .symbol_overflow    (symbol_overflow)
  );

  // SHORT-CODE MEMORY
  // Users in priority order: acquisition window, chain 0, chain 1, bus.
  // The bus writes one 32-bit half of a word, chosen by address bit 2.
  tucana_code_arbiter #(
    .USERS        (4),
    .ADDRESS_BITS (6)
  ) u_code_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         ({code_bus_req, trk_code_req[1], trk_code_req[0], acq_code_req}),
    .address     ({access_address[6:1], trk_code_address[1], trk_code_address[0], acq_code_address}),
    .bus_write   (access_write),
    .grant       ({code_bus_grant, trk_code_grant[1], trk_code_grant[0], acq_code_grant}),
    .rvalid      ({code_bus_rvalid, trk_code_rvalid[1], trk_code_rvalid[0], acq_code_rvalid}),
    .mem_select  (code_select),
    .mem_write   (code_write),
    .mem_address (code_address)
  );

  tucana_sram_64x64 u_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (code_select),
    .write_half ({code_write & access_address[0], code_write & ~access_address[0]}),
    .address    (code_address),
    .write_data ({access_data, access_data}),
    .read_data  (code_rdata)
  );

  // LONG-CODE MEMORY
  tucana_code_arbiter #(
    .USERS        (3),
    .ADDRESS_BITS (8)
  ) u_long_code_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         ({lc_bus_req, trk_lc_req[1], trk_lc_req[0]}),
    .address     ({access_address[7:0], trk_lc_address[1], trk_lc_address[0]}),
    .bus_write   (access_write),
    .grant       ({lc_bus_grant, trk_lc_grant[1], trk_lc_grant[0]}),
    .rvalid      ({lc_bus_rvalid, trk_lc_rvalid[1], trk_lc_rvalid[0]}),
    .mem_select  (lc_select),
    .mem_write   (lc_write),
    .mem_address (lc_address)
  );

  tucana_sram_256x32 u_long_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (lc_select),
    .write      (lc_write),
    .address    (lc_address),
    .write_data (access_data),
    .read_data  (lc_rdata)
  );

  // HISTORY MEMORY
  tucana_history_arbiter u_history_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .log_valid   (le_log_valid),
    .bus_req     (history_bus_req),
    .bus_address (access_address[9:1]),
    .bus_grant   (history_bus_grant),
    .bus_rvalid  (history_bus_rvalid),
    .mem_select  (history_select),
    .mem_write   (history_write),
    .mem_address (history_address),
    .pointer     (history_pointer),
    .wrapped     (history_wrapped)
  );

  tucana_sram_512x64 u_history (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .select     (history_select),
    .write      (history_write),
    .address    (history_address),
    .write_data (le_log_data),
    .read_data  (history_rdata)
  );

  // SYMBOL FIFOS
  tucana_symbol_fifo u_symbol_0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .push        (le_sym_valid & ~le_sym_chain),
    .push_symbol (le_sym_data),
    .overflow    (symbol_overflow[0]),
    .level       (symbol_level[0]),
    .cmd_sym     (cmd0_sym),
    .cmd_valid   (cmd0_valid),
    .cmd_ready   (cmd0_ready)
  );

  tucana_symbol_fifo u_symbol_1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .push        (le_sym_valid & le_sym_chain),
    .push_symbol (le_sym_data),
    .overflow    (symbol_overflow[1]),
    .level       (symbol_level[1]),
    .cmd_sym     (cmd1_sym),
    .cmd_valid   (cmd1_valid),
    .cmd_ready   (cmd1_ready)
  );

endmodule
