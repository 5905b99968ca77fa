`timescale 1ns/1ps

module tucana_desp_tb;

  // REGISTER MAP
  localparam logic [15:0] ID              = 16'h0000;
  localparam logic [15:0] CYCLE           = 16'h0004;
  localparam logic [15:0] STATUS          = 16'h0008;
  localparam logic [15:0] ERRORS          = 16'h000C;
  localparam logic [15:0] ACQ_CMD         = 16'h0010;
  localparam logic [15:0] ACQ_CFG         = 16'h0014;
  localparam logic [15:0] ACQ_WINDOW      = 16'h0018;
  localparam logic [15:0] ACQ_DOPP_START  = 16'h001C;
  localparam logic [15:0] ACQ_DOPP_STEP   = 16'h0020;
  localparam logic [15:0] ACQ_CODE_START  = 16'h0024;
  localparam logic [15:0] ACQ_CODE_STEP   = 16'h0028;
  localparam logic [15:0] ACQ_THRESHOLD   = 16'h002C;
  localparam logic [15:0] ACQ_PEAK        = 16'h0030;
  localparam logic [15:0] ACQ_PEAK_BIN    = 16'h0034;
  localparam logic [15:0] ACQ_PEAK_STAMP  = 16'h0038;
  localparam logic [15:0] ACQ_PASS_STAMP  = 16'h003C;
  localparam logic [15:0] ACQ_PASS_CYCLES = 16'h0040;
  localparam logic [15:0] ACQ_FINAL_STAMP = 16'h0044;
  localparam logic [15:0] ACQ_PROGRESS    = 16'h0048;
  localparam logic [15:0] LE_CTRL         = 16'h0050;
  localparam logic [15:0] LE_ISSUE        = 16'h0054;
  localparam logic [15:0] LE_ISSUE_FIRST  = 16'h0058;
  localparam logic [15:0] LE_ISSUE_LAST   = 16'h005C;
  localparam logic [15:0] HO_LOAD_STAMP   = 16'h0060;
  localparam logic [15:0] HO_CODE_PHASE   = 16'h0064;
  localparam logic [15:0] HO_STROBES      = 16'h0068;
  localparam logic [15:0] HIST_PTR        = 16'h006C;
  localparam logic [15:0] SYM_CFG         = 16'h0070;
  localparam logic [15:0] TRK_CTRL        = 16'h0080;
  localparam logic [15:0] TRK_STATUS      = 16'h0084;
  localparam logic [15:0] TRK0_CODE_PHASE = 16'h0088;
  localparam logic [15:0] TRK0_CODE_RATE  = 16'h008C;
  localparam logic [15:0] TRK0_CARR_RATE  = 16'h0090;
  localparam logic [15:0] CMD_LEVEL       = 16'h00A0;
  localparam logic [15:0] REGFILE         = 16'h0100;
  localparam logic [15:0] SHORT_CODES     = 16'h1000;
  localparam logic [15:0] LONG_CODES      = 16'h2000;
  localparam logic [15:0] HISTORY         = 16'h4000;
  localparam logic [15:0] SNAPSHOT        = 16'h8000;
  localparam logic [15:0] SUMS            = 16'hA000;

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam int          PERIOD = 2046;
  localparam int          PAUSE_CYCLES = 160;
  localparam int          BUS_TIMEOUT = 4000;
  localparam logic [31:0] SENTINEL = 32'hBAD0_BAD0;
  localparam real         DRIVE_DELAY = 1.0;

  // CLOCKS
  real         period_ns;
  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  longint      cycle;
  longint      watchdog_cycles;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    cycle = 0;
    watchdog_cycles = 3000000;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles", cycle));
      end
    end
  end

  // DEVICE UNDER TEST
  logic [7:0]  smp0_i;
  logic [7:0]  smp0_q;
  logic        smp0_valid;
  logic [7:0]  smp1_i;
  logic [7:0]  smp1_q;
  logic        smp1_valid;
  logic [7:0]  cmd0_sym;
  logic        cmd0_valid;
  logic        cmd0_ready;
  logic [7:0]  cmd1_sym;
  logic        cmd1_valid;
  logic        cmd1_ready;
  logic [25:0] rng0_phase;
  logic        rng0_epoch;
  logic        rng0_valid;
  logic [25:0] rng1_phase;
  logic        rng1_epoch;
  logic        rng1_valid;
  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [7:0]  scan_out;

  tucana_desp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp0_i        (smp0_i),
    .smp0_q        (smp0_q),
    .smp0_valid    (smp0_valid),
    .smp1_i        (smp1_i),
    .smp1_q        (smp1_q),
    .smp1_valid    (smp1_valid),
    .cmd0_sym      (cmd0_sym),
    .cmd0_valid    (cmd0_valid),
    .cmd0_ready    (cmd0_ready),
    .cmd1_sym      (cmd1_sym),
    .cmd1_valid    (cmd1_valid),
    .cmd1_ready    (cmd1_ready),
    .rng0_phase    (rng0_phase),
    .rng0_epoch    (rng0_epoch),
    .rng0_valid    (rng0_valid),
    .rng1_phase    (rng1_phase),
    .rng1_epoch    (rng1_epoch),
    .rng1_valid    (rng1_valid),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // RESULT
  task automatic fail(input string reason);
    $display("BENCH FAIL %s (cycle %0d)", reason, cycle);
    $finish;
    wait (1'b0);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
    if (got !== expected) begin
      fail($sformatf("%s: expected %08h, got %08h", what, expected, got));
    end
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // DATA FILES
  logic [63:0] code_words [0:63];
  logic [31:0] long_states [0:255];
  logic [31:0] stream_words [0:1][0:8191];
  logic [31:0] track_words [0:1][0:4095];
  logic [31:0] search_words [0:1023];
  logic [31:0] sum_words [0:4095];
  logic [31:0] table_words [0:511];
  logic [31:0] file_words [0:8191];
  logic [63:0] file_words64 [0:63];
  logic [31:0] errors_plan [0:511];

  task automatic load_file(input string name, input int last_index);
    for (int n = 0; n < 8192; n++) begin
      file_words[n] = SENTINEL;
    end
    $readmemh(name, file_words);
    if (file_words[0] === SENTINEL || file_words[last_index] === SENTINEL) begin
      fail($sformatf("data file %s missing or short", name));
    end
  endtask

  task automatic load_common();
    for (int n = 0; n < 64; n++) begin
      file_words64[n] = {SENTINEL, SENTINEL};
    end
    $readmemh("tests/cases/codes.hex", file_words64);
    if (file_words64[63] === {SENTINEL, SENTINEL}) begin
      fail("data file tests/cases/codes.hex missing or short");
    end
    code_words = file_words64;
    load_file("tests/cases/long_states.hex", 255);
    for (int n = 0; n < 256; n++) begin
      long_states[n] = file_words[n];
    end
    load_file("tests/cases/errors_plan.hex", 15);
    for (int n = 0; n < 512; n++) begin
      errors_plan[n] = file_words[n];
    end
    if (errors_plan[errors_plan[14] + 4 * errors_plan[13] - 1] === SENTINEL) fail("data file tests/cases/errors_plan.hex short");
  endtask

  task automatic load_stream(input int c, input string name, input int samples);
    load_file(name, (samples - 1) / 2);
    for (int n = 0; n < 8192; n++) begin
      stream_words[c][n] = file_words[n];
    end
  endtask

  task automatic load_track(input int c, input string name);
    int last;
    load_file(name, 15);
    last = 15 + file_words[0] + 8 * file_words[1] + 4 * file_words[2] + file_words[3];
    if (file_words[last] === SENTINEL) begin
      fail($sformatf("data file %s short", name));
    end
    for (int n = 0; n < 4096; n++) begin
      track_words[c][n] = file_words[n];
    end
  endtask

  task automatic load_searches(input string name, input int count);
    load_file($sformatf("tests/cases/%s_search_%0d.hex", name, lanes), 32 * count - 1);
    for (int n = 0; n < 1024; n++) begin
      search_words[n] = file_words[n];
    end
    load_file($sformatf("tests/cases/%s_sums_%0d.hex", name, lanes), 0);
    for (int n = 0; n < 4096; n++) begin
      sum_words[n] = file_words[n];
    end
  endtask

  task automatic clear_track(input int c);
    for (int n = 0; n < 16; n++) track_words[c][n] = 32'h0;
  endtask

  function automatic logic [31:0] sw(input int s, input int n);
    return search_words[32 * s + n];
  endfunction

  // track file layout: header, period ends, checkpoints, history, symbols
  function automatic int track_count(input int c, input int n);
    return int'(track_words[c][n]);
  endfunction

  function automatic int period_end(input int c, input int n);
    return int'(track_words[c][16 + n]);
  endfunction

  function automatic logic [31:0] check_word(input int c, input int n, input int field);
    return track_words[c][16 + track_count(c, 0) + 8 * n + field];
  endfunction

  function automatic logic [31:0] history_word(input int c, input int n, input int field);
    return track_words[c][16 + track_count(c, 0) + 8 * track_count(c, 1) + 4 * n + field];
  endfunction

  function automatic logic [7:0] symbol_word(input int c, input int n);
    return track_words[c][16 + track_count(c, 0) + 8 * track_count(c, 1) + 4 * track_count(c, 2) + n][7:0];
  endfunction

  // AXI MASTER
  bit bus_busy;

  task automatic bus_acquire();
    @(posedge axi_clk);
    while (bus_busy) begin
      @(posedge axi_clk);
    end
    bus_busy = 1'b1;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response);
    int n;
    bus_acquire();
    s_axi_awaddr  <= address;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= strobes;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wvalid  <= 1'b1;
    s_axi_bready  <= 1'b1;
    n = 0;
    do begin
      @(posedge axi_clk);
      n++;
      if (n > BUS_TIMEOUT) fail($sformatf("write %04h not accepted", address));
    end while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_wvalid  <= 1'b0;
    do begin
      @(posedge axi_clk);
      n++;
      if (n > BUS_TIMEOUT) fail($sformatf("write %04h without response", address));
    end while (!s_axi_bvalid);
    response = s_axi_bresp;
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    bus_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int n;
    bus_acquire();
    s_axi_araddr  <= address;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready  <= 1'b1;
    n = 0;
    do begin
      @(posedge axi_clk);
      n++;
      if (n > BUS_TIMEOUT) fail($sformatf("read %04h not accepted", address));
    end while (!s_axi_arready);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    do begin
      @(posedge axi_clk);
      n++;
      if (n > BUS_TIMEOUT) fail($sformatf("read %04h without response", address));
    end while (!s_axi_rvalid);
    data = s_axi_rdata;
    response = s_axi_rresp;
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    bus_busy = 1'b0;
  endtask

  int bus_wait;

  task automatic bus_tick(input string what);
    @(posedge axi_clk);
    bus_wait++;
    if (bus_wait > BUS_TIMEOUT) fail({"bus wait for ", what, " timed out"});
  endtask

  task automatic wr(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response !== OKAY) fail($sformatf("write %04h answered %0b", address, response));
  endtask

  task automatic rd(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) fail($sformatf("read %04h answered %0b", address, response));
  endtask

  task automatic rd_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    rd(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s (%04h): expected %08h, got %08h", what, address, expected & mask, data & mask));
    end
  endtask

  task automatic wr_error(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobes);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    if (response !== SLVERR) fail($sformatf("write %04h strobes %h answered %0b, not SLVERR", address, strobes, response));
  endtask

  task automatic rd_error(input logic [15:0] address);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== SLVERR) fail($sformatf("read %04h answered %0b, not SLVERR", address, response));
  endtask

  task automatic poll(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] value,
                      input int limit, input string what);
    logic [31:0] data;
    longint start;
    start = cycle;
    forever begin
      rd(address, data);
      if ((data & mask) == value) break;
      if (cycle - start > limit) fail($sformatf("%s: %04h stays %08h", what, address, data));
      wait_cycles(32);
    end
  endtask

  // AXI PROTOCOL MONITOR
  logic       monitor_on;
  logic       hold_b;
  logic       hold_r;
  logic [1:0] held_bresp;
  logic [1:0] held_rresp;
  logic [31:0] held_rdata;

  always @(posedge axi_clk) begin
    if (monitor_on && axi_rst_n && rst_n) begin
      if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
      if (hold_b && (!s_axi_bvalid || s_axi_bresp !== held_bresp)) fail("bvalid or bresp changed before bready");
      if (hold_r && (!s_axi_rvalid || s_axi_rresp !== held_rresp || s_axi_rdata !== held_rdata)) begin
        fail("rvalid or read data changed before rready");
      end
      if (s_axi_bvalid === 1'bx || s_axi_rvalid === 1'bx || s_axi_awready === 1'bx || s_axi_arready === 1'bx) begin
        fail("unknown bus handshake");
      end
    end
    hold_b     <= monitor_on && axi_rst_n && s_axi_bvalid && !s_axi_bready;
    hold_r     <= monitor_on && axi_rst_n && s_axi_rvalid && !s_axi_rready;
    held_bresp <= s_axi_bresp;
    held_rresp <= s_axi_rresp;
    held_rdata <= s_axi_rdata;
  end

  // SAMPLE DRIVERS
  int   sample_count [0:1];
  int   stream_samples [0:1];
  int   stream_base [0:1];
  bit   stream_periodic [0:1];
  bit   pauses_on [0:1];
  int   pause_next [0:1];
  int   check_next [0:1];
  bit   trace_on;
  int   trace_base;
  logic [25:0] rng_trace [0:1023];
  longint last_strobe [0:1];

  function automatic logic [15:0] stream_sample(input int c, input int count);
    int index;
    index = count - stream_base[c];
    if (stream_periodic[c]) begin
      index = index % stream_samples[c];
      if (index < 0) index += stream_samples[c];
    end
    if (index < 0 || index >= stream_samples[c]) begin
      $display("BENCH FAIL chain %0d sample %0d outside its stream", c, count);
      $finish;
    end
    return index[0] ? stream_words[c][index >> 1][31:16] : stream_words[c][index >> 1][15:0];
  endfunction

  task automatic use_stream(input int c, input int samples, input int base, input bit periodic);
    stream_samples[c]  = samples;
    stream_base[c]     = base;
    stream_periodic[c] = periodic;
  endtask

  task automatic deliver(input int c, input int count, input int gap);
    logic [15:0] value;
    int index;
    for (int n = 0; n < count; n++) begin
      index = sample_count[c];
      value = stream_sample(c, index);
      if (c == 0) begin
        smp0_i <= #(DRIVE_DELAY) value[15:8];
        smp0_q <= #(DRIVE_DELAY) value[7:0];
        smp0_valid <= #(DRIVE_DELAY) 1'b1;
      end else begin
        smp1_i <= #(DRIVE_DELAY) value[15:8];
        smp1_q <= #(DRIVE_DELAY) value[7:0];
        smp1_valid <= #(DRIVE_DELAY) 1'b1;
      end
      @(posedge clk);
      if (c == 0) smp0_valid <= #(DRIVE_DELAY) 1'b0;
      else smp1_valid <= #(DRIVE_DELAY) 1'b0;
      last_strobe[c] = cycle;
      sample_count[c] = index + 1;
      if (pauses_on[c]) after_sample(c, index);
      if (gap > 1) begin
        repeat (gap - 2) @(posedge clk);
        if (trace_on && c == 0 && index - trace_base >= 0 && index - trace_base < 1024) begin
          rng_trace[index - trace_base] = rng0_phase;
        end
        @(posedge clk);
      end
    end
  endtask

  // pause after each modelled period end so that the loop update lands before the next sample
  task automatic after_sample(input int c, input int index);
    bit pause;
    pause = 1'b0;
    if (pause_next[c] < track_count(c, 0) && index == period_end(c, pause_next[c])) begin
      pause_next[c]++;
      pause = 1'b1;
    end
    if (check_next[c] < track_count(c, 1) && index == int'(check_word(c, check_next[c], 0))) begin
      checkpoint(c, check_next[c]);
      check_next[c]++;
      pause = 1'b1;
    end
    if (pause) wait_cycles(PAUSE_CYCLES);
  endtask

  task automatic checkpoint(input int c, input int n);
    logic [31:0] data;
    logic [25:0] ranging;
    logic [15:0] base;
    wait_cycles(24);
    ranging = c ? rng1_phase : rng0_phase;
    base = c ? 16'h000C : 16'h0000;
    expect_equal($sformatf("chain %0d sample %0d rng_phase", c, check_word(c, n, 0)), 32'(ranging), check_word(c, n, 1));
    rd_expect(TRK0_CODE_RATE + base, check_word(c, n, 2), 32'hFFFF_FFFF, $sformatf("chain %0d code rate", c));
    rd_expect(TRK0_CARR_RATE + base, check_word(c, n, 3), 32'hFFFF_FFFF, $sformatf("chain %0d carrier rate", c));
    rd(TRK_STATUS, data);
    expect_equal($sformatf("chain %0d TRK_STATUS tracking", c), 32'(data[c]), 32'(check_word(c, n, 4) & 1));
    expect_equal($sformatf("chain %0d TRK_STATUS lock", c), 32'(data[2 + c]), 32'((check_word(c, n, 4) >> 1) & 1));
    expect_equal($sformatf("chain %0d TRK_STATUS period index", c), 32'(c ? data[23:16] : data[15:8]),
                 32'((check_word(c, n, 4) >> 8) & 8'hFF));
    rd(TRK0_CODE_PHASE + base, data);
    if (data !== check_word(c, n, 5) && data !== check_word(c, n, 6)) begin
      fail($sformatf("chain %0d code phase %08h, model %08h before or %08h after the sample", c, data,
                     check_word(c, n, 5), check_word(c, n, 6)));
    end
  endtask

  task automatic start_track_checks(input int c);
    pauses_on[c] = 1'b1;
    pause_next[c] = 0;
    check_next[c] = 0;
  endtask

  // SYMBOL MONITOR
  logic [7:0] symbols_seen [0:1][0:63];
  int         symbol_count [0:1];
  logic       epoch_expected;

  always @(posedge clk) begin
    if (monitor_on && rst_n) begin
      if (cmd0_valid && cmd0_ready) begin
        if (symbol_count[0] < 64) symbols_seen[0][symbol_count[0]] = cmd0_sym;
        symbol_count[0]++;
      end
      if (cmd1_valid && cmd1_ready) begin
        if (symbol_count[1] < 64) symbols_seen[1][symbol_count[1]] = cmd1_sym;
        symbol_count[1]++;
      end
      if ((rng0_epoch || rng1_epoch) && !epoch_expected) fail("rng_epoch without a period index wrap");
    end
  end

  // EPOCH MONITOR
  // rng1_epoch comes with the ranging value of the last sample before the
  // period index steps to 0, and the next ranging value lies in period 0.
  // Without long-code lock the index wraps with no rng1_epoch.
  bit          epoch_watch;
  int          epoch_count;
  bit          epoch_last;
  bit          period_zero_due;
  logic [25:0] ranging_last;

  always @(posedge clk) begin
    if (epoch_watch) begin
      if (rng1_epoch) begin
        if (epoch_last) fail("rng1_epoch high for more than one cycle");
        if (rng1_phase[25:8] < 18'd1023) fail($sformatf("rng1_epoch with rng1_phase %07h in period 0", rng1_phase));
        epoch_count++;
        period_zero_due = 1'b1;
      end else if (rng1_phase !== ranging_last) begin
        if (period_zero_due && rng1_phase[25:8] >= 18'd1023) begin
          fail($sformatf("rng1_phase %07h after rng1_epoch not in period 0", rng1_phase));
        end
        if (!period_zero_due && rng1_valid && rng1_phase[25:8] < 18'd1023 && ranging_last[25:8] >= 18'd1023) begin
          fail($sformatf("rng1_phase stepped from %07h to %07h without rng1_epoch", ranging_last, rng1_phase));
        end
        period_zero_due = 1'b0;
      end
    end
    epoch_last = rng1_epoch;
    ranging_last = rng1_phase;
  end

  task automatic check_symbols(input int c);
    if (symbol_count[c] != track_count(c, 3)) begin
      fail($sformatf("chain %0d gave %0d symbols, model %0d", c, symbol_count[c], track_count(c, 3)));
    end
    for (int n = 0; n < symbol_count[c]; n++) begin
      expect_equal($sformatf("chain %0d symbol %0d", c, n), 32'(symbols_seen[c][n]), 32'(symbol_word(c, n)));
    end
  endtask

  // HISTORY
  task automatic check_history(input int skip0, input int skip1);
    logic [31:0] pointer;
    logic [31:0] record [0:3];
    int next [0:1];
    bit matched;
    next[0] = skip0;
    next[1] = skip1;
    rd(HIST_PTR, pointer);
    if (pointer[16]) fail("history ring wrapped");
    if (pointer[8:0] != 2 * (track_count(0, 2) - skip0 + track_count(1, 2) - skip1)) begin
      fail($sformatf("history holds %0d records, model %0d", pointer[8:0],
                     2 * (track_count(0, 2) - skip0 + track_count(1, 2) - skip1)));
    end
    for (int e = 0; e < pointer[8:0]; e += 2) begin
      rd(HISTORY + 16'(8 * e), record[1]);
      rd(HISTORY + 16'(8 * e + 4), record[0]);
      rd(HISTORY + 16'(8 * e + 8), record[3]);
      rd(HISTORY + 16'(8 * e + 12), record[2]);
      matched = 1'b0;
      for (int c = 0; c < 2 && !matched; c++) begin
        if (next[c] < track_count(c, 2) && record[0] == history_word(c, next[c], 0)
            && record[1] == history_word(c, next[c], 1) && record[2] == history_word(c, next[c], 2)
            && record[3] == history_word(c, next[c], 3)) begin
          next[c]++;
          matched = 1'b1;
        end
      end
      if (!matched) begin
        fail($sformatf("history records %0d and %0d {dk %08h dc %08h} {omega %08h delta %08h}; model chain 0 %08h %08h %08h %08h, chain 1 %08h %08h %08h %08h",
                       e, e + 1, record[0], record[1], record[2], record[3],
                       history_word(0, next[0], 0), history_word(0, next[0], 1), history_word(0, next[0], 2),
                       history_word(0, next[0], 3), history_word(1, next[1], 0), history_word(1, next[1], 1),
                       history_word(1, next[1], 2), history_word(1, next[1], 3)));
      end
    end
  endtask

  // SETUP
  logic [31:0] id_value;
  int          lanes;
  int          passes;

  task automatic reset_all();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    monitor_on = 1'b0;
    epoch_expected = 1'b0;
    bus_busy = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    smp0_valid = 1'b0;
    smp1_valid = 1'b0;
    smp0_i = '0;
    smp0_q = '0;
    smp1_i = '0;
    smp1_q = '0;
    cmd0_ready = 1'b1;
    cmd1_ready = 1'b1;
    trace_on = 1'b0;
    for (int c = 0; c < 2; c++) begin
      sample_count[c] = 0;
      symbol_count[c] = 0;
      pauses_on[c] = 1'b0;
      stream_samples[c] = 1;
    end
    wait_cycles(8);
    @(posedge axi_clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    axi_rst_n <= #(DRIVE_DELAY) 1'b1;
    wait_cycles(8);
    monitor_on = 1'b1;
    rd_expect(ID, 32'h5444_0200, 32'hFFFF_FF00, "ID");
    rd(ID, id_value);
    lanes = int'(id_value[7:0]);
    if (lanes != 16 && lanes != 24 && lanes != 32) fail($sformatf("%0d lanes, data files exist for 16, 24 and 32", lanes));
    passes = (PERIOD + lanes - 1) / lanes;
  endtask

  task automatic core_reset_pulse();
    @(posedge axi_clk);
    rst_n <= #(DRIVE_DELAY) 1'b0;
    wait_cycles(8);
    @(posedge axi_clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    for (int c = 0; c < 2; c++) begin
      sample_count[c] = 0;
      pauses_on[c] = 1'b0;
    end
    wait_cycles(4);
  endtask

  task automatic write_codes();
    for (int w = 0; w < 64; w++) begin
      wr(SHORT_CODES + 16'(8 * w), code_words[w][31:0]);
      wr(SHORT_CODES + 16'(8 * w + 4), code_words[w][63:32]);
    end
    for (int k = 0; k < 256; k++) begin
      wr(LONG_CODES + 16'(4 * k), long_states[k]);
    end
  endtask

  task automatic write_gains(input int c);
    for (int n = 0; n < 7; n++) begin
      wr(REGFILE + 16'(4 * (16 * c + n)), track_words[c][8 + n]);
    end
  endtask

  task automatic write_symbol_lengths();
    wr(SYM_CFG, {16'h0, track_words[1][15][7:0], track_words[0][15][7:0]});
  endtask

  // ACQUISITION
  task automatic start_search(input int s);
    wr(ACQ_CFG, sw(s, 0));
    wr(ACQ_WINDOW, sw(s, 1));
    wr(ACQ_DOPP_START, sw(s, 2));
    wr(ACQ_DOPP_STEP, sw(s, 3));
    wr(ACQ_CODE_START, sw(s, 4));
    wr(ACQ_CODE_STEP, sw(s, 5));
    wr(ACQ_THRESHOLD, sw(s, 6));
    wr(ACQ_CMD, 32'h1);
    wait_cycles(16);
  endtask

  function automatic int window_passes(input int s);
    int first;
    int count;
    first = int'(sw(s, 1) & 32'h7F);
    count = int'((sw(s, 1) >> 8) & 32'h7F);
    if (count == 0 || first + count > passes) count = passes - first;
    return count;
  endfunction

  // follow ACQ_PROGRESS until the dwell's passes are over and the next capture has been requested
  task automatic wait_dwell(input int s, input int b, input int d);
    logic [31:0] progress;
    logic [31:0] status;
    int first;
    int last;
    int pass;
    int next_bin;
    int next_dwell;
    longint start;
    first = int'(sw(s, 1) & 32'h7F);
    last = first + window_passes(s) - 1;
    next_bin = (d == int'((sw(s, 0) >> 4) & 3)) ? b + 1 : b;
    next_dwell = (d == int'((sw(s, 0) >> 4) & 3)) ? 0 : d + 1;
    rd(ACQ_PROGRESS, progress);
    expect_equal($sformatf("search %0d ACQ_PROGRESS bin and dwell in bin %0d dwell %0d", s, b, d),
                 progress & 32'hFFFF_FF80, {14'h0, 2'(d), 2'b0, 6'(b), 8'h0});
    if (progress[6:0] < first || progress[6:0] > last) begin
      fail($sformatf("search %0d ACQ_PROGRESS pass %0d outside the window %0d to %0d", s, progress[6:0], first, last));
    end
    pass = int'(progress[6:0]);
    start = cycle;
    forever begin
      wait_cycles(64);
      rd(STATUS, status);
      rd(ACQ_PROGRESS, progress);
      if (!status[0]) break;
      if (progress[17:8] != {2'(d), 2'b0, 6'(b)}) begin
        expect_equal($sformatf("search %0d ACQ_PROGRESS after bin %0d dwell %0d", s, b, d), progress,
                     {14'h0, 2'(next_dwell), 2'b0, 6'(next_bin), 1'b0, 7'(first)});
        break;
      end
      if (progress[6:0] < pass || progress[6:0] > last) begin
        fail($sformatf("search %0d ACQ_PROGRESS pass %0d after pass %0d, window %0d to %0d", s, progress[6:0],
                       pass, first, last));
      end
      pass = int'(progress[6:0]);
      if (cycle - start > 2100 * (window_passes(s) + 2)) begin
        fail($sformatf("search %0d ACQ_PROGRESS stays at bin %0d dwell %0d", s, b, d));
      end
    end
    wait_cycles(40);
  endtask

  task automatic wait_search_end();
    poll(STATUS, 32'h0000_0401, 32'h0, 2100 * (passes + 4), "search end");
  endtask

  task automatic check_search(input int s, input bit check_sums, input bit check_handover = 1'b1);
    logic [31:0] data;
    int chain;
    rd(STATUS, data);
    if (!data[1] || data[0]) fail($sformatf("search %0d: STATUS %08h not done", s, data));
    expect_equal($sformatf("search %0d detection", s), 32'(data[2]), sw(s, 10));
    expect_equal($sformatf("search %0d peak valid", s), 32'(data[3]), sw(s, 7) >> 31);
    rd_expect(ACQ_PEAK, sw(s, 7), 32'hFFFF_FFFF, $sformatf("search %0d ACQ_PEAK", s));
    rd_expect(ACQ_PEAK_BIN, sw(s, 8), 32'h3F, $sformatf("search %0d ACQ_PEAK_BIN", s));
    rd_expect(ACQ_PEAK_STAMP, sw(s, 9), 32'hFFFF_FFFF, $sformatf("search %0d ACQ_PEAK_STAMP", s));
    if (check_handover && sw(s, 10) != 0 && sw(s, 0)[16]) begin
      chain = int'(sw(s, 0) & 1);
      rd_expect(HO_CODE_PHASE, sw(s, 11), 32'hFFFF_FFFF, $sformatf("search %0d HO_CODE_PHASE", s));
      rd_expect(HO_STROBES, 32'h0, 32'h7, $sformatf("search %0d HO_STROBES", s));
      rd_expect(TRK0_CODE_RATE + 16'(12 * chain), sw(s, 12), 32'hFFFF_FFFF, $sformatf("search %0d code rate", s));
      rd_expect(TRK0_CARR_RATE + 16'(12 * chain), sw(s, 13), 32'hFFFF_FFFF, $sformatf("search %0d carrier rate", s));
      rd_expect(TRK_STATUS, 32'(1 << chain), 32'(1 << chain), $sformatf("search %0d tracking", s));
    end
    if (check_sums) begin
      for (int n = 0; n < int'(sw(s, 14)); n++) begin
        data = sum_words[int'(sw(s, 15)) + n];
        rd_expect(SUMS + 16'(4 * data[31:16]), {16'h0, data[15:0]}, 32'hFFFF,
                  $sformatf("search %0d sum of phase %0d", s, data[31:16]));
      end
    end
  endtask

  // capture every dwell of every row from the chain's stream, pausing between dwells
  task automatic capture_rows(input int s, input int c, input int gap, input bit restart_rows, input bit last_paused);
    int rows;
    int dwells;
    rows = int'(sw(s, 16));
    dwells = int'(((sw(s, 0) >> 4) & 3) + 1);
    for (int b = 0; b < rows; b++) begin
      if (restart_rows) stream_base[c] = sample_count[c];
      for (int d = 0; d < dwells; d++) begin
        deliver(c, PERIOD, gap);
        if (b < rows - 1 || d < dwells - 1) wait_dwell(s, b, d);
      end
    end
    if (last_paused) wait_search_end();
  endtask

  function automatic logic [3:0] requantise(input logic [7:0] x);
    int v;
    v = ($signed(x) + 8) >>> 4;
    if (v > 7) v = 7;
    return 4'(v);
  endfunction

  task automatic check_snapshot(input int c, input int first_count);
    logic [31:0] data;
    logic [31:0] expected;
    logic [15:0] value;
    for (int w = 0; w < 512; w++) begin
      expected = 32'h0;
      for (int b = 0; b < 4; b++) begin
        if (4 * w + b < PERIOD) begin
          value = stream_sample(c, first_count + 4 * w + b);
          expected[8 * b +: 8] = {requantise(value[15:8]), requantise(value[7:0])};
        end
      end
      rd_expect(SNAPSHOT + 16'(4 * w), expected, 32'hFFFF_FFFF, $sformatf("snapshot word %0d", w));
    end
  endtask

  // ERROR FLAGS
  // errors_plan holds the model's ID values, the period ends of chains handed
  // over at the largest code rate, the outcomes of an access of ERRORS against
  // an event and the value of ERRORS after each step of the axi and resets runs.
  localparam int DROP       = 1;
  localparam int WRITE      = 2;
  localparam int BUS_RESET  = 3;
  localparam int CORE_RESET = 4;

  int errors_next;
  int errors_end;

  task automatic check_id();
    expect_equal("ID against the model", id_value, errors_plan[(lanes - 16) / 8]);
  endtask

  task automatic start_errors_plan(input int list);
    errors_next = int'(errors_plan[12 + 2 * list]);
    errors_end = errors_next + 4 * int'(errors_plan[11 + 2 * list]);
  endtask

  // the model's ERRORS after the plan's next step, which must be the bench's own
  task automatic errors_step(input int operation, input logic [31:0] value, output logic [31:0] expected);
    if (errors_next >= errors_end) fail("the ERRORS plan has no step left");
    if (errors_plan[errors_next] != operation || errors_plan[errors_next + 1] != value) begin
      fail($sformatf("ERRORS plan step %0d is operation %0d with %02h, the bench takes %0d with %02h",
                     errors_next, errors_plan[errors_next], errors_plan[errors_next + 1], operation, value));
    end
    expected = errors_plan[errors_next + 2];
    errors_next += 4;
  endtask

  task automatic expect_errors(input int operation, input logic [31:0] value, input string what);
    logic [31:0] expected;
    errors_step(operation, value, expected);
    rd_expect(ERRORS, expected, 32'hFFFF_FFFF, what);
  endtask

  task automatic write_errors(input logic [31:0] value);
    wr(ERRORS, value);
    expect_errors(WRITE, value, $sformatf("ERRORS after a write of %02h", value));
  endtask

  function automatic int next_period_end(input int c);
    int first;
    int period;
    first = int'(errors_plan[3]);
    period = int'(errors_plan[4]);
    if (sample_count[c] > int'(errors_plan[15])) begin
      $display("BENCH FAIL chain %0d sample %0d beyond the period ends of the model", c, sample_count[c]);
      $finish;
    end
    if (sample_count[c] <= first) return first;
    return first + period * ((sample_count[c] - first + period - 1) / period);
  endfunction

  task automatic deliver_to_end(input int c);
    deliver(c, next_period_end(c) - sample_count[c], 1);
  endtask

  // the period ends of the chains in the mask on one edge, with the engine halted
  task automatic drop_dumps(input int mask, input string what);
    for (int c = 0; c < 2; c++) begin
      if (mask[c]) deliver_to_end(c);
    end
    fork
      if (mask[0]) deliver(0, 1, 1);
      if (mask[1]) deliver(1, 1, 1);
    join
    wait_cycles(32);
    expect_errors(DROP, mask, what);
  endtask

  // Both chains are handed over at the largest code rate from sample 2,046 on,
  // so that a period takes 1,023 samples, then the engine halts. The first
  // dump of each is discarded, and every later one is dropped.
  task automatic hand_over_fast();
    load_stream(0, "tests/cases/lanes_stream.hex", PERIOD);
    load_stream(1, "tests/cases/lanes_stream.hex", PERIOD);
    use_stream(0, PERIOD, 0, 1'b1);
    use_stream(1, PERIOD, 0, 1'b1);
    load_searches("errors", 2);
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h3);
    for (int c = 0; c < 2; c++) begin
      if (sample_count[c] != 0) fail($sformatf("chain %0d has %0d samples before its handover", c, sample_count[c]));
      start_search(c);
      deliver(c, PERIOD, 1);
      wait_search_end();
      check_search(c, 1'b0);
    end
    wr(LE_CTRL, 32'h0);
    poll(STATUS, 32'h100, 32'h0, 2000, "engine halt");
    for (int c = 0; c < 2; c++) begin
      deliver(c, next_period_end(c) + 1 - sample_count[c], 1);
    end
    wait_cycles(32);
  endtask

  // ACCESS AGAINST AN EVENT
  // Each trial presents one access of ERRORS SLOT_LEAD cycles after a bus edge,
  // so that it is accepted at the same edge in every trial, and places the
  // period-end sample of chain 0 offset cycles from that edge. Reads find the
  // first offset whose event a read no longer sees: there the event falls in
  // the cycle in which the access is served. A write in that slot must keep the
  // flag, one in the slot before must clear it.
  localparam int SLOT_LEAD   = 16;
  localparam int SWEEP_FIRST = -18;
  localparam int SWEEP_LAST  = 8;

  longint slot_accept;          // accepting edge less the bus edge before the slot
  longint slot_cycle;           // CYCLE read in the slot less that bus edge
  int     ranging_lag;          // edges from the one that takes the period-end sample to its rng0_phase

  task automatic slot_access(input longint anchor, input logic [15:0] address, input bit write,
                             input logic [31:0] value, output logic [31:0] data);
    longint accepted;
    repeat (SLOT_LEAD / 2) @(posedge axi_clk);
    if (write) begin
      s_axi_awaddr <= #(DRIVE_DELAY) address;
      s_axi_wdata <= #(DRIVE_DELAY) value;
      s_axi_wstrb <= #(DRIVE_DELAY) 4'hF;
      s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
      s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
      s_axi_bready <= #(DRIVE_DELAY) 1'b1;
      bus_wait = 0;
      do bus_tick("awready in the slot"); while (!(s_axi_awready && s_axi_wready));
      s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
      s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
      @(negedge clk);
      accepted = cycle;
      bus_wait = 0;
      while (!s_axi_bvalid) bus_tick("bvalid in the slot");
      if (s_axi_bresp !== OKAY) fail($sformatf("write of %04h in the slot answered %0b", address, s_axi_bresp));
      s_axi_bready <= #(DRIVE_DELAY) 1'b0;
      data = value;
    end else begin
      s_axi_araddr <= #(DRIVE_DELAY) address;
      s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
      s_axi_rready <= #(DRIVE_DELAY) 1'b1;
      bus_wait = 0;
      do bus_tick("arready in the slot"); while (!s_axi_arready);
      s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
      @(negedge clk);
      accepted = cycle;
      bus_wait = 0;
      while (!s_axi_rvalid) bus_tick("rvalid in the slot");
      if (s_axi_rresp !== OKAY) fail($sformatf("read of %04h in the slot answered %0b", address, s_axi_rresp));
      data = s_axi_rdata;
      s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    end
    @(posedge axi_clk);
    if (slot_accept < 0) slot_accept = accepted - anchor;
    if (accepted - anchor != slot_accept) begin
      fail($sformatf("access in the slot accepted %0d cycles after its bus edge, %0d at the first",
                     accepted - anchor, slot_accept));
    end
  endtask

  // Chain 0's period-end sample on edge due, and the edges until rng0_phase
  // shows it. At the largest code rate, the sample in the last chip of a
  // period ends it.
  task automatic place_period_end(input longint due, output int lag);
    logic [25:0] previous;
    deliver_on_edge(0, due, "period-end sample");
    previous = rng0_phase;
    do begin
      @(negedge clk);
      if (cycle > due + 64) fail("rng0_phase does not show the period-end sample");
    end while (rng0_phase === previous);
    lag = int'(cycle - due);
    if (rng0_phase[25:8] % 1023 != 1022) begin
      fail($sformatf("rng0_phase %07h of the period-end sample is not in the last chip of a period", rng0_phase));
    end
  endtask

  task automatic calibrate_slot(output logic [31:0] data);
    longint anchor;
    bus_acquire();
    @(negedge clk);
    anchor = cycle;
    slot_access(anchor, CYCLE, 1'b0, 32'h0, data);
    bus_busy = 1'b0;
    if (slot_cycle < 0) slot_cycle = longint'(data) - anchor;
    if (longint'(data) - anchor != slot_cycle) begin
      fail($sformatf("CYCLE read in the slot %0d cycles after its bus edge, %0d before", longint'(data) - anchor,
                     slot_cycle));
    end
  endtask

  // one access in the slot against chain 0's next period end; the data read, or ERRORS after the write
  task automatic access_trial(input int offset, input bit write, input logic [31:0] value, output logic [31:0] seen);
    longint anchor;
    int lag;
    deliver_to_end(0);
    wait_cycles(8);
    bus_acquire();
    @(negedge clk);
    anchor = cycle;
    fork
      slot_access(anchor, ERRORS, write, value, seen);
      place_period_end(anchor + slot_accept + offset, lag);
    join
    bus_busy = 1'b0;
    if (ranging_lag < 0) ranging_lag = lag;
    if (lag != ranging_lag) fail($sformatf("period-end sample shown on rng0_phase after %0d cycles, %0d before", lag, ranging_lag));
    wait_cycles(40);
    if (write) rd(ERRORS, seen);
    wr(ERRORS, 32'h7F);
    rd_expect(ERRORS, 32'h0, 32'h7F, "ERRORS cleared between trials");
  endtask

  function automatic logic [31:0] access_outcome(input int k, input int column);
    return errors_plan[16 + 8 * (k + int'(errors_plan[5])) + column];
  endfunction

  // flag is the bit that the reads look for. The plan's header holds the
  // values written from word values on, and its table the model's read data
  // in column and ERRORS after each write in the columns after it.
  task automatic sweep_access(input logic [31:0] flag, input int values, input int writes, input int column,
                              input string what);
    logic [31:0] data;
    int low;
    int high;
    int middle;
    int window;
    slot_accept = -1;
    slot_cycle = -1;
    ranging_lag = -1;
    calibrate_slot(data);
    low = SWEEP_FIRST;
    high = SWEEP_LAST;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      access_trial(middle, 1'b0, 32'h0, data);
      if (data & flag) low = middle;
      else high = middle;
    end
    window = int'(errors_plan[5]);
    for (int k = -window; k <= window; k++) begin
      access_trial(high + k, 1'b0, 32'h0, data);
      expect_equal($sformatf("%s: read of ERRORS in the slot, the event %0d cycles after its cycle", what, k), data,
                   access_outcome(k, column));
      for (int w = 0; w < writes; w++) begin
        access_trial(high + k, 1'b1, errors_plan[values + w], data);
        expect_equal($sformatf("%s: ERRORS after a write of %02h in the slot, the event %0d cycles after its cycle",
                               what, errors_plan[values + w], k), data, access_outcome(k, column + 1 + w));
      end
    end
    calibrate_slot(data);
    $display("axi: %s meets the access in the slot when the period-end sample is taken %0d edges from the accepting edge and shown on rng0_phase %0d edges later",
             what, high, ranging_lag);
  endtask

  // TESTS
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "normal";
    reset_all();
    load_common();
    check_id();
    case (test_name)
      "normal": test_normal(1, 4, 0);
      "workload": test_workload();
      "lanes": test_lanes();
      "dwells": test_dwells();
      "doppler": test_doppler();
      "overlap": test_overlap();
      "sweep": test_sweep();
      "fifo": test_fifo();
      "saturation": test_saturation();
      "resets": test_resets();
      "epoch": test_epoch();
      "axi": test_axi();
      default: fail({"unknown test ", test_name});
    endcase
    $display("BENCH PASS");
    $finish;
  end

  // NORMAL OPERATION
  task automatic test_normal(input int capture_gap, input int track_gap, input bit workload);
    logic [31:0] final_stamp;
    logic [31:0] load_stamp;
    logic [31:0] data;
    bit background_done;
    write_codes();
    load_stream(0, "tests/cases/normal_stream0.hex", 8 * PERIOD);
    load_stream(1, "tests/cases/normal_stream1.hex", 6 * PERIOD);
    load_track(0, "tests/cases/normal_track0.hex");
    load_track(1, "tests/cases/normal_track1.hex");
    load_searches("normal", 2);
    use_stream(0, 8 * PERIOD, 0, 1'b0);
    use_stream(1, 6 * PERIOD, 0, 1'b0);
    write_gains(0);
    write_gains(1);
    write_symbol_lengths();
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h3 | (1 << 4) | (2 << 6));

    start_search(0);
    capture_rows(0, 0, capture_gap, 1'b0, 1'b1);
    check_search(0, 1'b1);
    rd(ACQ_FINAL_STAMP, final_stamp);
    rd(HO_LOAD_STAMP, load_stamp);
    $display("FIGURE handover_cycles %0d", load_stamp - final_stamp);
    if (load_stamp - final_stamp > 16) fail($sformatf("handover took %0d cycles", load_stamp - final_stamp));

    start_track_checks(0);
    background_done = 1'b0;
    fork
      deliver(0, track_count(0, 4) - sample_count[0], track_gap);
      begin
        start_search(1);
        capture_rows(1, 1, capture_gap, 1'b0, 1'b1);
        check_search(1, 1'b1);
        start_track_checks(1);
        if (workload) begin
          fork
            deliver(1, track_count(1, 4) - sample_count[1], track_gap);
            workload_search();
          join
        end else begin
          deliver(1, track_count(1, 4) - sample_count[1], track_gap);
        end
      end
    join
    wait_cycles(200);
    check_history(0, 0);
    check_symbols(0);
    check_symbols(1);
    rd_expect(ERRORS, 32'h0, 32'h1F, "ERRORS");
  endtask

  task automatic workload_search();
    logic [31:0] data;
    logic [31:0] status;
    wr(ACQ_CFG, 32'h0000_0002);
    wr(ACQ_WINDOW, 32'h0);
    wr(ACQ_THRESHOLD, 32'hFFFF);
    wr(ACQ_CMD, 32'h1);
    forever begin
      rd(STATUS, status);
      rd(CMD_LEVEL, data);
      rd(HIST_PTR, data);
      rd(SHORT_CODES + 16'(8 * 48), data);
      expect_equal("code word during workload", data, code_words[48][31:0]);
      if (!status[0]) break;
      wait_cycles(200);
    end
    rd(ACQ_PASS_CYCLES, data);
    $display("FIGURE pass_cycles %0d", data);
    if (data > 2060 || data < 2046) fail($sformatf("ACQ_PASS_CYCLES %0d", data));
  endtask

  task automatic issue_measure();
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] data;
    load_file("tests/cases/workload_issue.hex", 4);
    wr(REGFILE + 16'(4 * 20), file_words[1]);
    wr(REGFILE + 16'(4 * 21), file_words[2]);
    wr(LE_ISSUE, {file_words[3][11:0], 5'd21, 5'd20, 5'd20, file_words[0][4:0]});
    poll(STATUS, 32'h300, 32'h0, 10000, "issue end");
    rd(LE_ISSUE_FIRST, first);
    rd(LE_ISSUE_LAST, last);
    rd_expect(REGFILE + 16'(4 * 20), file_words[4], 32'hFFFF_FFFF, "ADDS result after the repeats");
    $display("FIGURE update_interval_cycles %0.3f", real'(last - first) / real'(file_words[3] - 1));
    if (last - first != file_words[3] - 1) begin
      fail($sformatf("%0d dependent updates took %0d cycles", file_words[3], last - first + 1));
    end
  endtask

  task automatic test_workload();
    watchdog_cycles = 900000;
    issue_measure();
    // The workload keeps its slower sample rates, since its activity gives the power figure
    test_normal(4, 16, 1);
  endtask

  // LAST-PASS LANES
  task automatic test_lanes();
    int offsets [0:4];
    logic [31:0] data;
    int index_last;
    bit wrapped;
    offsets = '{0, 2, 17, 2045, 2};
    write_codes();
    load_stream(0, "tests/cases/lanes_stream.hex", PERIOD);
    load_searches("lanes", 6);
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h1);
    for (int s = 0; s < 5; s++) begin
      use_stream(0, PERIOD, sample_count[0] - offsets[s], 1'b1);
      start_search(s);
      capture_rows(s, 0, 1, 1'b0, 1'b1);
      check_search(s, 1'b1);
      if (s >= 3) begin
        for (int n = 0; n < int'(sw(2, 14)); n++) begin
          data = sum_words[int'(sw(2, 15)) + n];
          rd_expect(SUMS + 16'(4 * data[31:16]), {16'h0, data[15:0]}, 32'hFFFF,
                    $sformatf("sum of phase %0d kept from the earlier search", data[31:16]));
        end
      end
    end
    rd_expect(STATUS, 32'h0, 32'h30, "no handover from the last pass");
    rd_expect(ERRORS, 32'h0, 32'h1F, "ERRORS");

    // Chain 1 runs at the largest code rate on a strobe held high, with fixed
    // loops and a slip at every verdict, so its period index wraps to 0 during
    // the noise row without long-code lock, and rng1_epoch stays low.
    load_stream(1, "tests/cases/lanes_noise.hex", PERIOD);
    use_stream(1, PERIOD, 0, 1'b1);
    wr(LE_CTRL, 32'h0);
    poll(STATUS, 32'h100, 32'h0, 2000, "engine halt");
    for (int n = 16; n < 22; n++) wr(REGFILE + 16'(4 * n), 32'h0);
    wr(REGFILE + 16'(4 * 22), 32'h7FFF_FFFF);
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h3);
    wr(ACQ_CFG, 32'h0001_0001);
    wr(ACQ_WINDOW, 32'h0000_0100);
    wr(ACQ_DOPP_START, 32'h0);
    wr(ACQ_DOPP_STEP, 32'h0);
    wr(ACQ_CODE_START, 32'h7FFF_FFFF);
    wr(ACQ_CODE_STEP, 32'h0);
    wr(ACQ_THRESHOLD, 32'h0);
    wr(ACQ_CMD, 32'h1);
    deliver(1, PERIOD, 1);
    wait_search_end();
    rd_expect(STATUS, 32'h26, 32'h26, "chain 1 handed over at the largest code rate");
    rd_expect(TRK0_CODE_RATE + 16'd12, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "chain 1 code rate");

    load_stream(0, "tests/cases/lanes_noise.hex", PERIOD);
    use_stream(0, PERIOD, sample_count[0], 1'b1);
    epoch_count = 0;
    epoch_expected = 1'b1;
    epoch_watch = 1'b1;
    fork
      begin
        start_search(5);
        capture_rows(5, 0, 1, 1'b0, 1'b1);
      end
      begin
        smp1_valid <= #(DRIVE_DELAY) 1'b1;
        wait_cycles(180 * 1023);
        smp1_valid <= #(DRIVE_DELAY) 1'b0;
        epoch_watch = 1'b0;
      end
      begin
        index_last = 0;
        wrapped = 1'b0;
        while (epoch_watch && !wrapped) begin
          wait_cycles(4096);
          rd(TRK_STATUS, data);
          if (data[3] || rng1_valid) fail("chain 1 has long-code lock on noise");
          wrapped = data[23:16] < index_last;
          index_last = int'(data[23:16]);
        end
      end
    join
    epoch_expected = 1'b0;
    if (!wrapped) fail("chain 1 period index did not wrap");
    expect_equal("rng1_epoch pulses over a wrap of the period index without lock", epoch_count, 0);
    wr(TRK_CTRL, 32'h1);
    wait_cycles(4);
    if (rng1_phase !== 26'h0 || rng1_epoch !== 1'b0) fail("chain 1 ranging outputs not cleared with its enable");
    rd_expect(TRK_STATUS, 32'h0, 32'hFF_000A, "chain 1 status cleared with its enable");
    check_search(5, 1'b1);
    rd_expect(STATUS, 32'h0, 32'h34, "noise row neither detects nor hands over");
  endtask

  // ALIGNED DWELLS
  task automatic test_dwells();
    write_codes();
    load_stream(0, "tests/cases/dwells_stream.hex", 4 * PERIOD);
    load_searches("dwells", 3);
    use_stream(0, 4 * PERIOD, 0, 1'b0);
    start_search(0);
    capture_rows(0, 0, 1, 1'b0, 1'b1);
    check_search(0, 1'b1);
    use_stream(0, 4 * PERIOD, PERIOD, 1'b0);
    start_search(1);
    capture_rows(1, 0, 1, 1'b0, 1'b1);
    check_search(1, 1'b1);
    check_snapshot(0, 4 * PERIOD);
    drifting_dwells(2);
  endtask

  // samples keep coming while the dwells replay, so the code drifts between the dwells' starts
  task automatic drifting_dwells(input int s);
    int gap;
    int samples;
    int spacing;
    int dwells;
    gap = int'(sw(s, 18));
    samples = int'(sw(s, 19));
    spacing = int'(sw(s, 20));
    dwells = int'(((sw(s, 0) >> 4) & 3) + 1);
    load_stream(1, "tests/cases/dwells_drift_stream.hex", samples);
    use_stream(1, samples, 0, 1'b0);
    start_search(s);
    fork
      deliver(1, samples, gap);
      for (int d = 0; d < dwells - 1; d++) begin
        while (sample_count[1] < d * spacing + PERIOD) @(posedge clk);
        wait_dwell(s, 0, d);
      end
    join
    wait_search_end();
    check_search(s, 1'b1);
  endtask

  // LARGEST DOPPLER BIN
  task automatic test_doppler();
    watchdog_cycles = 1500000;
    write_codes();
    load_stream(1, "tests/cases/doppler_stream.hex", 6 * PERIOD);
    clear_track(0);
    load_track(1, "tests/cases/doppler_track1.hex");
    load_searches("doppler", 2);
    use_stream(1, 6 * PERIOD, 0, 1'b0);
    write_gains(1);
    wr(SYM_CFG, {16'h0, track_words[1][15][7:0], 8'h0});
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h2 | (2 << 6));
    start_search(0);
    for (int b = 0; b < int'(sw(0, 16)); b++) begin
      stream_base[1] = sample_count[1];
      deliver(1, PERIOD, 1);
      if (b < int'(sw(0, 16)) - 1) wait_dwell(0, b, 0);
    end
    wait_search_end();
    check_search(0, 1'b1);
    start_track_checks(1);
    deliver(1, track_count(1, 4) - sample_count[1], 1);
    wait_cycles(200);
    check_history(0, 0);
    check_symbols(1);
    neighbour_bins(1);
  endtask

  // a bin 1.5 cycles a period below the signal passes the threshold before the signal's own bin is searched
  task automatic neighbour_bins(input int s);
    logic [31:0] status;
    int rows;
    rows = int'(sw(s, 16));
    load_stream(0, "tests/cases/doppler_neighbour_stream.hex", rows * PERIOD);
    use_stream(0, rows * PERIOD, 0, 1'b0);
    wr(TRK_CTRL, 32'h3 | (1 << 4) | (2 << 6));
    start_search(s);
    for (int b = 0; b < rows; b++) begin
      deliver(0, PERIOD, 1);
      if (b < rows - 1) begin
        wait_dwell(s, b, 0);
        rd(STATUS, status);
        if (!status[0]) fail($sformatf("search %0d ended after bin %0d of %0d", s, b, rows));
      end
    end
    wait_search_end();
    check_search(s, 1'b1);
  endtask

  // HANDOVERS BACK TO BACK AND DURING THE OTHER CHAIN'S UPDATE
  task automatic test_overlap();
    logic [31:0] data;
    logic [31:0] value;
    longint offset_low;
    longint offset_high;
    longint cycle_offset;
    longint capture_end;
    longint target;
    longint load_delay;
    int attempts;
    int first_attempt_end;
    write_codes();
    load_stream(0, "tests/cases/overlap_stream0.hex", PERIOD);
    load_stream(1, "tests/cases/overlap_stream1.hex", PERIOD);
    load_track(0, "tests/cases/overlap_track0.hex");
    load_track(1, "tests/cases/overlap_track1.hex");
    load_searches("overlap", 3);
    use_stream(0, PERIOD, 0, 1'b1);
    use_stream(1, PERIOD, 0, 1'b1);
    write_gains(0);
    write_gains(1);
    write_symbol_lengths();
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h3 | (1 << 4) | (2 << 6));

    start_search(0);
    capture_rows(0, 0, 1, 1'b0, 1'b1);
    check_search(0, 1'b0);
    start_track_checks(0);
    start_track_checks(1);
    first_attempt_end = period_end(0, 5);
    fork
      deliver(0, first_attempt_end - sample_count[0], 4);
      begin
        start_search(1);
        capture_rows(1, 1, 1, 1'b0, 1'b1);
        check_search(1, 1'b0);
        deliver(1, track_count(1, 4) - sample_count[1], 4);
      end
    join
    wr(TRK_CTRL, 32'h1 | (1 << 4) | (2 << 6));

    // cycle counter of the core against the bench's own
    axi_read_timed(CYCLE, value, offset_low, offset_high);
    cycle_offset = (offset_low + offset_high) / 2;
    attempts = track_count(0, 0) - 5;
    load_delay = 0;
    for (int a = 0; a < attempts; a++) begin
      wr(TRK_CTRL, 32'h3 | (1 << 4) | (2 << 6));
      start_search(2);
      deliver(1, PERIOD, 1);
      capture_end = last_strobe[1];
      target = (a == 0) ? capture_end + 200 : capture_end + load_delay - 40 + 3 * (a - 1);
      while (cycle < target) @(posedge clk);
      deliver(0, 1, 1);
      wait_search_end();
      poll(STATUS, 32'h0000_0420, 32'h20, 2000, "chain 1 handover");
      rd_expect(HO_CODE_PHASE, sw(2, 11), 32'hFFFF_FFFF, $sformatf("attempt %0d HO_CODE_PHASE", a));
      rd_expect(HO_STROBES, 32'h0, 32'h7, $sformatf("attempt %0d HO_STROBES", a));
      rd_expect(TRK0_CODE_RATE + 16'd12, sw(2, 12), 32'hFFFF_FFFF, $sformatf("attempt %0d code rate", a));
      rd_expect(TRK0_CARR_RATE + 16'd12, sw(2, 13), 32'hFFFF_FFFF, $sformatf("attempt %0d carrier rate", a));
      rd(HO_LOAD_STAMP, data);
      if (a == 0) begin
        load_delay = longint'(data) - cycle_offset - capture_end;
        $display("overlap: handover load %0d cycles after the last captured sample", load_delay);
      end else begin
        $display("overlap: attempt %0d, chain 0 period end %0d cycles before the load", a,
                 longint'(data) - cycle_offset - (target + 1));
      end
      wr(TRK_CTRL, 32'h1 | (1 << 4) | (2 << 6));
      if (a < attempts - 1) deliver(0, period_end(0, 6 + a) - sample_count[0], 1);
    end
    wait_cycles(200);
    check_history(0, 0);
    check_symbols(0);
    check_symbols(1);
    own_handovers();
  endtask

  task automatic axi_read_timed(input logic [15:0] address, output logic [31:0] data, output longint low,
                                output longint high);
    longint accepted;
    bus_acquire();
    s_axi_araddr  <= address;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready  <= 1'b1;
    bus_wait = 0;
    do bus_tick("arready"); while (!s_axi_arready);
    accepted = cycle;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick("rvalid"); while (!s_axi_rvalid);
    data = s_axi_rdata;
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    low = longint'(data) - cycle;
    high = longint'(data) - accepted;
    bus_busy = 1'b0;
  endtask

  // CHAIN 0 HANDED OVER DURING ITS OWN LOOP PROGRAM
  // The strobe of a sample reaches tracking a fixed time after its pin edge,
  // dump_valid follows the strobe by three cycles, the program starts two
  // cycles later and the count read comes one cycle after ho_valid. Two
  // probe samples on consecutive edges, the second due in the count-read
  // cycle, give HO_STROBES 1 only if ho_valid fell on the intended program
  // cycle, so a drift of the schedule fails the run.
  localparam int LOOP_PROGRAM_CYCLES = 15;
  localparam int COUNT_READ_LAG = 13;     // HO_LOAD_STAMP after the pin edge of the count-read sample

  logic [31:0] own_words [0:1023];

  function automatic logic [31:0] own_attempt(input int a, input int field);
    return own_words[16 + 16 * a + field];
  endfunction

  task automatic deliver_on_edge(input int c, input longint due, input string what);
    @(negedge clk);
    if (cycle >= due) fail($sformatf("%s due at edge %0d, already at %0d", what, due, cycle));
    while (cycle < due - 1) @(negedge clk);
    deliver(c, 1, 1);
  endtask

  task automatic capture_own(output longint last_edge);
    start_search(0);
    deliver(0, PERIOD, 1);
    @(negedge clk);
    last_edge = cycle;
  endtask

  task automatic expect_own_rates(input string when);
    rd_expect(TRK0_CODE_RATE, own_words[11], 32'hFFFF_FFFF, {"chain 0 code rate ", when});
    rd_expect(TRK0_CARR_RATE, own_words[10], 32'hFFFF_FFFF, {"chain 0 carrier rate ", when});
  endtask

  task automatic own_handovers();
    logic [31:0] data;
    logic [31:0] stamp;
    logic [31:0] record [0:1];
    logic [31:0] pointer;
    logic [31:0] pointer_base;
    logic [31:0] pointer_last;
    longint offset_low;
    longint offset_high;
    longint capture_edge;
    longint load_lag;
    int lead;
    int strobes;
    int offset;
    int burst;
    int symbols_base;
    int symbols_before;
    int records;
    int entry;
    load_file("tests/cases/overlap_own_plan.hex", 15);
    for (int n = 0; n < 1024; n++) own_words[n] = file_words[n];
    load_searches("overlap_own", 1);
    expect_equal("handovers planned over the loop program", own_words[5], LOOP_PROGRAM_CYCLES + 2);
    for (int a = 0; a < int'(own_words[5]); a++) begin
      expect_equal($sformatf("program cycle of planned handover %0d", a), own_attempt(a, 0), 32'(a - 1));
    end
    expect_equal("chain 0 sample count at the first own handover", 32'(sample_count[0]), own_words[0]);
    pauses_on[0] = 1'b0;
    wr(TRK_CTRL, 32'h0);
    wr(TRK_CTRL, 32'h1 | (1 << 4));
    wr(SYM_CFG, 32'h1);
    wr(ERRORS, 32'h1F);
    rd(HIST_PTR, pointer_base);
    symbols_base = symbol_count[0];

    // first handover, from idle, and a rough lead from the cycle counter
    deliver(0, int'(own_words[1]) - sample_count[0], 1);
    capture_own(capture_edge);
    wait_search_end();
    rd_expect(TRK_STATUS, 32'h1, 32'h1, "chain 0 tracks after the first own handover");
    rd(HO_LOAD_STAMP, stamp);
    axi_read_timed(CYCLE, data, offset_low, offset_high);
    lead = int'(longint'(stamp) - (offset_low + offset_high) / 2 - capture_edge) - COUNT_READ_LAG;

    // a burst of samples across the count read fixes the lead to the edge
    burst = int'(own_words[4]);
    expect_equal("chain 0 sample count at the second own capture", 32'(sample_count[0]), own_words[2]);
    capture_own(capture_edge);
    deliver(0, int'(own_words[15]) + 1 - sample_count[0], 1);
    wait_cycles(PAUSE_CYCLES);
    deliver(0, int'(own_words[2]) + PERIOD + int'(own_words[3]) - sample_count[0], 1);
    for (int n = 0; n < burst; n++) deliver_on_edge(0, capture_edge + lead - burst / 2 + n, "calibration burst");
    wait_search_end();
    rd(HO_STROBES, data);
    strobes = int'(data[2:0]);
    if (strobes == 0 || strobes >= burst) begin
      fail($sformatf("the burst of %0d samples missed the count read, HO_STROBES %0d", burst, strobes));
    end
    lead = lead - burst / 2 + burst - strobes;
    $display("overlap: count read %0d edges after the last captured sample, %0d of %0d burst samples counted", lead,
             strobes, burst);
    rd(HIST_PTR, pointer_last);

    for (int a = 0; a < int'(own_words[5]); a++) begin
      offset = int'(own_attempt(a, 0));
      deliver(0, int'(own_attempt(a, 1)) - sample_count[0], 1);
      capture_own(capture_edge);
      deliver(0, int'(own_attempt(a, 2)) - sample_count[0], 1);

      // the last load still holds, and nothing of the last abandoned program came late
      expect_own_rates($sformatf("before the program of handover %0d", a));
      rd_expect(TRK_STATUS, 32'h1 | (own_attempt(a, 5) << 8), 32'hFF05,
                $sformatf("chain 0 period index before handover %0d", a));
      rd_expect(HIST_PTR, pointer_last, 32'h1FF, $sformatf("history pointer before handover %0d", a));
      symbols_before = symbol_count[0];

      // the period end, then ho_valid on program cycle offset
      deliver_on_edge(0, capture_edge + lead - offset - 6, "interrupted period end");
      deliver_on_edge(0, capture_edge + lead - 1, "probe before the count read");
      deliver_on_edge(0, capture_edge + lead, "probe at the count read");
      wait_search_end();
      rd_expect(HO_STROBES, 32'h1, 32'h7, $sformatf("probe count of the handover at program cycle %0d", offset));
      rd(HO_LOAD_STAMP, stamp);
      if (a == 0) load_lag = longint'(stamp) - (capture_edge + lead);
      if (longint'(stamp) - (capture_edge + lead) != load_lag) begin
        fail($sformatf("handover at program cycle %0d: load %0d cycles after the probe, %0d at the first",
                       offset, longint'(stamp) - (capture_edge + lead), load_lag));
      end
      rd_expect(ACQ_PEAK_STAMP, own_attempt(a, 1), 32'hFFFF_FFFF, $sformatf("capture of handover %0d", a));
      rd_expect(HO_CODE_PHASE, own_attempt(a, 4), 32'hFFFF_FFFF, $sformatf("HO_CODE_PHASE at program cycle %0d", offset));
      expect_own_rates($sformatf("after the handover at program cycle %0d", offset));
      rd_expect(TRK_STATUS, 32'h1 | (own_attempt(a, 6) << 8), 32'hFF05,
                $sformatf("chain 0 tracking, lock and period index after the handover at program cycle %0d", offset));

      // loop registers with the engine halted
      wr(LE_CTRL, 32'h0);
      poll(STATUS, 32'h100, 32'h0, 2000, "engine halt");
      rd_expect(REGFILE + 16'(4 * 7), own_words[10], 32'hFFFF_FFFF, $sformatf("FINT after program cycle %0d", offset));
      rd_expect(REGFILE + 16'(4 * 10), own_words[10], 32'hFFFF_FFFF, $sformatf("OMEGA after program cycle %0d", offset));
      rd_expect(REGFILE + 16'(4 * 8), own_words[12], 32'hFFFF_FFFF, $sformatf("CINT after program cycle %0d", offset));
      rd_expect(REGFILE + 16'(4 * 11), own_words[12], 32'hFFFF_FFFF, $sformatf("DELTA after program cycle %0d", offset));
      rd_expect(REGFILE + 16'(4 * 9), 32'h0, 32'hFFFF_FFFF, $sformatf("SYM after program cycle %0d", offset));
      wr(LE_CTRL, 32'h1);

      // outputs of the abandoned program, only those issued before ho_valid
      rd(HIST_PTR, pointer);
      records = int'((pointer[8:0] - pointer_last[8:0]) & 9'h1FF);
      expect_equal($sformatf("history records of the program abandoned at cycle %0d", offset), 32'(records),
                   own_attempt(a, 7));
      for (int r = 0; r < records; r++) begin
        entry = (int'(pointer_last[8:0]) + r) % 512;
        rd(HISTORY + 16'(8 * entry), record[1]);
        rd(HISTORY + 16'(8 * entry + 4), record[0]);
        expect_equal($sformatf("record %0d [63:32] of the program abandoned at cycle %0d", r, offset), record[0],
                     own_attempt(a, 8 + 2 * r));
        expect_equal($sformatf("record %0d [31:0] of the program abandoned at cycle %0d", r, offset), record[1],
                     own_attempt(a, 9 + 2 * r));
      end
      pointer_last = pointer;
      expect_equal($sformatf("symbols of the program abandoned at cycle %0d", offset),
                   32'(symbol_count[0] - symbols_before), own_attempt(a, 12));
      if (own_attempt(a, 12) != 0) begin
        expect_equal($sformatf("symbol of the program abandoned at cycle %0d", offset),
                     32'(symbols_seen[0][symbols_before]), own_attempt(a, 13));
      end
      $display("overlap: chain 0 handed over at program cycle %0d, %0d records, %0d symbols", offset, records,
               symbol_count[0] - symbols_before);
    end

    // the first full program after the last handover replaces the rates
    deliver(0, int'(own_words[7]) - sample_count[0], 1);
    expect_own_rates("before the first full program");
    deliver(0, 1, 1);
    wait_cycles(PAUSE_CYCLES);
    rd_expect(TRK0_CODE_RATE, own_words[13], 32'hFFFF_FFFF, "chain 0 code rate of the first full program");
    rd_expect(TRK0_CARR_RATE, own_words[14], 32'hFFFF_FFFF, "chain 0 carrier rate of the first full program");

    // every record and symbol since the first own handover
    records = int'(own_words[8]);
    rd(HIST_PTR, pointer);
    expect_equal("history records since the first own handover", 32'((pointer[8:0] - pointer_base[8:0]) & 9'h1FF),
                 32'(records));
    for (int r = 0; r < records; r++) begin
      entry = (int'(pointer_base[8:0]) + r) % 512;
      rd(HISTORY + 16'(8 * entry), record[1]);
      rd(HISTORY + 16'(8 * entry + 4), record[0]);
      expect_equal($sformatf("own record %0d [63:32]", r), record[0], own_words[16 + 16 * own_words[5] + 2 * r]);
      expect_equal($sformatf("own record %0d [31:0]", r), record[1], own_words[17 + 16 * own_words[5] + 2 * r]);
    end
    expect_equal("symbols since the first own handover", 32'(symbol_count[0] - symbols_base), own_words[9]);
    if (symbol_count[0] > 64) fail("more chain 0 symbols than the monitor keeps");
    for (int n = 0; n < int'(own_words[9]); n++) begin
      expect_equal($sformatf("own symbol %0d", n), 32'(symbols_seen[0][symbols_base + n]),
                   own_words[16 + 16 * own_words[5] + 2 * records + n] & 32'hFF);
    end
    rd_expect(ERRORS, 32'h0, 32'h1F, "ERRORS after the own handovers");
    old_period_end_at_load(lead);
  endtask

  // OLD PERIOD END IN THE LOAD CYCLE
  // Chain 0 is handed over once more, with the period-end sample of its old
  // track placed so that the old phase's dump pulses together with ho_load.
  // That dump belongs to the old track and is ignored, the first dump of the
  // new track is discarded, and only its first whole period runs the loop
  // program. LCT is zero, so a program on the partial period would also
  // raise the lock a period early.
  // Only a sample run on the old phase steps the period index. The last such
  // sample is run in the cycle before ho_load and its dump would come a cycle
  // after ho_load, so the sample an edge earlier gives the dump in the
  // ho_load cycle. Trial handovers first find the last edge that steps it.
  localparam int LAST_OLD_EDGE_GUESS = 6; // first trial, edges from the count-read sample
  localparam int LAST_OLD_TRIALS = 4;

  // Samples up to and including the next period end. The phase register
  // drops ten bits of the phase, so the count can be one high.
  task automatic samples_to_period_end(input int c, output int count);
    logic [31:0] phase;
    logic [31:0] rate;
    rd(TRK0_CODE_PHASE + 16'(12 * c), phase);
    rd(TRK0_CODE_RATE + 16'(12 * c), rate);
    count = int'(((64'(PERIOD) << 31) - (64'(phase) << 10) + 64'(rate) - 1) / 64'(rate));
  endtask

  // one handover with the old period end on edge offset from the count-read sample
  task automatic handover_over_period_end(input int lead, input int offset, output bit stepped,
                                          output logic [31:0] pointer, output int symbols_before, output int index);
    logic [31:0] status;
    longint capture_edge;
    int capture;
    int samples;
    int index_before;
    string what;

    what = $sformatf("the handover over the old period end on edge %0d", offset);

    // capture on the plan's period phase, so that the old period end falls in the pass
    capture = sample_count[0] + (int'(own_attempt(0, 1)) - sample_count[0] % PERIOD + PERIOD) % PERIOD;
    deliver(0, capture - sample_count[0], 1);
    capture_own(capture_edge);
    rd(HIST_PTR, pointer);
    rd(TRK_STATUS, status);
    index_before = int'(status[15:8]);
    symbols_before = symbol_count[0];
    samples_to_period_end(0, samples);
    deliver(0, samples - 1, 1);
    deliver_on_edge(0, capture_edge + lead + offset, "old period end");

    wait_search_end();
    rd_expect(ACQ_PEAK_STAMP, 32'(capture), 32'hFFFF_FFFF, {"capture of ", what});
    rd_expect(HO_STROBES, 32'h1, 32'h7, {"strobes of ", what});
    rd_expect(HIST_PTR, pointer, 32'h1FF, {"history pointer after ", what});
    expect_equal({"symbols of ", what}, 32'(symbol_count[0] - symbols_before), 32'h0);
    expect_own_rates({"after ", what});
    rd(TRK_STATUS, status);
    expect_equal({"chain 0 tracking and lock after ", what}, status & 32'h5, 32'h1);
    index = int'(status[15:8]);
    stepped = index == (index_before + 1) % 256;
    if (!stepped && index != index_before) begin
      fail($sformatf("chain 0 period index %0d after %s, %0d before", index, what, index_before));
    end
  endtask

  task automatic periods_after_handover(input logic [31:0] pointer, input int symbols_before, input int index);
    int samples;

    // partial first period of the new track
    samples_to_period_end(0, samples);
    deliver(0, samples, 1);
    wait_cycles(PAUSE_CYCLES);
    rd_expect(HIST_PTR, pointer, 32'h1FF, "history pointer after the partial first period");
    expect_equal("symbols of the partial first period", 32'(symbol_count[0] - symbols_before), 32'h0);
    expect_own_rates("after the partial first period");
    rd_expect(TRK_STATUS, 32'h1 | (32'((index + 1) % 256) << 8), 32'hFF05,
              "chain 0 period index and lock after the partial first period");

    // first whole period
    samples_to_period_end(0, samples);
    deliver(0, samples, 1);
    wait_cycles(PAUSE_CYCLES);
    rd_expect(HIST_PTR, pointer + 32'h2, 32'h1FF, "history pointer after the first whole period");
    expect_equal("symbols of the first whole period", 32'(symbol_count[0] - symbols_before), 32'h1);
    rd_expect(TRK_STATUS, 32'h5 | (32'((index + 2) % 256) << 8), 32'hFF05,
              "chain 0 period index and lock after the first whole period");
    rd_expect(ERRORS, 32'h0, 32'h7F, "ERRORS after the handover over the old period end");
  endtask

  task automatic old_period_end_at_load(input int lead);
    logic [31:0] pointer;
    bit stepped;
    int offset;
    int last_old;
    int first_new;
    int symbols_before;
    int index;

    wr(LE_CTRL, 32'h0);
    poll(STATUS, 32'h100, 32'h0, 2000, "engine halt");
    wr(REGFILE + 16'(4 * 6), 32'h0);
    wr(LE_CTRL, 32'h1);

    // last edge on the old phase
    offset = LAST_OLD_EDGE_GUESS;
    last_old = offset - LAST_OLD_TRIALS;
    first_new = offset + LAST_OLD_TRIALS;
    for (int trial = 0; trial < LAST_OLD_TRIALS && first_new != last_old + 1; trial++) begin
      handover_over_period_end(lead, offset, stepped, pointer, symbols_before, index);
      if (stepped) begin
        last_old = offset;
        offset++;
      end else begin
        first_new = offset;
        offset--;
      end
    end
    if (first_new != last_old + 1) begin
      fail($sformatf("no last old-phase edge within %0d trials from edge %0d", LAST_OLD_TRIALS, LAST_OLD_EDGE_GUESS));
    end
    $display("overlap: a period-end sample %0d edges after the count-read sample is the last on the old phase", last_old);
    periods_after_handover(pointer, symbols_before, index);

    // the old period end an edge before the last
    handover_over_period_end(lead, last_old - 1, stepped, pointer, symbols_before, index);
    if (!stepped) fail("the period end before the last old-phase edge kept the period index");
    periods_after_handover(pointer, symbols_before, index);
  endtask

  // LONG-CODE EPOCH SEARCH
  // Chain 0 runs at the largest code rate, 1,023 samples a period. Zero
  // samples with an always-slip threshold step its period index close to
  // 256, then the stream follows the chain's code phase with a long code a
  // few candidates ahead.
  logic [31:0] epoch_plan [0:1023];
  logic [31:0] epoch_words [0:16383];
  bit          epoch_watch0;
  int          epoch0_pulses;
  int          epoch0_pulse_sample;
  int          valid0_changes;
  int          valid0_change_sample [0:3];
  logic        valid0_last;

  always @(posedge clk) begin
    if (epoch_watch0) begin
      if (rng0_epoch) begin
        if (!rng0_valid) fail("rng0_epoch while rng0_valid is low");
        epoch0_pulse_sample = sample_count[0];
        epoch0_pulses++;
      end
      if (rng0_valid !== valid0_last) begin
        if (valid0_changes < 4) valid0_change_sample[valid0_changes] = sample_count[0];
        valid0_changes++;
      end
    end
    valid0_last = rng0_valid;
  end

  function automatic logic [31:0] epoch_period(input int n, input int field);
    return epoch_plan[16 + 4 * n + field];
  endfunction

  function automatic logic [15:0] epoch_sample(input int count);
    int index;
    index = count - int'(epoch_plan[1]) + PERIOD;
    if (index < PERIOD || index >= 2 * 16384) begin
      $display("BENCH FAIL chain 0 sample %0d outside the epoch stream", count);
      $finish;
    end
    return index[0] ? epoch_words[index >> 1][31:16] : epoch_words[index >> 1][15:0];
  endfunction

  task automatic hold_strobe0(input int count);
    smp0_i <= #(DRIVE_DELAY) 8'h0;
    smp0_q <= #(DRIVE_DELAY) 8'h0;
    smp0_valid <= #(DRIVE_DELAY) 1'b1;
    repeat (count) @(posedge clk);
    smp0_valid <= #(DRIVE_DELAY) 1'b0;
    sample_count[0] += count;
  endtask

  task automatic deliver_epoch(input int count);
    logic [15:0] value;
    logic [31:0] status;
    int index;
    int period;
    period = 0;
    for (int n = 0; n < count; n++) begin
      index = sample_count[0];
      value = epoch_sample(index);
      smp0_i <= #(DRIVE_DELAY) value[15:8];
      smp0_q <= #(DRIVE_DELAY) value[7:0];
      smp0_valid <= #(DRIVE_DELAY) 1'b1;
      @(posedge clk);
      smp0_valid <= #(DRIVE_DELAY) 1'b0;
      sample_count[0] = index + 1;
      after_sample(0, index);
      if (period < int'(epoch_plan[5]) && index == int'(epoch_period(period, 0))) begin
        // the verdict on this period has landed during the pause
        rd(TRK_STATUS, status);
        expect_equal($sformatf("period index after period end %0d", period), 32'(status[15:8]), epoch_period(period, 1));
        expect_equal($sformatf("TRK_STATUS lock after period end %0d", period), 32'(status[2]), epoch_period(period, 2));
        expect_equal($sformatf("rng0_valid after period end %0d", period), 32'(rng0_valid), epoch_period(period, 2));
        expect_equal($sformatf("rng0_epoch pulses up to period end %0d", period), 32'(epoch0_pulses), epoch_period(period, 3));
        period++;
      end
    end
  endtask

  task automatic test_epoch();
    logic [31:0] data;
    int accepted;
    int lost;
    watchdog_cycles = 400000;
    load_file("tests/cases/epoch_plan.hex", 15);
    for (int n = 0; n < 1024; n++) epoch_plan[n] = file_words[n];
    for (int n = 0; n < 16384; n++) epoch_words[n] = SENTINEL;
    $readmemh("tests/cases/epoch_stream.hex", epoch_words);
    if (epoch_words[(PERIOD + int'(epoch_plan[2]) - int'(epoch_plan[1]) - 1) / 2] === SENTINEL) begin
      fail("data file tests/cases/epoch_stream.hex short");
    end
    // The stream is longer than a stream memory: its first words serve as
    // stream 0, the whole of it is replayed from epoch_words
    for (int n = 0; n < 8192; n++) stream_words[0][n] = epoch_words[n];
    load_track(0, "tests/cases/epoch_track0.hex");
    clear_track(1);
    load_searches("epoch", 1);
    use_stream(0, PERIOD, 0, 1'b0);
    write_codes();
    write_gains(0);
    wr(REGFILE + 16'(4 * 6), epoch_plan[3]);
    wr(SYM_CFG, 32'h0);
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h1 | (1 << 4));
    epoch_expected = 1'b1;
    epoch0_pulses = 0;
    valid0_changes = 0;
    epoch_watch0 = 1'b1;

    // handover at the largest code rate, then always-slip verdicts on zero samples
    start_search(0);
    deliver(0, PERIOD, 1);
    wait_search_end();
    check_search(0, 1'b0);
    hold_strobe0(int'(epoch_plan[0]));
    wait_cycles(PAUSE_CYCLES);
    expect_equal("chain 0 sample count after the prelude", 32'(sample_count[0]), epoch_plan[1]);
    rd_expect(TRK_STATUS, 32'h1 | (epoch_plan[11] << 8), 32'hFF05, "chain 0 candidate after the prelude");
    if (rng0_valid !== 1'b0) fail("rng0_valid high after the prelude");

    // the threshold that only the true candidate passes
    wr(LE_CTRL, 32'h0);
    poll(STATUS, 32'h100, 32'h0, 2000, "engine halt");
    wr(REGFILE + 16'(4 * 6), epoch_plan[4]);
    wr(LE_CTRL, 32'h1);

    start_track_checks(0);
    deliver_epoch(int'(epoch_plan[2]) - sample_count[0]);
    wait_cycles(200);

    // exactly one lock, from the verdict on the accepting period to the first verdict after the loss
    accepted = int'(epoch_plan[6]);
    lost = int'(epoch_plan[7]);
    expect_equal("rng0_valid changes", 32'(valid0_changes), 32'd2);
    expect_equal("rng0_valid rises after the verdict on the accepting period", 32'(valid0_change_sample[0]),
                 epoch_period(accepted, 0) + 1);
    expect_equal("rng0_valid falls after the verdict on the first period of the loss", 32'(valid0_change_sample[1]),
                 epoch_period(lost, 0) + 1);
    expect_equal("rng0_epoch pulses", 32'(epoch0_pulses), 32'd1);
    expect_equal("rng0_epoch at the true epoch", 32'(epoch0_pulse_sample), epoch_plan[8] + 1);
    $display("epoch: candidate %0d, true %0d candidates ahead, accepted at period end %0d with period index %0d, epoch at sample %0d, lost at period end %0d",
             epoch_plan[11], epoch_plan[13], accepted, epoch_period(accepted, 1), epoch_plan[8], lost);
    epoch_watch0 = 1'b0;
    epoch_expected = 1'b0;
    rd_expect(ERRORS, 32'h0, 32'h1F, "ERRORS");
  endtask

  // HANDOVER PHASE OVER THE SAMPLE PERIOD
  task automatic test_sweep();
    logic [31:0] data;
    logic [31:0] strobes;
    logic [63:0] phi;
    logic [25:0] expected;
    int now;
    int first;
    int after;
    bit seen [0:3];
    write_codes();
    load_stream(0, "tests/cases/normal_stream0.hex", 8 * PERIOD);
    load_searches("sweep", 1);
    load_file("tests/cases/sweep_phase.hex", 255);
    for (int n = 0; n < 256; n++) table_words[n] = file_words[n];
    for (int n = 0; n < 4; n++) seen[n] = 1'b0;
    for (int k = 0; k < 20; k++) begin
      core_reset_pulse();
      use_stream(0, 8 * PERIOD, 0, 1'b0);
      wr(LE_CTRL, 32'h1);
      wr(TRK_CTRL, 32'h1 | (1 << 4));
      start_search(0);
      deliver(0, PERIOD, 1);
      wait_cycles(k);
      trace_base = sample_count[0];
      trace_on = 1'b1;
      after = 105 * window_passes(0) + 40;
      deliver(0, after, 20);
      trace_on = 1'b0;
      wait_search_end();
      check_search(0, 1'b0, 1'b0);
      rd(HO_CODE_PHASE, data);
      rd(HO_STROBES, strobes);
      now = -1;
      for (int n = 0; n < 256; n++) begin
        if (table_words[n] == data) now = PERIOD + n;
      end
      if (now < 0) fail($sformatf("offset %0d: HO_CODE_PHASE %08h matches the model at no latched count", k, data));
      first = -1;
      for (int j = trace_base; j < trace_base + after; j++) begin
        if (first < 0 && rng_trace[j - trace_base] != 0) first = j;
      end
      if (first < 0) fail($sformatf("offset %0d: chain 0 never reported a code phase", k));
      expect_equal($sformatf("offset %0d: HO_STROBES against the first tracked sample %0d and latched count %0d",
                             k, first, now), strobes & 7, 32'(first - now));
      seen[strobes & 3] = 1'b1;
      for (int j = first; j < trace_base + after; j++) begin
        phi = ((64'(table_words[now - PERIOD]) << 10) + 64'(j - now) * 64'(sw(0, 12))) % (64'(PERIOD) << 31);
        expected = {8'h0, phi[41:32], phi[31:24]};
        expect_equal($sformatf("offset %0d: rng_phase of sample %0d", k, j), 32'(rng_trace[j - trace_base]),
                     32'(expected));
      end
      $display("sweep: offset %0d latched count %0d strobes %0d", k, now, strobes & 7);
    end
    if (!seen[0] || !seen[1]) fail("the sweep never loaded both with and without a strobe after the count read");
  endtask

  // SYMBOL FIFO BACK-PRESSURE
  task automatic test_fifo();
    logic [31:0] data;
    int fill_end;
    write_codes();
    load_stream(0, "tests/cases/overlap_stream0.hex", PERIOD);
    load_track(0, "tests/cases/fifo_track0.hex");
    clear_track(1);
    load_searches("fifo", 2);
    use_stream(0, PERIOD, 0, 1'b1);
    write_gains(0);
    wr(SYM_CFG, 32'h1);
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h1 | (1 << 4));
    cmd0_ready = 1'b0;
    start_search(0);
    capture_rows(0, 0, 1, 1'b0, 1'b1);
    check_search(0, 1'b0);
    start_track_checks(0);
    fill_end = period_end(0, 10) + 1;
    deliver(0, fill_end - sample_count[0], 1);
    wait_cycles(100);
    rd_expect(CMD_LEVEL, 32'h8, 32'hF0F, "FIFO full");
    rd_expect(ERRORS, 32'h2, 32'h1F, "chain 0 symbol overflow");
    if (!cmd0_valid || cmd0_sym !== symbol_word(0, 0)) fail("cmd0 does not show the oldest symbol");
    wr(ERRORS, 32'h2);
    rd_expect(ERRORS, 32'h0, 32'h1F, "overflow cleared");
    for (int n = 0; n < 60; n++) begin
      @(posedge clk);
      cmd0_ready <= #(DRIVE_DELAY) (n % 3 == 1) || (n > 40);
    end
    @(posedge clk);
    cmd0_ready <= #(DRIVE_DELAY) 1'b1;
    rd_expect(CMD_LEVEL, 32'h0, 32'hF0F, "FIFO drained");
    if (cmd0_valid) fail("cmd0_valid high with an empty FIFO");
    if (symbol_count[0] != 8) fail($sformatf("%0d symbols drained, 8 expected", symbol_count[0]));
    deliver(0, track_count(0, 4) - sample_count[0], 1);
    wait_cycles(200);
    if (symbol_count[0] != 9) fail($sformatf("%0d symbols after the drain, 9 expected", symbol_count[0]));
    for (int n = 0; n < 8; n++) begin
      expect_equal($sformatf("drained symbol %0d", n), 32'(symbols_seen[0][n]), 32'(symbol_word(0, n)));
    end
    expect_equal("symbol after the overflow", 32'(symbols_seen[0][8]), 32'(symbol_word(0, 10)));
    check_history(0, 0);

    // chain 1 into its own stalled FIFO, with chain 0 idle
    load_stream(1, "tests/cases/fifo_stream1.hex", 8 * PERIOD);
    load_track(1, "tests/cases/fifo_track1.hex");
    use_stream(1, 8 * PERIOD, 0, 1'b1);
    wr(LE_CTRL, 32'h0);
    poll(STATUS, 32'h100, 32'h0, 2000, "engine halt");
    write_gains(1);
    wr(LE_CTRL, 32'h1);
    wr(SYM_CFG, 32'h0101);
    wr(TRK_CTRL, 32'h3 | (1 << 4) | (2 << 6));
    cmd1_ready = 1'b0;
    start_search(1);
    capture_rows(1, 1, 1, 1'b0, 1'b1);
    check_search(1, 1'b0);
    start_track_checks(1);
    fill_end = period_end(1, 10) + 1;
    deliver(1, period_end(1, 3) + 1 - sample_count[1], 1);
    wait_cycles(100);
    rd_expect(CMD_LEVEL, 32'h300, 32'hF0F, "chain 1 FIFO after three symbols");
    deliver(1, fill_end - sample_count[1], 1);
    wait_cycles(100);
    rd_expect(CMD_LEVEL, 32'h800, 32'hF0F, "chain 1 FIFO full");
    rd_expect(ERRORS, 32'h4, 32'h1F, "chain 1 symbol overflow");
    if (!cmd1_valid || cmd1_sym !== symbol_word(1, 0)) fail("cmd1 does not show the oldest symbol");
    wr(ERRORS, 32'h4);
    rd_expect(ERRORS, 32'h0, 32'h1F, "chain 1 overflow cleared");

    // three pops in a row, then the rest with gaps
    @(posedge clk);
    cmd1_ready <= #(DRIVE_DELAY) 1'b1;
    repeat (3) @(posedge clk);
    cmd1_ready <= #(DRIVE_DELAY) 1'b0;
    wait_cycles(4);
    if (symbol_count[1] != 3) fail($sformatf("%0d chain 1 symbols popped in three cycles", symbol_count[1]));
    if (!cmd1_valid || cmd1_sym !== symbol_word(1, 3)) fail("cmd1 does not show symbol 3 after three pops");
    rd_expect(CMD_LEVEL, 32'h500, 32'hF0F, "chain 1 FIFO after three pops");
    for (int n = 0; n < 40; n++) begin
      @(posedge clk);
      cmd1_ready <= #(DRIVE_DELAY) (n % 4 == 0) || (n > 30);
    end
    @(posedge clk);
    cmd1_ready <= #(DRIVE_DELAY) 1'b1;
    rd_expect(CMD_LEVEL, 32'h0, 32'hF0F, "chain 1 FIFO drained");
    if (cmd1_valid) fail("cmd1_valid high with an empty FIFO");
    if (symbol_count[1] != 8) fail($sformatf("%0d chain 1 symbols drained, 8 expected", symbol_count[1]));
    for (int n = 0; n < 8; n++) begin
      expect_equal($sformatf("drained chain 1 symbol %0d", n), 32'(symbols_seen[1][n]), 32'(symbol_word(1, n)));
    end
    deliver(1, track_count(1, 4) - sample_count[1], 1);
    wait_cycles(200);
    if (symbol_count[1] != 9) fail($sformatf("%0d chain 1 symbols after the drain, 9 expected", symbol_count[1]));
    expect_equal("chain 1 symbol after the overflow", 32'(symbols_seen[1][8]), 32'(symbol_word(1, 10)));
    check_history(0, 0);
    dumps_behind_issue();
  endtask

  // DUMPS WAITING BEHIND AN ISSUE
  // Both chains run on at one sample a cycle while an issue of 4,096 repeats
  // holds their loop programs. Chain 0 ends two periods during the issue, so
  // its first dump waits and its second is dropped. Chain 1 ends one period
  // during the issue and the next while its own program runs behind chain
  // 0's. Each program must read its own dump, whose outputs the plan gives.
  // A period end with the engine free gives each chain's lag from the
  // period-end sample to its symbol on cmdC_valid. A symbol then dates its
  // program by the edge of a sample whose dump would have started it at once,
  // and the dump of a sample on a later edge comes as many cycles later.
  // Chain 0's symbol after the issue so places chain 1's program, which
  // follows by LOOP_PROGRAM_CYCLES, and chain 1's own symbol confirms the
  // program cycle that its dropped dump met.
  localparam int PROGRAM_DELAY = 2;       // program start after its dump_valid
  localparam int PROGRAM_CYCLE = 1;       // cycle of chain 1's program that meets its dropped dump

  task automatic symbol_edge(input int c, input longint limit, input string what, output longint seen);
    do begin
      @(negedge clk);
      if (cycle > limit) fail({"no ", what});
    end while (!(c ? cmd1_valid : cmd0_valid));
    seen = cycle;
  endtask

  // edges from the period-end sample of a program started at once to cmdC_valid with its symbol
  task automatic symbol_lag(input int c, input int period_end, output int lag);
    longint sample_edge;
    longint seen;
    deliver(c, period_end - sample_count[c], 1);
    @(negedge clk);
    sample_edge = cycle + 2;
    deliver_on_edge(c, sample_edge, $sformatf("chain %0d period end with the engine free", c));
    symbol_edge(c, sample_edge + 64, $sformatf("chain %0d symbol with the engine free", c), seen);
    lag = int'(seen - sample_edge);
    wait_cycles(PAUSE_CYCLES);
  endtask

  task automatic dumps_behind_issue();
    logic [31:0] plan [0:15];
    logic [31:0] pointer;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] data;
    longint symbol_edges [0:1];
    longint due;
    int lag [0:1];
    int program_cycle;
    int symbols_before [0:1];
    int entry;
    string what;

    load_file("tests/cases/fifo_waits_plan.hex", 15);
    for (int n = 0; n < 16; n++) plan[n] = file_words[n];
    rd_expect(ERRORS, 32'h0, 32'h7F, "ERRORS before the issue");
    if (cmd0_valid || cmd1_valid) fail("a symbol waits in a FIFO before the issue");
    for (int c = 0; c < 2; c++) symbol_lag(c, int'(plan[8 * c]), lag[c]);
    for (int c = 0; c < 2; c++) begin
      if (sample_count[c] > int'(plan[8 * c + 1]) - 600) fail($sformatf("chain %0d too close to its next period end", c));
      deliver(c, int'(plan[8 * c + 1]) - 600 - sample_count[c], 1);
      symbols_before[c] = symbol_count[c];
    end
    rd(HIST_PTR, pointer);

    // ADD on chain 0's scratch entry S0, which its program writes before reading
    wr(LE_CTRL, 32'h0);
    poll(STATUS, 32'h100, 32'h0, 2000, "engine halt");
    wr(LE_ISSUE, {12'h000, 5'd4, 5'd12, 5'd12, 5'd1});
    wr(LE_CTRL, 32'h1);
    fork
      deliver(0, int'(plan[2]) + 1 - sample_count[0], 1);
      begin
        deliver(1, int'(plan[10]) - sample_count[1], 1);
        symbol_edge(0, cycle + 8192, "chain 0 symbol after the issue", symbol_edges[0]);
        due = symbol_edges[0] - lag[0] + LOOP_PROGRAM_CYCLES + PROGRAM_DELAY + PROGRAM_CYCLE;
        deliver_on_edge(1, due, "chain 1 period end in its own program");
        symbol_edge(1, due + 64, "chain 1 symbol after the issue", symbol_edges[1]);
      end
    join
    wait_cycles(100);

    // placement seen on the symbols
    program_cycle = int'(due - (symbol_edges[1] - lag[1]) - PROGRAM_DELAY);
    $display("fifo: symbols %0d and %0d edges after free period ends, chain 1 dropped dump in cycle %0d of its program",
             lag[0], lag[1], program_cycle);
    if (program_cycle != PROGRAM_CYCLE) begin
      fail($sformatf("chain 1 dropped dump met cycle %0d of its own program, not cycle %0d", program_cycle, PROGRAM_CYCLE));
    end

    rd(LE_ISSUE_FIRST, first);
    rd(LE_ISSUE_LAST, last);
    expect_equal("repeats of the issue that held the programs", last - first, 32'd4095);
    rd_expect(ERRORS, 32'h68, 32'h7F, "ERRORS after the dumps dropped behind waiting ones");
    rd_expect(HIST_PTR, pointer + 32'h4, 32'h1FF, "history pointer after the programs of the waiting dumps");
    for (int c = 0; c < 2; c++) begin
      what = $sformatf("chain %0d waiting dump", c);
      entry = (int'(pointer[8:0]) + 2 * c) % 512;
      rd(HISTORY + 16'(8 * entry + 4), data);
      expect_equal({what, " dk"}, data, plan[8 * c + 3]);
      rd(HISTORY + 16'(8 * entry), data);
      expect_equal({what, " dc"}, data, plan[8 * c + 4]);
      entry = (entry + 1) % 512;
      rd(HISTORY + 16'(8 * entry + 4), data);
      expect_equal({what, " OMEGA"}, data, plan[8 * c + 5]);
      rd(HISTORY + 16'(8 * entry), data);
      expect_equal({what, " DELTA"}, data, plan[8 * c + 6]);
      expect_equal({what, " symbols"}, 32'(symbol_count[c] - symbols_before[c]), 32'h1);
      expect_equal({what, " symbol"}, 32'(symbols_seen[c][symbols_before[c]]), plan[8 * c + 7]);
      rd_expect(TRK0_CODE_RATE + 16'(12 * c), 32'h8000_0000 + plan[8 * c + 6], 32'hFFFF_FFFF, {what, " code rate"});
      rd_expect(TRK0_CARR_RATE + 16'(12 * c), plan[8 * c + 5], 32'hFFFF_FFFF, {what, " carrier rate"});
    end
    wr(ERRORS, 32'h68);
    rd_expect(ERRORS, 32'h0, 32'h7F, "ERRORS cleared after the issue");
  endtask

  // SATURATION AND WRAP
  task automatic test_saturation();
    logic [31:0] data;
    logic [31:0] first;
    logic [31:0] last;
    int cases;
    write_codes();
    load_file("tests/cases/saturation_alu.hex", 3);
    cases = int'(file_words[0]);
    for (int n = 0; n < cases; n++) begin
      wr(REGFILE + 16'd4, file_words[4 + 8 * n + 1]);
      wr(REGFILE + 16'd8, file_words[4 + 8 * n + 2]);
      wr(LE_ISSUE, {file_words[4 + 8 * n + 3][11:0], 5'd2, 5'd1, 5'd1, file_words[4 + 8 * n][4:0]});
      poll(STATUS, 32'h300, 32'h0, 10000, "issue end");
      rd_expect(REGFILE + 16'd4, file_words[4 + 8 * n + 4], 32'hFFFF_FFFF,
                $sformatf("opcode %0d on %08h and %08h, %0d repeats", file_words[4 + 8 * n],
                          file_words[4 + 8 * n + 1], file_words[4 + 8 * n + 2], file_words[4 + 8 * n + 3]));
      if (file_words[4 + 8 * n + 3] > 1 && file_words[4 + 8 * n] != 0 && file_words[4 + 8 * n] < 11) begin
        rd(LE_ISSUE_FIRST, first);
        rd(LE_ISSUE_LAST, last);
        expect_equal("issue repeats in consecutive cycles", last - first, file_words[4 + 8 * n + 3] - 1);
      end
    end
    load_stream(0, "tests/cases/saturation_stream.hex", PERIOD);
    load_searches("saturation", 2);
    use_stream(0, PERIOD, 0, 1'b1);
    start_search(0);
    capture_rows(0, 0, 1, 1'b0, 1'b1);
    check_search(0, 1'b1);

    // equal saturated sums, the second row's at a lower phase
    use_stream(0, PERIOD, sample_count[0], 1'b1);
    start_search(1);
    for (int b = 0; b < 2; b++) begin
      if (b == 1) begin
        load_stream(0, "tests/cases/saturation_tie.hex", PERIOD);
        use_stream(0, PERIOD, sample_count[0], 1'b1);
      end
      for (int d = 0; d < 3; d++) begin
        deliver(0, PERIOD, 1);
        if (b == 0 || d < 2) wait_dwell(1, b, d);
      end
    end
    wait_search_end();
    check_search(1, 1'b1);
  endtask

  // RESETS
  logic [31:0] data_scratch;

  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] rate_before;
    logic [1:0] response;
    longint cycle_before;
    longint cycle_after;
    longint cycle_low;
    longint cycle_high;
    bit stop;
    write_codes();
    load_stream(0, "tests/cases/normal_stream0.hex", 8 * PERIOD);
    load_searches("sweep", 1);
    use_stream(0, 8 * PERIOD, 0, 1'b0);
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h1 | (1 << 4));
    start_search(0);
    deliver(0, PERIOD, 1);
    wait_search_end();
    check_search(0, 1'b0);

    // core reset with a history read accepted
    stop = 1'b0;
    fork
      deliver(0, 600, 4);
      begin
        wr(ACQ_CMD, 32'h1);
        wait_cycles(100);
        read_across_core_reset(HISTORY, 1'b1, ID, id_value);
        check_core_reset_state();
        stop = 1'b1;
      end
    join
    rd_expect(SHORT_CODES + 16'(8 * 48), code_words[48][31:0], 32'hFFFF_FFFF, "code memory kept over the core reset");

    // a register read at the core reset, then the sample counter from zero
    read_across_core_reset(CYCLE, 1'b0, ID, id_value);
    check_core_reset_state();
    wr(LE_CTRL, 32'h1);
    wr(TRK_CTRL, 32'h1 | (1 << 4));
    deliver(0, 100, 2);
    use_stream(0, 8 * PERIOD, 100, 1'b0);
    start_search(0);
    deliver(0, PERIOD, 1);
    fork
      deliver(0, 200, 4);
      wait_search_end();
    join
    rd_expect(ACQ_PEAK_STAMP, 32'd100, 32'hFFFF_FFFF, "first capture after the core reset");
    rd_expect(STATUS, 32'h10, 32'h10, "chain 0 tracks after the core reset");

    // bus reset with a write accepted, while the core keeps tracking
    rd(TRK0_CODE_RATE, rate_before);
    axi_read_timed(CYCLE, data, cycle_before, cycle_after);
    fork
      deliver(0, 400, 4);
      begin
        rd(CYCLE, data);
        write_across_bus_reset(ACQ_THRESHOLD, 32'h1234, ID, id_value);
        rd(ACQ_THRESHOLD, data);
        if (data != 32'h1234 && data != sw(0, 6)) fail($sformatf("ACQ_THRESHOLD %08h after the bus reset", data));
        read_across_bus_reset(STATUS);
      end
    join
    rd_expect(STATUS, 32'h10, 32'h10, "chain 0 still tracks after the bus resets");
    rd_expect(TRK0_CODE_RATE, rate_before, 32'hFFFF_FFFF, "code rate kept over the bus resets");
    axi_read_timed(CYCLE, data, cycle_low, cycle_high);
    if (cycle_low > cycle_after + 2 || cycle_high < cycle_before - 2) begin
      fail($sformatf("CYCLE lost its offset to the bench clock over the bus resets (%0d..%0d, then %0d..%0d)",
                     cycle_before, cycle_after, cycle_low, cycle_high));
    end
    short_resets();
    error_flags_across_resets();
  endtask

  // ERROR FLAGS ACROSS RESETS
  // Chain 1 takes samples across each reset, and chain 0's period end falls
  // inside it. The access in the first bus cycle after each reset reads ERRORS.
  task automatic error_flags_across_resets();
    logic [31:0] expected;
    start_errors_plan(1);
    core_reset_pulse();
    expect_errors(CORE_RESET, 32'h0, "ERRORS after the core reset");
    hand_over_fast();
    drop_dumps(3, "dumps of both chains dropped in one cycle");
    write_errors(32'h20);

    // bus reset
    deliver_to_end(0);
    errors_step(DROP, 32'h1, expected);
    errors_step(BUS_RESET, 32'h0, expected);
    fork
      write_across_bus_reset(ACQ_THRESHOLD, 32'h1234, ERRORS, expected);
      begin
        @(negedge axi_rst_n);
        deliver(0, 1, 1);
      end
      deliver(1, 100, 2);
    join
    rd_expect(STATUS, 32'h30, 32'h30, "both chains track after the bus reset");
    write_errors(32'h40);
    drop_dumps(2, "chain 1 dump dropped");

    // core reset, with chain 0's period end once the core is in reset
    deliver_to_end(0);
    errors_step(CORE_RESET, 32'h1, expected);
    fork
      read_across_core_reset(HISTORY, 1'b1, ERRORS, expected);
      begin
        @(negedge rst_n);
        wait_cycles(4);
        deliver(0, 1, 1);
      end
      deliver(1, 100, 2);
    join
    check_core_reset_state();
    rd_expect(ERRORS, expected, 32'hFFFF_FFFF, "ERRORS after the traffic across the core reset");
    if (errors_next != errors_end) fail("steps of the ERRORS plan left");
  endtask

  task automatic check_core_reset_state();
    rd(CYCLE, data_scratch);
    if (data_scratch > 2000) fail($sformatf("CYCLE %0d after the core reset", data_scratch));
    rd_expect(STATUS, 32'h0, 32'h7FF, "STATUS after the core reset");
    rd_expect(TRK_STATUS, 32'h0, 32'hFF_FF0F, "TRK_STATUS after the core reset");
    rd_expect(ERRORS, 32'h0, 32'h1F, "ERRORS after the core reset");
    rd_expect(CMD_LEVEL, 32'h0, 32'hF0F, "CMD_LEVEL after the core reset");
    rd_expect(ACQ_CFG, 32'h0, 32'hFFFF_FFFF, "ACQ_CFG after the core reset");
    rd_expect(LE_CTRL, 32'h0, 32'hFFFF_FFFF, "LE_CTRL after the core reset");
    rd_expect(TRK_CTRL, 32'h0, 32'hFFFF_FFFF, "TRK_CTRL after the core reset");
    rd_expect(HIST_PTR, 32'h0, 32'hFFFF_FFFF, "HIST_PTR after the core reset");
    if (rng0_phase !== 26'h0 || cmd0_valid !== 1'b0 || rng1_phase !== 26'h0 || cmd1_valid !== 1'b0) begin
      fail("ranging or command outputs active after the core reset");
    end
    for (int c = 0; c < 2; c++) begin
      sample_count[c] = 0;
      pauses_on[c] = 1'b0;
    end
  endtask

  // the read is accepted in the cycle in which rst_n falls, so it is open when the core enters reset
  task automatic read_across_core_reset(input logic [15:0] address, input bit slverr_required,
                                       input logic [15:0] next_address, input logic [31:0] next_value);
    int n;
    bus_acquire();
    s_axi_araddr <= #(DRIVE_DELAY) address;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready <= #(DRIVE_DELAY) 1'b1;
    n = 0;
    do begin
      @(posedge axi_clk);
      n++;
      if (n > BUS_TIMEOUT) fail("read before the core reset not accepted");
    end while (!s_axi_arready);
    rst_n <= #(DRIVE_DELAY) 1'b0;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    n = 0;
    do begin
      @(posedge axi_clk);
      n++;
      if (n > BUS_TIMEOUT) fail("read open at the core reset never answered");
    end while (!s_axi_rvalid);
    if (slverr_required && s_axi_rresp !== SLVERR) fail($sformatf("read open at the core reset answered %0b", s_axi_rresp));
    if (!slverr_required && s_axi_rresp !== SLVERR && s_axi_rresp !== OKAY) fail("bad response at the core reset");
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    repeat (4) begin
      @(posedge axi_clk);
      if (s_axi_awready || s_axi_wready || s_axi_arready) fail("bus ready during the core reset");
    end
    // an access in the first bus cycle after the reset ends
    s_axi_araddr <= #(DRIVE_DELAY) next_address;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready <= #(DRIVE_DELAY) 1'b1;
    rst_n <= #(DRIVE_DELAY) 1'b1;
    n = 0;
    do begin
      @(posedge axi_clk);
      n++;
      if (n > BUS_TIMEOUT) fail("read after the core reset not accepted");
    end while (!s_axi_arready);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick("rvalid"); while (!s_axi_rvalid);
    if (s_axi_rresp !== OKAY || s_axi_rdata !== next_value) begin
      fail($sformatf("read of %04h in the first cycle after the core reset: %08h, expected %08h", next_address,
                     s_axi_rdata, next_value));
    end
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    bus_busy = 1'b0;
    wr(ACQ_THRESHOLD, 32'h4321);
    rd_expect(ACQ_THRESHOLD, 32'h4321, 32'hFFFF, "write after the core reset");
  endtask

  task automatic write_across_bus_reset(input logic [15:0] address, input logic [31:0] value,
                                       input logic [15:0] next_address, input logic [31:0] next_value);
    int n;
    bus_acquire();
    s_axi_awaddr <= #(DRIVE_DELAY) address;
    s_axi_wdata <= #(DRIVE_DELAY) value;
    s_axi_wstrb <= #(DRIVE_DELAY) 4'hF;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    n = 0;
    do begin
      @(posedge axi_clk);
      n++;
      if (n > BUS_TIMEOUT) fail("write before the bus reset not accepted");
    end while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    @(posedge axi_clk);
    axi_rst_n <= #(DRIVE_DELAY) 1'b0;
    repeat (4) @(posedge axi_clk);
    if (s_axi_bvalid || s_axi_rvalid || s_axi_awready || s_axi_arready) fail("bus slave active during the bus reset");
    s_axi_araddr <= #(DRIVE_DELAY) next_address;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready <= #(DRIVE_DELAY) 1'b1;
    axi_rst_n <= #(DRIVE_DELAY) 1'b1;
    n = 0;
    do begin
      @(posedge axi_clk);
      n++;
      if (s_axi_bvalid) fail("dropped write response after the bus reset");
      if (n > BUS_TIMEOUT) fail("read after the bus reset not accepted");
    end while (!s_axi_arready);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick("rvalid"); while (!s_axi_rvalid);
    if (s_axi_rresp !== OKAY || s_axi_rdata !== next_value) begin
      fail($sformatf("read of %04h in the first cycle after the bus reset: %08h, expected %08h", next_address,
                     s_axi_rdata, next_value));
    end
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    bus_busy = 1'b0;
  endtask

  task automatic read_across_bus_reset(input logic [15:0] address);
    int n;
    bus_acquire();
    s_axi_araddr <= #(DRIVE_DELAY) address;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick("arready"); while (!s_axi_arready);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    axi_rst_n <= #(DRIVE_DELAY) 1'b0;
    repeat (4) @(posedge axi_clk);
    if (s_axi_rvalid) fail("rvalid held through the bus reset");
    s_axi_awaddr <= #(DRIVE_DELAY) ACQ_THRESHOLD;
    s_axi_wdata <= #(DRIVE_DELAY) 32'h0777;
    s_axi_wstrb <= #(DRIVE_DELAY) 4'hF;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_bready <= #(DRIVE_DELAY) 1'b1;
    axi_rst_n <= #(DRIVE_DELAY) 1'b1;
    n = 0;
    do begin
      @(posedge axi_clk);
      n++;
      if (n > BUS_TIMEOUT) fail("write after the bus reset not accepted");
    end while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick("bvalid"); while (!s_axi_bvalid);
    if (s_axi_bresp !== OKAY) fail("write in the first cycle after the bus reset");
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    bus_busy = 1'b0;
    rd_expect(ACQ_THRESHOLD, 32'h0777, 32'hFFFF, "write after the bus reset");
  endtask

  // RESETS OF ONE CYCLE
  localparam int SHORT_BUS_DELAYS = 4;    // bus cycles from the accepted access to the bus reset

  task automatic short_resets();
    int word_a;
    int word_b;
    word_a = 48;
    word_b = 49;
    if (code_words[word_a][31:0] == code_words[word_b][31:0]) fail("code words 48 and 49 are equal");

    // bus resets while chain 0 tracks, from the accepting edge to a few bus cycles later
    fork
      deliver(0, 1200, 1);
      for (int d = 0; d < SHORT_BUS_DELAYS; d++) begin
        read_across_short_bus_reset(SHORT_CODES + 16'(8 * word_a), SHORT_CODES + 16'(8 * word_b),
                                    code_words[word_b][31:0], d);
        write_across_short_bus_reset(LONG_CODES + 16'(4 * 20), 32'h5EED_0000 + 32'(d), LONG_CODES + 16'(4 * 21),
                                     32'hB0B0_0000 + 32'(d), long_states[20], d);
      end
    join

    // core resets at a bus edge and between two
    for (int k = 0; k < 2; k++) begin
      read_across_short_core_reset(SHORT_CODES + 16'(8 * word_a), k == 1);
      write_across_short_core_reset(LONG_CODES + 16'(4 * 22), 32'hC0DE_0000 + 32'(k), k == 1);
    end
    for (int k = 20; k < 23; k++) wr(LONG_CODES + 16'(4 * k), long_states[k]);
    rd_expect(SHORT_CODES + 16'(8 * word_a), code_words[word_a][31:0], 32'hFFFF_FFFF, "code word after the short resets");
  endtask

  // rst_n low at exactly one clk edge, the next bus edge or the core edge after it
  task automatic core_reset_one_edge(input bit on_bus_edge, input string what);
    if (on_bus_edge) @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b0;
    @(posedge clk);
    rst_n <= #(DRIVE_DELAY) 1'b1;
    #(DRIVE_DELAY / 2);
    if (axi_clk !== on_bus_edge) fail({what, ": core reset on the wrong kind of edge"});
    if (s_axi_rvalid || s_axi_bvalid) fail({what, ": answered before the core reset"});
  endtask

  task automatic served_after_short_core_reset(input string what);
    check_core_reset_state();
    rd_expect(ID, id_value, 32'hFFFF_FFFF, {"ID read after ", what});
    wr(ACQ_THRESHOLD, 32'h0000_2B2B);
    rd_expect(ACQ_THRESHOLD, 32'h2B2B, 32'hFFFF_FFFF, {"threshold written after ", what});
  endtask

  task automatic read_across_short_core_reset(input logic [15:0] address, input bit on_bus_edge);
    string what;
    what = $sformatf("read open at a core reset of one %0s edge", on_bus_edge ? "bus" : "core");
    bus_acquire();
    s_axi_araddr <= #(DRIVE_DELAY) address;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready <= #(DRIVE_DELAY) 1'b1;
    bus_wait = 0;
    do bus_tick({what, ", arready"}); while (!s_axi_arready);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    core_reset_one_edge(on_bus_edge, what);
    bus_wait = 0;
    while (!s_axi_rvalid) bus_tick({what, ", rvalid"});
    if (s_axi_rresp !== SLVERR) fail($sformatf("%s answered %0b, not SLVERR", what, s_axi_rresp));
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    @(posedge axi_clk);
    bus_busy = 1'b0;
    served_after_short_core_reset(what);
  endtask

  task automatic write_across_short_core_reset(input logic [15:0] address, input logic [31:0] value,
                                               input bit on_bus_edge);
    string what;
    what = $sformatf("write open at a core reset of one %0s edge", on_bus_edge ? "bus" : "core");
    bus_acquire();
    s_axi_awaddr <= #(DRIVE_DELAY) address;
    s_axi_wdata <= #(DRIVE_DELAY) value;
    s_axi_wstrb <= #(DRIVE_DELAY) 4'hF;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_bready <= #(DRIVE_DELAY) 1'b1;
    bus_wait = 0;
    do bus_tick({what, ", awready and wready"}); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    core_reset_one_edge(on_bus_edge, what);
    bus_wait = 0;
    while (!s_axi_bvalid) bus_tick({what, ", bvalid"});
    if (s_axi_bresp !== SLVERR) fail($sformatf("%s answered %0b, not SLVERR", what, s_axi_bresp));
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    @(posedge axi_clk);
    bus_busy = 1'b0;
    served_after_short_core_reset(what);
  endtask

  // axi_rst_n low at exactly one axi_clk edge, delay bus cycles after the accepting edge.
  // The domain reset follows the raw one through the synchroniser and drops a
  // held response, so the protocol monitor rests until it has passed.
  task automatic bus_reset_one_edge(input int delay);
    repeat (delay) @(posedge axi_clk);
    monitor_on = 1'b0;
    axi_rst_n <= #(DRIVE_DELAY) 1'b0;
    @(posedge axi_clk);
    axi_rst_n <= #(DRIVE_DELAY) 1'b1;
    fork
      begin
        repeat (4) @(posedge axi_clk);
        monitor_on = 1'b1;
      end
    join_none
  endtask

  // Both reads wait with rready low until the second is taken, so the first
  // read's data can reach the bus only as the answer to the second.
  task automatic read_across_short_bus_reset(input logic [15:0] address, input logic [15:0] next_address,
                                             input logic [31:0] next_value, input int delay);
    string what;
    what = $sformatf("read after a bus reset of one edge %0d bus cycles after a read was taken", delay);
    bus_acquire();
    s_axi_araddr <= #(DRIVE_DELAY) address;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick({what, ", first arready"}); while (!s_axi_arready);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    bus_reset_one_edge(delay);
    s_axi_araddr <= #(DRIVE_DELAY) next_address;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    bus_wait = 0;
    do bus_tick({what, ", arready"}); while (!s_axi_arready);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_rready <= #(DRIVE_DELAY) 1'b1;
    bus_wait = 0;
    do bus_tick({what, ", rvalid"}); while (!s_axi_rvalid);
    if (s_axi_rresp !== OKAY) fail($sformatf("%s answered %0b", what, s_axi_rresp));
    expect_equal(what, s_axi_rdata, next_value);
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    @(posedge axi_clk);
    bus_busy = 1'b0;
  endtask

  task automatic write_across_short_bus_reset(input logic [15:0] address, input logic [31:0] value,
                                              input logic [15:0] next_address, input logic [31:0] next_value,
                                              input logic [31:0] old_value, input int delay);
    string what;
    logic [31:0] data;
    what = $sformatf("write after a bus reset of one edge %0d bus cycles after a write was taken", delay);
    bus_acquire();
    s_axi_awaddr <= #(DRIVE_DELAY) address;
    s_axi_wdata <= #(DRIVE_DELAY) value;
    s_axi_wstrb <= #(DRIVE_DELAY) 4'hF;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick({what, ", first awready"}); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    bus_reset_one_edge(delay);
    s_axi_awaddr <= #(DRIVE_DELAY) next_address;
    s_axi_wdata <= #(DRIVE_DELAY) next_value;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    bus_wait = 0;
    do bus_tick({what, ", awready"}); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_bready <= #(DRIVE_DELAY) 1'b1;
    bus_wait = 0;
    do bus_tick({what, ", bvalid"}); while (!s_axi_bvalid);
    if (s_axi_bresp !== OKAY) fail($sformatf("%s answered %0b", what, s_axi_bresp));
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    @(posedge axi_clk);
    bus_busy = 1'b0;
    rd_expect(next_address, next_value, 32'hFFFF_FFFF, {what, ", read back"});
    rd(address, data);
    if (data !== value && data !== old_value) fail($sformatf("%s: the first write's address holds %08h", what, data));
  endtask

  // BUS RESPONSES AND BACK-PRESSURE
  task automatic test_axi();
    logic [31:0] data;
    logic [31:0] held;
    logic [1:0] response;
    logic [15:0] unmapped [0:9];
    logic [15:0] read_only [0:16];
    write_codes();
    unmapped = '{16'h004C, 16'h0074, 16'h00A4, 16'h00FC, 16'h0180, 16'h1200, 16'h3000, 16'h5000, 16'h8800, 16'hC000};
    read_only = '{ID, CYCLE, STATUS, ACQ_PEAK, ACQ_PEAK_BIN, ACQ_PEAK_STAMP, ACQ_PASS_STAMP, ACQ_PASS_CYCLES,
                  ACQ_FINAL_STAMP, ACQ_PROGRESS, LE_ISSUE_FIRST, HO_CODE_PHASE, HIST_PTR, TRK_STATUS,
                  CMD_LEVEL, HISTORY, SNAPSHOT};

    // unmapped, read-only and strobes
    foreach (unmapped[n]) begin
      wr_error(unmapped[n], 32'h5A5A_5A5A, 4'hF);
      rd_error(unmapped[n]);
    end
    foreach (read_only[n]) wr_error(read_only[n], 32'hFFFF_FFFF, 4'hF);
    wr_error(SUMS, 32'h1, 4'hF);
    rd_expect(ID, id_value, 32'hFFFF_FFFF, "ID after a refused write");
    wr(ACQ_THRESHOLD, 32'h0000_1357);
    for (int s = 0; s < 15; s++) wr_error(ACQ_THRESHOLD, 32'h0000_2468, 4'(s));
    rd_expect(ACQ_THRESHOLD, 32'h1357, 32'hFFFF_FFFF, "threshold after partial-strobe writes");
    wr_error(SHORT_CODES, 32'h0, 4'h3);
    rd_expect(SHORT_CODES, code_words[0][31:0], 32'hFFFF_FFFF, "code word after a partial-strobe write");
    rd_expect(ACQ_CMD, 32'h0, 32'hFFFF_FFFF, "ACQ_CMD reads zero");
    rd_expect(LE_ISSUE, 32'h0, 32'hFFFF_FFFF, "LE_ISSUE reads zero");

    // read-write registers
    wr(ACQ_CFG, 32'h0001_3F37);
    rd_expect(ACQ_CFG, 32'h0001_3F37, 32'hFFFF_FFFF, "ACQ_CFG");
    wr(ACQ_WINDOW, 32'h0000_7F7F);
    rd_expect(ACQ_WINDOW, 32'h0000_7F7F, 32'hFFFF_FFFF, "ACQ_WINDOW");
    wr(ACQ_DOPP_START, 32'h0000_8001);
    rd_expect(ACQ_DOPP_START, 32'h0000_8001, 32'hFFFF, "ACQ_DOPP_START");
    wr(ACQ_CODE_START, 32'h8765_4321);
    rd_expect(ACQ_CODE_START, 32'h8765_4321, 32'hFFFF_FFFF, "ACQ_CODE_START");
    wr(ACQ_CODE_STEP, 32'hFEDC_BA98);
    rd_expect(ACQ_CODE_STEP, 32'hFEDC_BA98, 32'hFFFF_FFFF, "ACQ_CODE_STEP");
    wr(SYM_CFG, 32'h0000_0305);
    rd_expect(SYM_CFG, 32'h0000_0305, 32'hFFFF_FFFF, "SYM_CFG");
    wr(LONG_CODES + 16'h3FC, 32'hCAFE_F00D);
    rd_expect(LONG_CODES + 16'h3FC, 32'hCAFE_F00D, 32'hFFFF_FFFF, "long-code state 255");
    wr(LONG_CODES + 16'h3FC, long_states[255]);

    // register file and issue against the engine state
    wr(REGFILE + 16'd12, 32'h1111_2222);
    wr(LE_CTRL, 32'h1);
    rd_expect(STATUS, 32'h100, 32'h100, "engine active");
    wr_error(REGFILE + 16'd12, 32'h0, 4'hF);
    rd_error(REGFILE + 16'd12);
    wr_error(LE_ISSUE, 32'h0010_0022, 4'hF);
    wr(LE_CTRL, 32'h0);
    poll(STATUS, 32'h100, 32'h0, 2000, "engine halt");
    rd_expect(REGFILE + 16'd12, 32'h1111_2222, 32'hFFFF_FFFF, "register file kept while the engine ran");
    wr(REGFILE + 16'd16, 32'h1);
    wr(REGFILE + 16'd20, 32'h1);
    wr(LE_ISSUE, {12'h000, 5'd5, 5'd4, 5'd4, 5'd2});
    wr_error(LE_ISSUE, {12'h001, 5'd4, 5'd4, 5'd4, 5'd2}, 4'hF);
    rd_error(REGFILE + 16'd16);
    wr_error(REGFILE + 16'd16, 32'h0, 4'hF);
    poll(STATUS, 32'h300, 32'h0, 10000, "issue end");
    rd_expect(REGFILE + 16'd16, 32'h1001, 32'hFFFF_FFFF, "4,096 repeats of ADDS");

    // acquisition memories while busy, abort
    wr(ACQ_CFG, 32'h0);
    wr(ACQ_WINDOW, 32'h0000_0100);
    wr(ACQ_CMD, 32'h1);
    rd_expect(STATUS, 32'h1, 32'h1, "search busy");
    rd_error(SNAPSHOT);
    rd_error(SUMS + 16'd8);
    wr(ACQ_CMD, 32'h2);
    wait_cycles(20);
    rd_expect(STATUS, 32'h0, 32'h1, "search aborted");
    rd(SNAPSHOT, data);
    rd(SUMS + 16'd8, data);
    wr(ACQ_CMD, 32'h3);
    wait_cycles(20);
    rd_expect(STATUS, 32'h0, 32'h1, "start with abort");

    // write response held against bready low
    bus_acquire();
    s_axi_awaddr <= #(DRIVE_DELAY) ACQ_THRESHOLD;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    repeat (3) begin
      @(posedge axi_clk);
      if (s_axi_awready) fail("awready before wvalid");
    end
    s_axi_wdata <= #(DRIVE_DELAY) 32'h0000_0ACE;
    s_axi_wstrb <= #(DRIVE_DELAY) 4'hF;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    bus_wait = 0;
    do bus_tick("awready and wready"); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick("bvalid"); while (!s_axi_bvalid);
    repeat (5) @(posedge axi_clk);
    if (!s_axi_bvalid || s_axi_bresp !== OKAY) fail("write response not held");
    s_axi_bready <= #(DRIVE_DELAY) 1'b1;
    @(posedge axi_clk);
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;
    @(posedge axi_clk);
    if (s_axi_bvalid) fail("bvalid after the handshake");

    // wvalid ahead of awvalid
    s_axi_wdata <= #(DRIVE_DELAY) 32'h0000_0BEE;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_bready <= #(DRIVE_DELAY) 1'b1;
    repeat (3) begin
      @(posedge axi_clk);
      if (s_axi_wready) fail("wready before awvalid");
    end
    s_axi_awaddr <= #(DRIVE_DELAY) ACQ_DOPP_STEP;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    bus_wait = 0;
    do bus_tick("awready and wready"); while (!(s_axi_awready && s_axi_wready));
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick("bvalid"); while (!s_axi_bvalid);
    s_axi_bready <= #(DRIVE_DELAY) 1'b0;

    // read data held against rready low
    s_axi_araddr <= #(DRIVE_DELAY) ACQ_THRESHOLD;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick("arready"); while (!s_axi_arready);
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
    bus_wait = 0;
    do bus_tick("rvalid"); while (!s_axi_rvalid);
    held = s_axi_rdata;
    repeat (6) @(posedge axi_clk);
    if (!s_axi_rvalid || s_axi_rdata !== held) fail("read data not held");
    s_axi_rready <= #(DRIVE_DELAY) 1'b1;
    @(posedge axi_clk);
    s_axi_rready <= #(DRIVE_DELAY) 1'b0;
    bus_busy = 1'b0;
    expect_equal("threshold written under back-pressure", held, 32'h0ACE);
    rd_expect(ACQ_DOPP_STEP, 32'h0BEE, 32'hFFFF, "step written with wvalid first");

    // write and read of one address in the same cycle
    bus_acquire();
    s_axi_awaddr <= #(DRIVE_DELAY) ACQ_THRESHOLD;
    s_axi_wdata <= #(DRIVE_DELAY) 32'h0000_0D1E;
    s_axi_wstrb <= #(DRIVE_DELAY) 4'hF;
    s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_bready <= #(DRIVE_DELAY) 1'b1;
    s_axi_araddr <= #(DRIVE_DELAY) ACQ_THRESHOLD;
    s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
    s_axi_rready <= #(DRIVE_DELAY) 1'b1;
    fork
      begin
        bus_wait = 0;
        do bus_tick("awready and wready"); while (!(s_axi_awready && s_axi_wready));
        s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
        s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
        bus_wait = 0;
        do bus_tick("bvalid"); while (!s_axi_bvalid);
        s_axi_bready <= #(DRIVE_DELAY) 1'b0;
      end
      begin
        bus_wait = 0;
        do bus_tick("arready"); while (!s_axi_arready);
        s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
        bus_wait = 0;
        do bus_tick("rvalid"); while (!s_axi_rvalid);
        held = s_axi_rdata;
        s_axi_rready <= #(DRIVE_DELAY) 1'b0;
      end
    join
    bus_busy = 1'b0;
    expect_equal("read issued with a write to the same address", held, 32'h0D1E);

    // responses held while the next write and read wait with other addresses
    begin
      bit write_taken;
      bit read_taken;
      bit write_seen;
      bit read_seen;
      bit responses_seen;
      bus_acquire();
      s_axi_awaddr <= #(DRIVE_DELAY) ACQ_THRESHOLD;
      s_axi_wdata <= #(DRIVE_DELAY) 32'h0000_0C0D;
      s_axi_wstrb <= #(DRIVE_DELAY) 4'hF;
      s_axi_awvalid <= #(DRIVE_DELAY) 1'b1;
      s_axi_wvalid <= #(DRIVE_DELAY) 1'b1;
      s_axi_bready <= #(DRIVE_DELAY) 1'b0;
      s_axi_araddr <= #(DRIVE_DELAY) ACQ_THRESHOLD;
      s_axi_arvalid <= #(DRIVE_DELAY) 1'b1;
      s_axi_rready <= #(DRIVE_DELAY) 1'b0;
      write_taken = 1'b0;
      read_taken = 1'b0;
      bus_wait = 0;
      do begin
        bus_tick("the first write and read");
        write_seen = s_axi_awready && s_axi_wready;
        read_seen = s_axi_arready;
        responses_seen = s_axi_bvalid && s_axi_rvalid;
        if (!write_taken && write_seen) begin
          write_taken = 1'b1;
          s_axi_awaddr <= #(DRIVE_DELAY) ACQ_DOPP_STEP;
          s_axi_wdata <= #(DRIVE_DELAY) 32'h0000_0FAB;
        end
        if (!read_taken && read_seen) begin
          read_taken = 1'b1;
          s_axi_araddr <= #(DRIVE_DELAY) ID;
        end
      end while (!(write_taken && read_taken && responses_seen));
      repeat (8) begin
        @(posedge axi_clk);
        if (s_axi_awready || s_axi_wready || s_axi_arready) fail("second access accepted before the response");
      end
      expect_equal("read held behind a waiting read of ID", s_axi_rdata, 32'h0C0D);
      expect_equal("read response held", 32'(s_axi_rresp), 32'(OKAY));
      expect_equal("write response held", 32'(s_axi_bresp), 32'(OKAY));

      s_axi_rready <= #(DRIVE_DELAY) 1'b1;
      @(posedge axi_clk);
      bus_wait = 0;
      do bus_tick("arready of the waiting read"); while (!s_axi_arready);
      s_axi_arvalid <= #(DRIVE_DELAY) 1'b0;
      bus_wait = 0;
      do bus_tick("rvalid of the waiting read"); while (!s_axi_rvalid);
      expect_equal("waiting read of ID", s_axi_rdata, id_value);
      s_axi_rready <= #(DRIVE_DELAY) 1'b0;

      s_axi_bready <= #(DRIVE_DELAY) 1'b1;
      @(posedge axi_clk);
      bus_wait = 0;
      do bus_tick("awready of the waiting write"); while (!(s_axi_awready && s_axi_wready));
      s_axi_awvalid <= #(DRIVE_DELAY) 1'b0;
      s_axi_wvalid <= #(DRIVE_DELAY) 1'b0;
      bus_wait = 0;
      do bus_tick("bvalid of the waiting write"); while (!s_axi_bvalid);
      if (s_axi_bresp !== OKAY) fail("waiting write answered with an error");
      s_axi_bready <= #(DRIVE_DELAY) 1'b0;
      bus_busy = 1'b0;
      rd_expect(ACQ_THRESHOLD, 32'h0C0D, 32'hFFFF_FFFF, "threshold from the first write");
      rd_expect(ACQ_DOPP_STEP, 32'h0FAB, 32'hFFFF, "step from the waiting write");
    end

    // handover and dump dropped while the engine is halted
    load_stream(0, "tests/cases/normal_stream0.hex", 8 * PERIOD);
    load_searches("sweep", 1);
    use_stream(0, 8 * PERIOD, 0, 1'b0);
    wr(TRK_CTRL, 32'h1 | (1 << 4));
    start_search(0);
    deliver(0, PERIOD, 1);
    wait_search_end();
    rd_expect(STATUS, 32'h2 | (sw(0, 10) << 2), 32'h7, "search done");
    rd_expect(ERRORS, 32'h10, 32'h1F, "handover dropped");
    rd_expect(STATUS, 32'h0, 32'h10, "no tracking after a dropped handover");
    wr(ERRORS, 32'h10);
    rd_expect(ERRORS, 32'h0, 32'h1F, "ERRORS cleared");
    wr(LE_CTRL, 32'h1);

    // search done and detection belong to the last search started
    start_search(0);
    rd_expect(STATUS, 32'h1, 32'h7, "first STATUS after the start of a search");
    deliver(0, PERIOD, 1);
    rd_expect(STATUS, 32'h1, 32'h7, "STATUS during the passes");
    wait_search_end();
    rd_expect(STATUS, 32'h2 | (sw(0, 10) << 2), 32'h7, "STATUS at the end of the search");
    rd_expect(STATUS, 32'h10, 32'h10, "tracking after the handover");
    wr(ACQ_CMD, 32'h1);
    rd_expect(STATUS, 32'h1, 32'h7, "STATUS after a start with no sample captured");
    wr(ACQ_CMD, 32'h2);
    wait_cycles(20);
    rd_expect(STATUS, 32'h0, 32'h7, "STATUS after an abort");
    rd_expect(STATUS, 32'h10, 32'h10, "tracking after the abort");
    wr(LE_CTRL, 32'h0);
    deliver(0, 2 * PERIOD + 200, 1);
    rd_expect(ERRORS, 32'h08, 32'h1F, "dump dropped");
    start_errors_plan(0);
    expect_errors(DROP, 32'h1, "chain 0 dump dropped");
    wr(ERRORS, 32'h1F);
    rd_expect(ERRORS, 32'h0, 32'h1F, "ERRORS cleared");
    expect_errors(WRITE, 32'h1F, "ERRORS after a write of 1F");
    write_errors(32'h20);
    dropped_dumps_by_chain();
    access_against_events();
  endtask

  // DROPPED DUMPS OF EACH CHAIN
  task automatic dropped_dumps_by_chain();
    core_reset_pulse();
    expect_errors(CORE_RESET, 32'h0, "ERRORS after the core reset");
    hand_over_fast();
    drop_dumps(1, "chain 0 dump dropped");
    write_errors(32'h00);
    write_errors(32'h40);
    write_errors(32'h20);
    write_errors(32'h08);
    drop_dumps(2, "chain 1 dump dropped");
    write_errors(32'h08);
    write_errors(32'h40);
    drop_dumps(3, "dumps of both chains dropped in one cycle");
    write_errors(32'h7F);
    if (errors_next != errors_end) fail("steps of the ERRORS plan left");
  endtask

  // SET AND CLEAR IN ONE CYCLE
  // The dump sweep clears ERRORS[5] and ERRORS[3] in turn, each write leaving
  // the other bit with a zero. For the symbol overflow, chain 0 runs with every
  // loop gain zero, so that its code rate stays as loaded, and a full FIFO.
  task automatic access_against_events();
    sweep_access(32'h20, 7, 2, 0, "chain 0 dump dropped");
    for (int n = 0; n < 7; n++) wr(REGFILE + 16'(4 * n), 32'h0);
    wr(SYM_CFG, 32'h1);
    cmd0_ready = 1'b0;
    wr(LE_CTRL, 32'h1);
    for (int n = 0; n < 8; n++) begin
      deliver_to_end(0);
      deliver(0, 1, 1);
    end
    wait_cycles(100);
    rd_expect(CMD_LEVEL, 32'h8, 32'hF, "chain 0 FIFO full");
    rd_expect(ERRORS, 32'h0, 32'h7F, "ERRORS with a full FIFO");
    sweep_access(32'h02, 10, 1, 3, "chain 0 symbol overflow");
  endtask

endmodule
