// Carrier NCO with a 32-bit phase in cycles.
module tucana_carrier_nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic [1:0]  steps,        // rate multiples to add, 0 to 2
  input  logic        load,         // add to zero in place of the phase
  input  logic        rate_write,
  input  logic [31:0] rate_value,
  output logic [3:0]  phase_index,  // wipe table entry
  output logic [31:0] rate          // Q0.32 cycles per sample, signed
);

  logic [31:0] phase;               // Q0.32 cycles

  assign phase_index = phase[31:28];

  // CLOCK GATES
  logic phase_clk;
  logic rate_clk;

  tucana_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      ((steps != 2'd0) | load),
    .test_enable (test_mode),
    .gated_clk   (phase_clk)
  );

  tucana_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_write | clear),
    .test_enable (test_mode),
    .gated_clk   (rate_clk)
  );

  // PHASE
  logic [31:0] base;
  logic [31:0] increment;

  assign base = load ? 32'd0 : phase;

  always_comb begin
    case (steps)
      2'd1:    increment = rate;
      2'd2:    increment = {rate[30:0], 1'b0};
      default: increment = '0;
    endcase
  end

  // The phase is not cleared with the chain because every load sets it.
  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= base + increment;
    end
  end

  // RATE
  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else if (clear) begin
      rate <= '0;
    end else begin
      rate <= rate_value;
    end
  end

endmodule
