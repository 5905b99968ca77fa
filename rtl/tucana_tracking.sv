// Tracking of both receive chains.
module tucana_tracking
  import tucana_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,

  // CONFIGURATION
  input  logic [1:0]                       cfg_enable,
  input  logic [1:0][1:0]                  cfg_code,

  // SAMPLES
  input  logic [1:0]                       sample_valid,
  input  logic [1:0][SAMPLE_BITS-1:0]      sample_i,
  input  logic [1:0][SAMPLE_BITS-1:0]      sample_q,

  // LOOP ENGINE
  input  logic                             nco_valid,
  input  logic                             nco_chain,
  input  logic [31:0]                      nco_code_rate,
  input  logic [31:0]                      nco_carr_rate,
  input  logic                             ho_mark,
  input  logic                             ho_load,
  input  logic                             ho_chain,
  input  logic [31:0]                      ho_code_phase,
  input  logic [31:0]                      ho_code_rate,
  input  logic [31:0]                      ho_carr_rate,
  input  logic                             slip_valid,
  input  logic                             slip_chain,

  // SHORT-CODE MEMORY
  output logic [1:0]                       code_req,
  output logic [1:0][5:0]                  code_address,
  input  logic [1:0]                       code_grant,
  input  logic [1:0]                       code_rvalid,
  input  logic [63:0]                      code_rdata,

  // LONG-CODE MEMORY
  output logic [1:0]                       lc_req,
  output logic [1:0][7:0]                  lc_address,
  input  logic [1:0]                       lc_grant,
  input  logic [1:0]                       lc_rvalid,
  input  logic [31:0]                      lc_rdata,

  // DUMPS AND STATUS
  input  logic [1:0]                       dump_keep,      // keep the dump registers at a period end
  output logic [1:0]                       dump_valid,
  output logic [1:0][7:0][DUMP_BITS-1:0]   dump_data,
  output logic [1:0]                       active,
  output logic [1:0]                       lc_lock,
  output logic [1:0][7:0]                  period_index,
  output logic [1:0][31:0]                 code_phase,
  output logic [1:0][31:0]                 code_rate,
  output logic [1:0][31:0]                 carr_rate,
  output logic                             ho_loaded,
  output logic [2:0]                       ho_strobes,

  // RANGING
  output logic [25:0]                      rng0_phase,
  output logic                             rng0_epoch,
  output logic                             rng0_valid,
  output logic [25:0]                      rng1_phase,
  output logic                             rng1_epoch,
  output logic                             rng1_valid
);

  // HANDOVER LOAD
  logic [1:0]       commit;
  logic [41:0]      load_code_phase;
  logic [1:0][3:0]  strobe_count;
  logic [1:0]       chain_loaded;

  tucana_handover_load u_load (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .enable          (cfg_enable),
    .load            (ho_load),
    .load_chain      (ho_chain),
    .load_code_phase (ho_code_phase),
    .strobe_count    (strobe_count),
    .chain_loaded    (chain_loaded),
    .commit          (commit),
    .code_phase      (load_code_phase),
    .loaded          (ho_loaded),
    .strobes         (ho_strobes)
  );

  // CHAIN SELECT
  logic [1:0] nco_write;
  logic [1:0] mark;
  logic [1:0] load;
  logic [1:0] slip;

  assign nco_write = {nco_valid & nco_chain, nco_valid & ~nco_chain};
  assign mark      = {ho_mark & ho_chain, ho_mark & ~ho_chain};
  assign load      = {ho_load & ho_chain, ho_load & ~ho_chain};
  assign slip      = {slip_valid & slip_chain, slip_valid & ~slip_chain};

  // CHAINS
  tucana_track_chain u_chain_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .enable          (cfg_enable[0]),
    .code_select     (cfg_code[0]),
    .sample_valid    (sample_valid[0]),
    .sample_i        (sample_i[0]),
    .sample_q        (sample_q[0]),
    .nco_write       (nco_write[0]),
    .nco_code_rate   (nco_code_rate),
    .nco_carr_rate   (nco_carr_rate),
    .ho_mark         (mark[0]),
    .ho_load         (load[0]),
    .ho_code_rate    (ho_code_rate),
    .ho_carr_rate    (ho_carr_rate),
    .slip            (slip[0]),
    .load_commit     (commit[0]),
    .load_code_phase (load_code_phase),
    .strobe_count    (strobe_count[0]),
    .loaded          (chain_loaded[0]),
    .code_req        (code_req[0]),
    .code_address    (code_address[0]),
    .code_grant      (code_grant[0]),
    .code_rvalid     (code_rvalid[0]),
    .code_rdata      (code_rdata),
    .lc_req          (lc_req[0]),
    .lc_address      (lc_address[0]),
    .lc_grant        (lc_grant[0]),
    .lc_rvalid       (lc_rvalid[0]),
    .lc_rdata        (lc_rdata),
    .dump_keep       (dump_keep[0]),
    .dump_valid      (dump_valid[0]),
    .dump_data       (dump_data[0]),
    .active          (active[0]),
    .lc_lock         (lc_lock[0]),
    .period_index    (period_index[0]),
    .code_phase      (code_phase[0]),
    .code_rate       (code_rate[0]),
    .carr_rate       (carr_rate[0]),
    .rng_phase       (rng0_phase),
    .rng_epoch       (rng0_epoch)
  );

  tucana_track_chain u_chain_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .enable          (cfg_enable[1]),
    .code_select     (cfg_code[1]),
    .sample_valid    (sample_valid[1]),
    .sample_i        (sample_i[1]),
    .sample_q        (sample_q[1]),
    .nco_write       (nco_write[1]),
    .nco_code_rate   (nco_code_rate),
    .nco_carr_rate   (nco_carr_rate),
    .ho_mark         (mark[1]),
    .ho_load         (load[1]),
    .ho_code_rate    (ho_code_rate),
    .ho_carr_rate    (ho_carr_rate),
    .slip            (slip[1]),
    .load_commit     (commit[1]),
    .load_code_phase (load_code_phase),
    .strobe_count    (strobe_count[1]),
    .loaded          (chain_loaded[1]),
    .code_req        (code_req[1]),
    .code_address    (code_address[1]),
    .code_grant      (code_grant[1]),
    .code_rvalid     (code_rvalid[1]),
    .code_rdata      (code_rdata),
    .lc_req          (lc_req[1]),
    .lc_address      (lc_address[1]),
    .lc_grant        (lc_grant[1]),
    .lc_rvalid       (lc_rvalid[1]),
    .lc_rdata        (lc_rdata),
    .dump_keep       (dump_keep[1]),
    .dump_valid      (dump_valid[1]),
    .dump_data       (dump_data[1]),
    .active          (active[1]),
    .lc_lock         (lc_lock[1]),
    .period_index    (period_index[1]),
    .code_phase      (code_phase[1]),
    .code_rate       (code_rate[1]),
    .carr_rate       (carr_rate[1]),
    .rng_phase       (rng1_phase),
    .rng_epoch       (rng1_epoch)
  );

  // RANGING VALID
  assign rng0_valid = lc_lock[0];
  assign rng1_valid = lc_lock[1];

endmodule
