// History ring write pointer and arbiter, loop-engine log writes first.
module tucana_history_arbiter (
  input  logic       clk,
  input  logic       rst_n,

  // USERS
  input  logic       log_valid,
  input  logic       bus_req,
  input  logic [8:0] bus_address,
  output logic       bus_grant,
  output logic       bus_rvalid,

  // MEMORY
  output logic       mem_select,
  output logic       mem_write,
  output logic [8:0] mem_address,

  // RING STATE
  output logic [8:0] pointer,
  output logic       wrapped
);

  logic read_delay;

  // A log record goes to the memory in the cycle it arrives, so it never
  // waits, and a bus read takes only the free cycles.
  assign bus_grant   = bus_req & ~log_valid;
  assign mem_select  = log_valid | bus_req;
  assign mem_write   = log_valid;
  assign mem_address = log_valid ? pointer : bus_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer    <= '0;
      wrapped    <= 1'b0;
      read_delay <= 1'b0;
      bus_rvalid <= 1'b0;
    end else begin
      if (log_valid) begin
        pointer <= pointer + 9'd1;
        if (pointer == 9'd511) begin
          wrapped <= 1'b1;
        end
      end
      read_delay <= bus_grant;
      bus_rvalid <= read_delay;
    end
  end

endmodule
