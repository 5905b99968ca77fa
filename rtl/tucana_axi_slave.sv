// AXI4-Lite slave of the configuration bus, in the axi_clk domain.
module tucana_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        test_mode,

  // BUS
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

  // CORE SIDE
  output logic        bus_phase,       // toggles on every axi_clk edge
  input  logic        core_up,         // core out of reset and locked to bus_phase
  output logic        write_req,
  output logic [13:0] write_address,
  output logic [31:0] write_data,
  input  logic        write_busy,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_req,
  output logic [13:0] read_address,
  input  logic        read_busy,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic write_ready;
  logic write_accept;
  logic write_idle;
  logic write_finish;
  logic write_clk;
  logic read_ready;
  logic read_accept;
  logic read_idle;
  logic read_finish;
  logic read_answer;
  logic read_clk;
  logic rdata_clk;

  // BUS EDGE FLAG
  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      bus_phase <= 1'b0;
    end else begin
      bus_phase <= ~bus_phase;
    end
  end

  // WRITE CHANNEL
  assign s_axi_awready = write_ready;
  assign s_axi_wready  = write_ready;
  assign write_accept  = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_idle    = ~write_ready & ~write_req & ~s_axi_bvalid;

  // The core signals are sampled here as data. A request in flight ends
  // with SLVERR as soon as the core is seen in reset.
  assign write_finish = write_req & (write_done | ~core_up);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready  <= 1'b0;
      write_req    <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp  <= OKAY;
    end else begin
      if (write_accept) begin
        write_ready <= 1'b0;
        if (s_axi_wstrb != 4'hF || !core_up) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp  <= SLVERR;
        end else begin
          write_req <= 1'b1;
        end
      end else if (write_idle && s_axi_awvalid && s_axi_wvalid && core_up && !write_busy) begin
        write_ready <= 1'b1;
      end

      if (write_finish) begin
        write_req    <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp  <= (write_error || !core_up) ? SLVERR : OKAY;
      end else if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  tucana_clock_gate u_write_gate (
    .clk         (axi_clk),
    .enable      (write_accept),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_address <= s_axi_awaddr[15:2];
      write_data    <= s_axi_wdata;
    end
  end

  // READ CHANNEL
  assign s_axi_arready = read_ready;
  assign read_accept   = read_ready & s_axi_arvalid;
  assign read_idle     = ~read_ready & ~read_req & ~s_axi_rvalid;
  assign read_finish   = read_req & (read_done | ~core_up);
  assign read_answer   = read_finish | (read_accept & ~core_up);

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_ready   <= 1'b0;
      read_req     <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp  <= OKAY;
    end else begin
      if (read_accept) begin
        read_ready <= 1'b0;
        if (!core_up) begin
          s_axi_rvalid <= 1'b1;
          s_axi_rresp  <= SLVERR;
        end else begin
          read_req <= 1'b1;
        end
      end else if (read_idle && s_axi_arvalid && core_up && !read_busy) begin
        read_ready <= 1'b1;
      end

      if (read_finish) begin
        read_req     <= 1'b0;
        s_axi_rvalid <= 1'b1;
        s_axi_rresp  <= (read_error || !core_up) ? SLVERR : OKAY;
      end else if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  tucana_clock_gate u_read_gate (
    .clk         (axi_clk),
    .enable      (read_accept),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= s_axi_araddr[15:2];
    end
  end

  // The core clears its read data in reset, so an answer cut short by a
  // core reset carries zero.
  tucana_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (read_answer),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      s_axi_rdata <= '0;
    end else begin
      s_axi_rdata <= read_data;
    end
  end

endmodule
