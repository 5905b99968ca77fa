// Long-code generator with the period index and the next start state.
module tucana_long_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        active,
  input  logic        load,          // handover load, the state is lost
  input  logic        advance,       // the phase steps to the next chip
  input  logic        period_end,
  input  logic        slip,
  output logic        chip,
  output logic        chip_known,
  output logic [7:0]  period_index,
  output logic        epoch,         // this period end steps the index to 0
  output logic        double_step,   // this period end steps the index by two
  output logic        busy,
  output logic        mem_req,
  output logic [7:0]  mem_address,
  input  logic        mem_grant,
  input  logic        mem_rvalid,
  input  logic [31:0] mem_rdata
);

  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic [31:0] state;
  logic [31:0] next_state;
  logic [7:0]  next_tag;
  logic        next_full;
  logic        slip_pending;
  logic        waiting;

  // NEXT PERIOD
  logic [7:0] next_index;
  logic       next_ok;

  assign next_index  = period_index + (slip_pending ? 8'd2 : 8'd1);
  assign next_ok     = next_full & (next_tag == next_index);
  assign epoch       = period_end & (next_index == 8'd0);
  assign double_step = period_end & slip_pending;

  // GENERATOR
  logic state_clk;

  tucana_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (advance | period_end),
    .test_enable (test_mode),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (period_end) begin
      state <= next_state;
    end else begin
      state <= (state >> 1) ^ (state[0] ? TAPS : 32'd0);
    end
  end

  assign chip = state[0];

  // PERIOD INDEX AND SLIP
  // A slip that arrives with a period end counts at the following one, so
  // the state fetched for it is always the one that gets used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_index <= '0;
      slip_pending <= 1'b0;
      chip_known   <= 1'b0;
    end else if (clear) begin
      period_index <= '0;
      slip_pending <= 1'b0;
      chip_known   <= 1'b0;
    end else if (period_end) begin
      period_index <= next_index;
      slip_pending <= slip;
      chip_known   <= next_ok;
    end else begin
      slip_pending <= slip_pending | slip;
      if (load) begin
        chip_known <= 1'b0;
      end
    end
  end

  // NEXT STATE FETCH
  logic returned;
  logic next_clk;

  assign returned = mem_rvalid & active & ~clear;

  tucana_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (returned),
    .test_enable (test_mode),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_state <= '0;
    end else begin
      next_state <= mem_rdata;
    end
  end

  logic start;

  assign start = ~mem_req & ~waiting & active & ~clear & ~next_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_tag    <= '0;
      next_full   <= 1'b0;
      mem_req     <= 1'b0;
      mem_address <= '0;
      waiting     <= 1'b0;
    end else begin
      mem_req <= start | (mem_req & ~mem_grant);
      waiting <= (mem_req & mem_grant) | (waiting & ~mem_rvalid);
      if (start) begin
        mem_address <= next_index;
      end
      if (clear) begin
        next_full <= 1'b0;
      end else if (returned) begin
        next_tag  <= mem_address;
        next_full <= 1'b1;
      end
    end
  end

  assign busy = mem_req | waiting;

endmodule
