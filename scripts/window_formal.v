// Start condition, protocol and checks of the code window miter.
module window_formal (
  input        rst_n,
  input        init_idle,
  input        fresh,
  input [11:0] state_equal,
  input [3:0]  outputs_equal
);

  // Every register starts at any value, with the reset asserted in the first
  // step. It may fall and rise in any later step.
  always @*
    if ($initstate)
      assume (!rst_n);

`ifdef PROTOCOL
  always @*
    init_idle_assumed : assume (init_idle);
`endif

`ifdef STATE_CHECK
  always @* begin
    no_stale_fetch : `STATE_CHECK (fresh);
    state_equal_all : `STATE_CHECK (&state_equal);
  end
`endif

`ifdef OUTPUT_CHECK
  always @*
    window_outputs_equal : `OUTPUT_CHECK (&outputs_equal);
`endif

endmodule
