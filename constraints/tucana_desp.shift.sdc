# CLOCKS
# The tester runs both clock pins at 25 MHz from one source
create_clock -name core_clk -period 40.0 -waveform {0 20.0} [get_ports clk]
create_clock -name axi_clk -period 40.0 -waveform {0 20.0} [get_ports axi_clk]

set_clock_uncertainty -setup 0.25 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk axi_clk}]

# The two pins may arrive up to 300 ps apart, as in functional operation
set clock_pin_skew 0.3
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup [expr {0.25 + $clock_pin_skew}]
  set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold [expr {0.05 + $clock_pin_skew}]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds test_mode and scan_en high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Chain 7 and the bus belong to axi_clk, every other port to core_clk
set axi_inputs {}
set core_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk axi_clk test_mode scan_en}} continue
  if {[string match s_axi_* $name] || $name in {axi_rst_n scan_in[7]}} {
    lappend axi_inputs $port
  } else {
    lappend core_inputs $port
  }
}
set axi_outputs {}
set core_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[string match s_axi_* $name] || $name eq {scan_out[7]}} {
    lappend axi_outputs $port
  } else {
    lappend core_outputs $port
  }
}

set_input_delay {*}$axi_reference -max 10.0 $axi_inputs
set_input_delay {*}$axi_reference -min 0.0 $axi_inputs
set_output_delay {*}$axi_reference -max 10.0 $axi_outputs
set_output_delay {*}$axi_reference -min 0.0 $axi_outputs
set_input_delay {*}$core_reference -max 10.0 $core_inputs
set_input_delay {*}$core_reference -min 0.0 $core_inputs
set_output_delay {*}$core_reference -max 10.0 $core_outputs
set_output_delay {*}$core_reference -min 0.0 $core_outputs
