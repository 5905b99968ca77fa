// Start condition and checks of the window protocol in the acquisition bank.
module window_protocol_formal (
  input        clk,
  input        rst_n,
  input        init_idle,
  input [9:0]  invariants
);

  // Every register starts at any value, with the reset asserted in the first
  // step. The clock changes in every step. A step with the clock held moves
  // no flip-flop but through the reset, which is free in every step anyway,
  // so this drops no reachable state, and it lets the induction look back
  // over whole cycles.
  reg clk_past = 1'b0;

  always @($global_clock)
    clk_past <= clk;

  always @* begin
    if ($initstate)
      assume (!rst_n);
    else
      assume (clk != clk_past);
  end

  always @*
    window_init_idle : assert (init_idle);

  always @* begin
    monitor_follows_fetch : assert (invariants[9]);
    outstanding_in_arbiter : assert (invariants[8]);
    never_stale : assert (invariants[7]);
    busy_outside_idle : assert (invariants[6]);
    quiet_in_drift : assert (invariants[5]);
    quiet_in_capture : assert (invariants[4]);
    replay_idle_outside_pass : assert (invariants[3]);
    replay_idle_at_start : assert (invariants[2]);
    fill_in_window_only : assert (invariants[1]);
    clean_in_idle : assert (invariants[0]);
  end

endmodule
