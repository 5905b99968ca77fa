`timescale 1ns/1ps

module scan_shift_tb;

  localparam int      CHAINS = 8;
  localparam realtime PERIOD = 40ns;
  localparam int      PREFIX = 66;      // walking one, then walking zero
  localparam int      COMPARED = 256;   // random bits seen at every output

  // CLOCKS AND MODE
  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  tucana_desp dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .axi_clk       (clk),
    .axi_rst_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .smp0_i        ('0),
    .smp0_q        ('0),
    .smp0_valid    (1'b0),
    .smp1_i        ('0),
    .smp1_q        ('0),
    .smp1_valid    (1'b0),
    .cmd0_ready    (1'b0),
    .cmd1_ready    (1'b0),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_rready  (1'b0)
  );

  // PATTERN
  // Each chain gets its own random stream, so that a chain that reaches the
  // wrong output is told apart from a broken one.
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  int   flops;
  int   limit;

  function automatic bit pattern_bit(int index, ref bit [31:0] state);
    if (index < 33) begin
      return index == 16;
    end
    if (index < PREFIX) begin
      return index != 49;
    end
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // Delay at which a chain's output repeats a stream, -1 if none
  function automatic int delay_of(int chain, int source, bit invert);
    int cycles = seen[chain].size();
    for (int delay = 1; delay <= cycles - COMPARED; delay++) begin
      bit fits = 1'b1;
      for (int t = delay; t < cycles; t++) begin
        if (seen[chain][t] !== (sent[source][t - delay] ^ invert)) begin
          fits = 1'b0;
          break;
        end
      end
      if (fits) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // SHIFT
  // All chains shift together. The flops start unknown, so a chain's output
  // turns known once its first bit has come through, and the run stops when
  // every output has shown the whole prefix and COMPARED random bits.
  initial begin
    bit [31:0] state [CHAINS];
    int        known [CHAINS];
    int        total;
    int        failures;
    int        cycle;
    string     summary;

    total = 0;
    failures = 0;
    cycle = 0;
    summary = "";

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("SCAN SHIFT FAIL: no +flops count of the netlist's scan flops");
      $fatal(1);
    end
    limit = flops + PREFIX + COMPARED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      known[chain] = 0;
    end

    while (cycle < limit) begin
      int done;
      done = 0;
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        if (!$isunknown(scan_out[chain]) || known[chain] > 0) begin
          known[chain]++;
        end
        if (known[chain] >= PREFIX + COMPARED) begin
          done++;
        end
        sent[chain].push_back(pattern_bit(cycle, state[chain]));
        scan_in[chain] = sent[chain][cycle];
      end
      cycle++;
      if (done == CHAINS) begin
        break;
      end
    end

    // CHAIN BY CHAIN
    for (int chain = 0; chain < CHAINS; chain++) begin
      int delay;
      delay = delay_of(chain, chain, 1'b0);
      if (delay > 0) begin
        $display("chain %0d: %0d flops", chain, delay);
        total += delay;
        summary = {summary, $sformatf(" %0d", delay)};
        continue;
      end
      failures++;
      summary = {summary, " -"};
      delay = delay_of(chain, chain, 1'b1);
      if (delay > 0) begin
        $display("chain %0d: inverted, %0d flops", chain, delay);
        continue;
      end
      for (int other = 0; other < CHAINS; other++) begin
        if (other != chain && delay_of(chain, other, 1'b0) > 0) begin
          $display("chain %0d: scan_out[%0d] carries the bits of scan_in[%0d]", chain, chain, other);
          delay = 0;
        end
      end
      if (delay < 0) begin
        $display("chain %0d: broken, no delay up to %0d cycles repeats its input (%0d known output bits)",
                 chain, cycle, known[chain]);
      end
    end

    // VERDICT
    if (failures == 0 && total != flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failures++;
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, lengths%s, %0d of %0d scan flops, %0d shift cycles",
               CHAINS, summary, total, flops, cycle);
      $finish;
    end
    $display("SCAN SHIFT FAIL: lengths%s, %0d of %0d scan flops in working chains, %0d shift cycles",
             summary, total, flops, cycle);
    $fatal(1);
  end

endmodule
