// Handover load register shared by both chains.
module tucana_handover_load (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [1:0]      enable,
  input  logic            load,
  input  logic            load_chain,
  input  logic [31:0]     load_code_phase,     // Q11.21 half-chips
  input  logic [1:0][3:0] strobe_count,
  input  logic [1:0]      chain_loaded,
  output logic [1:0]      commit,
  output logic [41:0]     code_phase,          // Q11.31 half-chips
  output logic            loaded,
  output logic [2:0]      strobes
);

  // LOAD REGISTER
  // The chain takes the new rates in the load cycle and its phases in the
  // next one, when the strobe count up to that cycle is known.
  logic        pending;
  logic        chain;
  logic [31:0] phase;
  logic        phase_clk;

  tucana_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_mode),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= load_code_phase;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      chain   <= 1'b0;
    end else begin
      pending <= load & enable[load_chain];
      if (load) begin
        chain <= load_chain;
      end
    end
  end

  assign commit     = {pending & chain, pending & ~chain};
  assign code_phase = {phase, 10'd0};

  // STATUS
  logic [3:0] count;

  assign count  = strobe_count[chain];
  assign loaded = |chain_loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobes <= '0;
    end else if (pending & enable[chain]) begin
      strobes <= (count > 4'd7) ? 3'd7 : count[2:0];
    end
  end

endmodule
