set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
set corner $::env(PORT_CORNER)
set side $::env(PORT_SIDE)
set table $::env(PORT_TABLE)
set kit_name [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "PORT TIMING: $text"
}

# SAMPLED PORTS
# A few ports of each interface, inputs and outputs, and both clocks
set interfaces {
  samples {smp0_i[7] smp0_q[3] smp1_valid}
  command {cmd0_ready cmd1_ready cmd0_valid cmd1_sym[5] rng0_phase[25] rng1_epoch rng1_valid}
  bus {s_axi_awaddr[15] s_axi_wdata[0] s_axi_wvalid s_axi_rready s_axi_arready s_axi_rdata[31] s_axi_bvalid}
}
set clocks {core_clk axi_clk}

# DESIGN
# The flat side is the netlist with its SPEF. The model side is the timing
# model alone, in a wrapper whose ports are the model's pins.
if {$side eq "flat"} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_verilog $view_dir/$design.v
  link_design $design
  read_spef $view_dir/${design}_$kit_name.spef
} else {
  read_liberty [lindex $::env([string toupper $corner]_LIB_FILES) 0]
  read_liberty $view_dir/${design}_$corner.lib
  set cell [get_lib_cells -quiet ${design}_$kit_name/$design]
  if {$cell eq ""} {
    fail "${design}_$corner.lib has no cell ${design}_$kit_name/$design"
    exit 1
  }
  set directions {}
  set bits {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {![regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
      set bit ""
    }
    dict set directions $name [get_property $pin direction]
    dict lappend bits $name {*}$bit
  }
  set wrapper [open [file dirname $table]/wrapper_$corner.v w]
  puts $wrapper "module wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range ""
    if {[llength [dict get $bits $name]]} {
      set sorted [lsort -integer [dict get $bits $name]]
      set range "\[[lindex $sorted end]:[lindex $sorted 0]\] "
    }
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  $design u_macro ([join [lmap name [dict keys $directions] {string cat . $name ( $name )}] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog [file dirname $table]/wrapper_$corner.v
  link_design wrapper
}

# CONSTRAINTS
# The functional SDC with its derates, uncertainties, port drivers and loads.
# The port budgets then count from the clock pins' edges on both sides, as no
# clock tree is declared while it is read, and the clocks are propagated
# after it.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT SLACKS
# Setup and hold slack of the worst path through each sampled port, and the
# earliest and latest clock arrival at the registers without derates
set measured {}
dict for {interface ports} $interfaces {
  foreach name $ports {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      fail "$side has no port $name"
      continue
    }
    dict set measured $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
}
unset_timing_derate
foreach clock $clocks {
  with_output_to_variable text [list report_clock_latency -include_internal_latency -digits 4 -clock [get_clocks $clock]]
  if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $text -> earliest latest]} {
    fail "no clock latency of $clock could be read"
    continue
  }
  dict set measured $clock [list $earliest $latest]
}

if {$side eq "flat"} {
  set stream [open $table w]
  dict for {name values} $measured {
    puts $stream "$name $values"
  }
  close $stream
  exit [expr {[llength $failures] > 0}]
}

# COMPARISON
# The model must give each port's slacks and each clock's latencies within
# the tolerance of the flat timing
set tolerance $::env(PORT_TOLERANCE)
set stream [open $table]
set flat {}
while {[gets $stream line] >= 0} {
  dict set flat [lindex $line 0] [lrange $line 1 2]
}
close $stream

set worst 0.0
set groups [dict merge $interfaces [dict create clocks $clocks]]
dict for {interface names} $groups {
  foreach name $names {
    if {![dict exists $flat $name] || ![dict exists $measured $name]} {
      fail "$name has no figures on both sides"
      continue
    }
    set labels [expr {$interface eq "clocks" ? {earliest latest} : {setup hold}}]
    foreach label $labels flat_value [dict get $flat $name] model_value [dict get $measured $name] {
      set difference [expr {$model_value - $flat_value}]
      set worst [expr {max($worst, abs($difference))}]
      set verdict [expr {abs($difference) <= $tolerance ? "" : " over the tolerance"}]
      puts [format "PORT TIMING %s %-8s %-16s %-8s flat %8.3f model %8.3f difference %+7.3f ns%s" \
        $corner $interface $name $label $flat_value $model_value $difference $verdict]
      if {$verdict ne ""} {
        lappend failures "$name $label"
      }
    }
  }
}

if {[llength $failures]} {
  puts "PORT TIMING FAIL: $corner, [llength $failures] figures missing or over $tolerance ns ([lrange $failures 0 4])"
  exit 1
}
puts [format "PORT TIMING PASS: %s, worst difference %.3f ns against %s ns" $corner $worst $tolerance]
