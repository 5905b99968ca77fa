// Core side of the configuration bus crossing, one access at a time.
module tucana_bus_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // BUS SIDE
  input  logic        bus_phase,
  output logic        core_up,
  input  logic        write_req,
  input  logic [13:0] write_address,
  input  logic [31:0] write_data,
  output logic        write_busy,
  output logic        write_done,
  output logic        write_error,
  input  logic        read_req,
  input  logic [13:0] read_address,
  output logic        read_busy,
  output logic        read_done,
  output logic        read_error,
  output logic [31:0] read_data,

  // ACCESS TO THE REGISTER BANK
  output logic        access_start,
  output logic        access_write,
  output logic [13:0] access_address,
  output logic [31:0] access_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata
);

  logic phase_seen;
  logic phase_last;
  logic bus_edge;
  logic engine_busy;
  logic take_write;
  logic take_read;
  logic take;
  logic write_finished;
  logic read_finished;
  logic access_clk;
  logic rdata_enable;
  logic rdata_clk;

  // BUS EDGE DETECTION
  // bus_edge is high in the core cycles that end on an axi_clk edge. It can
  // be wrong in the first cycle after a core reset, when phase_last is not
  // yet a copy of phase_seen. That only moves the rise of core_up, which
  // the bus side samples on its own edges, and no result is pending then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_seen <= 1'b0;
      phase_last <= 1'b0;
      core_up    <= 1'b0;
    end else begin
      phase_seen <= bus_phase;
      phase_last <= phase_seen;
      if (bus_edge) begin
        core_up <= 1'b1;
      end
    end
  end

  assign bus_edge = phase_seen ^ phase_last;

  // ACCESS SELECTION
  // A write is taken first, so a read of the same address sees it.
  assign take_write = core_up & ~engine_busy & write_req & ~write_busy;
  assign take_read  = core_up & ~engine_busy & read_req & ~read_busy & ~take_write;
  assign take       = take_write | take_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy  <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= take;
      if (take) begin
        engine_busy <= 1'b1;
      end else if (access_done) begin
        engine_busy <= 1'b0;
      end
    end
  end

  // The access keeps its own copy, so a bus reset cannot change an access
  // that the core has already begun.
  tucana_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      access_write   <= take_write;
      access_address <= take_write ? write_address : read_address;
      access_data    <= write_data;
    end
  end

  // RESULTS
  // A result is raised on a bus edge and held for one whole bus cycle, so
  // the bus side samples it exactly once. The busy flag stays up until then
  // to keep a new request of the same kind off the channel.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_busy     <= 1'b0;
      write_finished <= 1'b0;
      write_done     <= 1'b0;
      write_error    <= 1'b0;
      read_busy      <= 1'b0;
      read_finished  <= 1'b0;
      read_done      <= 1'b0;
      read_error     <= 1'b0;
    end else begin
      if (take_write) begin
        write_busy <= 1'b1;
      end else if (bus_edge && write_done) begin
        write_busy <= 1'b0;
      end
      if (access_done && access_write) begin
        write_finished <= 1'b1;
        write_error    <= access_error;
      end else if (bus_edge && write_done) begin
        write_finished <= 1'b0;
      end
      if (bus_edge) begin
        write_done <= write_finished & ~write_done;
      end

      if (take_read) begin
        read_busy <= 1'b1;
      end else if (bus_edge && read_done) begin
        read_busy <= 1'b0;
      end
      if (access_done && !access_write) begin
        read_finished <= 1'b1;
        read_error    <= access_error;
      end else if (bus_edge && read_done) begin
        read_finished <= 1'b0;
      end
      if (bus_edge) begin
        read_done <= read_finished & ~read_done;
      end
    end
  end

  assign rdata_enable = access_done & ~access_write;

  tucana_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_enable),
    .test_enable (test_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= access_rdata;
    end
  end

endmodule
