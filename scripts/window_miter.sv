// The code window against a copy with '~stale' in load_a held at 1.
module window_miter
  import tucana_pkg::*;
(
  input  logic                  clk,
  input  logic                  bank_clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  run,
  input  logic                  init,
  input  logic [PHASE_BITS-1:0] base,
  input  logic [1:0]            code,
  input  logic                  lane_valid,
  input  logic                  lane_last,
  input  logic                  lane_snap,
  input  logic                  code_grant,
  input  logic                  code_rvalid,
  input  logic [63:0]           code_rdata,
  input  logic [3:1]            code_req_other,
  input  logic                  code_bus_write
);

  localparam int NUM_LANES = 16;          // as in u_acq

  logic                 ready_reference;
  logic                 ready_mutant;
  logic [NUM_LANES-1:0] window_reference;
  logic [NUM_LANES-1:0] window_mutant;
  logic                 code_req_reference;
  logic                 code_req_mutant;
  logic [5:0]           code_address_reference;
  logic [5:0]           code_address_mutant;

  // CODE MEMORY
  // With ARBITER defined the grant and read data come from the code memory's
  // arbiter, the window as user 0 and the other users free, else from the ports.
  logic grant;
  logic rvalid;

`ifdef ARBITER
  logic [3:0] grants;
  logic [3:0] rvalids;
  logic       memory_select;
  logic       memory_write;
  logic [5:0] memory_address;

  tucana_code_arbiter #(
    .USERS        (4),
    .ADDRESS_BITS (6)
  ) u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .req         ({code_req_other, code_req_reference}),
    .address     ({18'd0, code_address_reference}),
    .bus_write   (code_bus_write),
    .grant       (grants),
    .rvalid      (rvalids),
    .mem_select  (memory_select),
    .mem_write   (memory_write),
    .mem_address (memory_address)
  );

  assign grant  = grants[0];
  assign rvalid = rvalids[0];
`else
  assign grant  = code_grant;
  assign rvalid = code_rvalid;
`endif

  tucana_code_window #(
    .NUM_LANES (NUM_LANES)
  ) u_reference (
    .clk          (clk),
    .bank_clk     (bank_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .run          (run),
    .init         (init),
    .base         (base),
    .code         (code),
    .ready        (ready_reference),
    .lane_valid   (lane_valid),
    .lane_last    (lane_last),
    .lane_snap    (lane_snap),
    .window       (window_reference),
    .code_req     (code_req_reference),
    .code_address (code_address_reference),
    .code_grant   (grant),
    .code_rvalid  (rvalid),
    .code_rdata   (code_rdata)
  );

  tucana_code_window_mutant #(
    .NUM_LANES (NUM_LANES)
  ) u_mutant (
    .clk          (clk),
    .bank_clk     (bank_clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .run          (run),
    .init         (init),
    .base         (base),
    .code         (code),
    .ready        (ready_mutant),
    .lane_valid   (lane_valid),
    .lane_last    (lane_last),
    .lane_snap    (lane_snap),
    .window       (window_mutant),
    .code_req     (code_req_mutant),
    .code_address (code_address_mutant),
    .code_grant   (grant),
    .code_rvalid  (rvalid),
    .code_rdata   (code_rdata)
  );

  // FETCH IN FLIGHT
  // Set by the grant of a request and cleared by its read data, as seen at
  // the ports
  logic in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      if (code_req_reference & grant) begin
        in_flight <= 1'b1;
      end
      if (rvalid) begin
        in_flight <= 1'b0;
      end
    end
  end

  // PROTOCOL
  // The sequencer starts a window only while no request is pending or in
  // flight, the cycle of its read data aside. window_protocol.sv checks this
  // in the acquisition bank.
  logic init_idle;

  assign init_idle = !(init && (code_req_reference || (in_flight && !rvalid)));

  // INVARIANTS
  // The clock gate latches start apart in the two copies and agree once the
  // clock has been low.
  logic clock_was_low = 1'b0;

  always_latch begin
    if (!clk) begin
      clock_was_low = 1'b1;
    end
  end

  logic [11:0] state_equal;

  assign state_equal = {
    u_mutant.position == u_reference.position,
    u_mutant.filling == u_reference.filling,
    u_mutant.fill_count == u_reference.fill_count,
    u_mutant.shadow == u_reference.shadow,
    u_mutant.outstanding == u_reference.outstanding,
    u_mutant.target_b == u_reference.target_b,
    u_mutant.word_index == u_reference.word_index,
    {u_mutant.word_a_valid, u_mutant.word_b_valid} == {u_reference.word_a_valid, u_reference.word_b_valid},
    {u_mutant.word_a, u_mutant.word_b} == {u_reference.word_a, u_reference.word_b},
    !clock_was_low || u_mutant.u_gate_word_a.u_cell.enable == u_reference.u_gate_word_a.u_cell.enable,
    !clock_was_low || u_mutant.u_gate_word_b.u_cell.enable == u_reference.u_gate_word_b.u_cell.enable,
    in_flight == u_reference.outstanding
  };

  logic fresh;

  assign fresh = !u_reference.stale && !u_mutant.stale;

  // OUTPUTS
  logic [3:0] outputs_equal;

  assign outputs_equal = {
    ready_mutant == ready_reference,
    window_mutant == window_reference,
    code_req_mutant == code_req_reference,
    code_address_mutant == code_address_reference
  };

  window_formal u_formal (
    .rst_n         (rst_n),
    .init_idle     (init_idle),
    .fresh         (fresh),
    .state_equal   (state_equal),
    .outputs_equal (outputs_equal)
  );

endmodule

// Declared for the SystemVerilog reader, which lacks $initstate. The
// properties are in window_formal.v, which replaces it.
(* blackbox *)
module window_formal (
  input logic        rst_n,
  input logic        init_idle,
  input logic        fresh,
  input logic [11:0] state_equal,
  input logic [3:0]  outputs_equal
);
endmodule
