# CLOCKS
# clk and axi_clk come from one source, and every other rising edge of clk is an
# axi_clk edge. They are timed as two clocks of one origin, declared related for
# sign-off, and axi_clk is given exactly twice the core period: at 16.667 ns the
# timer would pair a core edge at 16.666 ns with a bus edge 1 ps later.
# The core period is the specified 8.333 ns unless CORE_PERIOD names a speed
# grade's, and the bus period always follows it.
set core_period 8.333
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set core_period $::env(CORE_PERIOD)
}
set axi_period [expr {2 * $core_period}]
create_clock -name core_clk -period $core_period -waveform [list 0 [expr {$core_period / 2.0}]] [get_ports clk]
create_clock -name axi_clk -period $axi_period -waveform [list 0 $core_period] [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.5 [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# The chip may deliver the two clock pins up to 300 ps apart either way
# (integration notes), so every path between the domains carries that skew on
# top of the larger of the two clocks' own uncertainties
set clock_pin_skew 0.3
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {0.5 + $clock_pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {0.05 + $clock_pin_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional operation holds both test inputs low
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# Timing views of the macro are written with views_without_driver set, because
# write_timing_model would count the driving cell into every arc
if {!([info exists ::views_without_driver] && $::views_without_driver)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set axi_reference [at_mean_arrival axi_clk]

# samples
set_input_delay {*}$core_reference -max 3.3 [get_ports {smp0_* smp1_*}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {smp0_* smp1_*}]

# command symbols and ranging
set_input_delay {*}$core_reference -max 4.2 [get_ports {cmd0_ready cmd1_ready}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {cmd0_ready cmd1_ready}]
set core_outputs [get_ports {cmd0_sym* cmd0_valid cmd1_sym* cmd1_valid rng0_* rng1_*}]
set_output_delay {*}$core_reference -max 4.2 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs

# configuration bus
set bus_inputs [get_ports -filter "direction == input" s_axi_*]
set bus_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay {*}$axi_reference -max 7.5 $bus_inputs
set_input_delay {*}$axi_reference -min 0.0 $bus_inputs
set_output_delay {*}$axi_reference -max 7.5 $bus_outputs
set_output_delay {*}$axi_reference -min 0.0 $bus_outputs

# scan ports
# Chains 0 to 6 hold core registers and chain 7 the bus registers. With scan_en
# low nothing captures scan_in, but scan_out shows the last register of its chain,
# so the ports get the budgets of their domain's other ports instead of an exception.
set core_scan_in {}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_reference -max 4.2 [get_ports $core_scan_in]
set_input_delay {*}$core_reference -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_reference -max 4.2 [get_ports $core_scan_out]
set_output_delay {*}$core_reference -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$axi_reference -max 7.5 [get_ports {scan_in[7]}]
set_input_delay {*}$axi_reference -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_reference -max 7.5 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_reference -min 0.0 [get_ports {scan_out[7]}]

# RAW RESETS
# rst_n and axi_rst_n are asynchronous. With test_mode low each reaches only the
# first stage of its synchroniser (u_rst_core, u_rst_axi), which takes an edge at
# any time. A 2 ns bound keeps that stage near its pin, and hold is not checked.
set_max_delay -ignore_clock_latency 2.0 -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]
