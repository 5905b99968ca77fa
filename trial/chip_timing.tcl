set corner $::env(TRIAL_CORNER)
set upper [string toupper $corner]
read_liberty $::env(TRIAL_CELL_${upper}_LIB)
read_liberty $::env(TRIAL_MACRO_${upper}_LIB)
read_db $::env(TRIAL_DIR)/chip.odb
set block [ord::get_db_block]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "TRIAL: $text"
}

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $::env(TRIAL_DIR)/chip_$corner.spef
read_spef $::env(TRIAL_DIR)/chip_$corner.spef

# CLOCKS
# The chip's clocks at the macro's periods and uncertainties, ideal, and
# aligned at the macro's pins. The core period is the speed grade's
# CORE_PERIOD, and the bus period exactly twice it.
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports pad_clk]
create_clock -name axi_clk -period [expr {2 * $core_period}] [get_ports pad_axi_clk]
puts [format "clocks: core_clk %.3f ns, axi_clk %.3f ns" $core_period [expr {2 * $core_period}]]
set setup_uncertainty {core_clk 0.25 axi_clk 0.5}
set hold_uncertainty 0.05
dict for {clock value} $setup_uncertainty {
  set_clock_uncertainty -setup $value [get_clocks $clock]
}
set_clock_uncertainty -hold $hold_uncertainty [get_clocks {core_clk axi_clk}]
set clock_of_net {clk core_clk axi_clk axi_clk}

# The clocks are ideal, and the timer then takes the model's clock tree path
# back off its arcs: the macro's latest register and the chip's flops are
# clocked together at 0, as by a chip tree balanced to the macro. With
# TRIAL_CLOCKS=propagated the flops take their clock straight from the
# macro's clock net instead.
if {$::env(TRIAL_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$::env(TRIAL_CLOCKS) ne "ideal"} {
  error "TRIAL_CLOCKS is ideal or propagated, not $::env(TRIAL_CLOCKS)"
}

# MODE AND DERATES
set_case_analysis 0 [get_pins {u_macro/test_mode u_macro/scan_en}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BUDGETS
# The outside budgets of the integration notes, by pin, the first pattern
# that matches. Resets have none.
set budgets {
  smp* {samples 3.3}
  cmd* {command 4.2}
  rng* {command 4.2}
  s_axi_* {bus 7.5}
  {scan_in\[7\]} {bus_scan 7.5}
  {scan_out\[7\]} {bus_scan 7.5}
  scan_* {scan 4.2}
  *rst_n {resets {}}
}

# PORTS
# A pin's outside delay counts from the ideal edge. An input's is the arrival
# at the pin. An output's is what the chip takes after the pin up to its
# flop's setup (late), or asks of the macro for its flop's hold (early): the
# required time at the pin from the capturing edge, less the uncertainty that
# the macro's budget already holds.
set results {}
set untimed {}
foreach iterm [[$block findInst u_macro] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
  if {$name in {test_mode scan_en} || [dict exists $clock_of_net $name]} continue
  set interface ""
  foreach {pattern entry} $budgets {
    if {[string match $pattern $name]} {
      lassign $entry interface budget
      break
    }
  }
  if {$interface eq ""} {
    fail "pin $name belongs to no interface"
    continue
  }
  set pin [get_pins u_macro/$name]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "INF" || $hold eq "INF"} {
    lappend untimed $name
    continue
  }
  set clock ""
  foreach other [[$iterm getNet] getITerms] {
    set flop [$other getInst]
    if {$flop ne [$iterm getInst] && [$flop findITerm CLK] ne "NULL"} {
      set clock [dict get $clock_of_net [[[$flop findITerm CLK] getNet] getName]]
    }
  }
  if {$clock eq ""} {
    fail "pin $name has no chip flop"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  if {[get_property $pin direction] eq "input"} {
    set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  } else {
    set late [expr {$period - [dict get $setup_uncertainty $clock] \
      - min([get_property $pin required_max_rise], [get_property $pin required_max_fall])}]
    set early [expr {max([get_property $pin required_min_rise], [get_property $pin required_min_fall]) - $hold_uncertainty}]
  }
  dict lappend results $interface [list $name $setup $hold $late $early $budget]
}

# BY INTERFACE
# Worst slack of the whole paths through the model, and the worst outside
# delays: late at most the budget, early at least 0 at an input and at most 0
# at an output
set table [open $::env(TRIAL_DIR)/timing_$corner.txt w]
puts $table [format "%-6s %-9s %5s %8s %8s %9s %9s %9s %7s" corner interface pins setup hold late early_in early_out budget]
dict for {interface rows} $results {
  set worst_setup [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set worst_hold [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
  set worst_late [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 3}]]
  set early_in {}
  set early_out {}
  foreach row $rows {
    lassign $row name setup hold late early budget
    if {[get_property [get_pins u_macro/$name] direction] eq "input"} {
      lappend early_in $early
      if {$early < 0} {
        fail "$name leaves the chip [format %.3f $early] ns early at the $corner corner"
      }
    } else {
      lappend early_out $early
      if {$early > 0} {
        fail "$name needs the macro's output [format %.3f $early] ns late at the $corner corner"
      }
    }
    if {$budget ne "" && $late > $budget} {
      fail "$name takes [format %.3f $late] ns outside, over its budget of $budget ns, at the $corner corner"
    }
    if {$setup < 0 || $hold < 0} {
      fail "$name misses timing at the $corner corner (setup [format %.3f $setup], hold [format %.3f $hold] ns)"
    }
  }
  set early_in [if {[llength $early_in]} {format %.3f [tcl::mathfunc::min {*}$early_in]} else {string cat -}]
  set early_out [if {[llength $early_out]} {format %.3f [tcl::mathfunc::max {*}$early_out]} else {string cat -}]
  puts $table [format "%-6s %-9s %5d %8.3f %8.3f %9.3f %9s %9s %7s" $corner $interface [llength $rows] \
    $worst_setup $worst_hold $worst_late $early_in $early_out [expr {$budget eq "" ? "-" : $budget}]]
}
puts $table "untimed: [llength $untimed] pins ([join $untimed {, }]); test_mode and scan_en under case analysis"
close $table

if {[llength $failures]} {
  puts "TRIAL FAIL: $corner, [llength $failures] problems"
  exit 1
}
puts "TRIAL PASS: $corner"
