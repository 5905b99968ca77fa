`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.333ns;
  localparam realtime BUS_PERIOD = 2 * CORE_PERIOD;
  localparam realtime RESET_TIME = 12 * BUS_PERIOD;
  localparam realtime RESET_ACTED = 4 * BUS_PERIOD;   // both synchronisers have asserted
  localparam int      RUN_CYCLES = 400;

  // CLOCKS
  // The bus clock rises with every other rise of the core clock.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic        rst_n;
  logic        axi_rst_n;
  logic [7:0]  cmd0_sym;
  logic        cmd0_valid;
  logic [7:0]  cmd1_sym;
  logic        cmd1_valid;
  logic [25:0] rng0_phase;
  logic        rng0_epoch;
  logic        rng0_valid;
  logic [25:0] rng1_phase;
  logic        rng1_epoch;
  logic        rng1_valid;
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic [7:0]  scan_out;

  tucana_desp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp0_i        ('0),
    .smp0_q        ('0),
    .smp0_valid    (1'b0),
    .smp1_i        ('0),
    .smp1_q        ('0),
    .smp1_valid    (1'b0),
    .cmd0_sym      (cmd0_sym),
    .cmd0_valid    (cmd0_valid),
    .cmd0_ready    (1'b1),
    .cmd1_sym      (cmd1_sym),
    .cmd1_valid    (cmd1_valid),
    .cmd1_ready    (1'b1),
    .rng0_phase    (rng0_phase),
    .rng0_epoch    (rng0_epoch),
    .rng0_valid    (rng0_valid),
    .rng1_phase    (rng1_phase),
    .rng1_epoch    (rng1_epoch),
    .rng1_valid    (rng1_valid),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // OUTPUTS BY NAME
  string names [19] = '{
    "cmd0_valid", "cmd1_valid", "rng0_epoch", "rng1_epoch", "rng0_valid", "rng1_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "cmd0_sym", "cmd1_sym", "rng0_phase", "rng1_phase", "s_axi_bresp", "s_axi_rdata",
    "s_axi_rresp", "scan_out"
  };
  localparam int CONTROLS = 11;

  function automatic bit [18:0] unknown_outputs();
    return {$isunknown(scan_out), $isunknown(s_axi_rresp), $isunknown(s_axi_rdata),
            $isunknown(s_axi_bresp), $isunknown(rng1_phase), $isunknown(rng0_phase),
            $isunknown(cmd1_sym), $isunknown(cmd0_sym),
            $isunknown(s_axi_rvalid), $isunknown(s_axi_arready), $isunknown(s_axi_bvalid),
            $isunknown(s_axi_wready), $isunknown(s_axi_awready), $isunknown(rng1_valid),
            $isunknown(rng0_valid), $isunknown(rng1_epoch), $isunknown(rng0_epoch),
            $isunknown(cmd1_valid), $isunknown(cmd0_valid)};
  endfunction

  // CHECK
  // Outputs are sampled while the core clock is low, away from its edges.
  bit      checking = 1'b0;
  int      unknown [19] = '{default: 0};
  realtime first [19];
  int      samples = 0;
  bit [18:0] seen;

  always @(negedge clk) begin
    if (checking) begin
      seen = unknown_outputs();
      samples++;
      foreach (unknown[index]) begin
        if (seen[index]) begin
          if (unknown[index] == 0) begin
            first[index] = $realtime;
          end
          unknown[index]++;
        end
      end
    end
  end

  // RESET, THEN RUN
  // +fault=short releases the resets before the first clock edge, and
  // +fault=unknown drives the bus reset unknown in place of low.
  initial begin
    string   fault;
    realtime reset_time;
    realtime check_from;
    int      failures;

    fault = "";
    reset_time = RESET_TIME;
    failures = 0;
    void'($value$plusargs("fault=%s", fault));
    if (fault == "short") begin
      reset_time = 2ns;
    end else if (fault != "" && fault != "unknown") begin
      $display("RESET X FAIL: unknown fault '%s'", fault);
      $fatal(1);
    end
    check_from = reset_time < RESET_ACTED ? reset_time : RESET_ACTED;

    rst_n = 1'b0;
    axi_rst_n = fault == "unknown" ? 1'bx : 1'b0;
    fork
      #(check_from) checking = 1'b1;
      begin
        #(reset_time);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
      end
    join
    repeat (RUN_CYCLES) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    // VERDICT
    foreach (unknown[index]) begin
      if (unknown[index] > 0) begin
        $display("%s: unknown in %0d of %0d samples, first at %0.1f ns (%s output)", names[index],
                 unknown[index], samples, first[index], index < CONTROLS ? "control" : "data");
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET X PASS: 19 outputs known in %0d samples from %0.1f to %0.1f ns, resets released at %0.1f ns",
               samples, check_from, $realtime, reset_time);
      $finish;
    end
    $display("RESET X FAIL: %0d of 19 outputs unknown, %0d samples from %0.1f to %0.1f ns, resets released at %0.1f ns",
             failures, samples, check_from, $realtime, reset_time);
    $fatal(1);
  end

endmodule
