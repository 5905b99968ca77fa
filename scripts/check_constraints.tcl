# DESIGN
# Sourced in a flow after the design is linked, with check_sdc_files set. Run
# alone, it loads env(CHECK_NETLIST), a netlist or a DEF, at the slow corner
if {[ord::get_db_block] eq "NULL"} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set memories {512x32 512x16 64x64 256x32 512x64}
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach size $memories {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  }
  if {[file extension $::env(CHECK_NETLIST)] eq ".def"} {
    # The platform's views where it has them, as sign-off reads them
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    foreach size $memories {
      set lef $platform/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
      if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef }
      read_lef $lef
    }
    read_def $::env(CHECK_NETLIST)
  } else {
    read_verilog $::env(CHECK_NETLIST)
    link_design tucana_desp
  }
  set check_sdc_files $::env(CHECK_SDC)
}

# UNMATCHED NAMES
# Each query records every pattern of its own that finds nothing, unless it was asked with -quiet
set ::check_unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::check_plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::check_plain_QUERY {*}$args]
    if {"-quiet" in $args || "-of_objects" in $args} { return $found }
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    foreach pattern $patterns {
      if {![llength [::check_plain_QUERY -quiet {*}$options $pattern]]} {
        lappend ::check_unmatched "QUERY $pattern"
      }
    }
    return $found
  }]
}

set failures {}
foreach sdc $check_sdc_files {
  if {[catch {read_sdc $sdc} message]} { lappend failures "$sdc: $message" }
}

foreach query $queries {
  rename ::$query {}
  rename ::check_plain_$query ::$query
}
foreach item [lsort -unique $::check_unmatched] { lappend failures "matches nothing: $item" }

# GAPS
# Asynchronous inputs have no input delay on purpose, so that check is left out,
# and an endpoint that a set_max_delay bounds counts as constrained
with_output_to_variable gaps {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks -clock_gating
}
puts $gaps
set warning ""
foreach line [split $gaps "\n"] {
  if {[string match "Warning*" $line]} {
    set warning [string trim $line]
    if {![string match "*unconstrained endpoints*" $warning]} { lappend failures $warning }
  } elseif {[string match "*unconstrained endpoints*" $warning] && [string trim $line] ne ""} {
    set endpoint [string trim $line]
    set bounded 0
    foreach path [find_timing_paths -to [sta::find_pin $endpoint] -path_delay max] {
      if {[$path slack] < 1e10} { set bounded 1 }
    }
    if {!$bounded} { lappend failures "unconstrained endpoint $endpoint" }
  }
}

# CLOCK PIN SKEW
# Paths between the two clocks carry the 300 ps pin skew of the integration
# notes on top of the clocks' own uncertainty, in both directions and modes
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  foreach {kind least} {min 0.35 max 0.55} {
    with_output_to_variable text {
      report_checks -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $kind
    }
    if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+inter-clock uncertainty} $text -> value]} {
      lappend failures "no inter-clock uncertainty on the $kind path from $launch to $capture"
    } elseif {abs($value) < $least - 1e-6} {
      lappend failures "inter-clock uncertainty [expr {abs($value)}] ns on the $kind path from $launch to $capture, below $least ns"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures { puts "CONSTRAINTS: $failure" }
  puts "CONSTRAINTS FAIL: [llength $failures] problems in $check_sdc_files"
  exit 1
}
puts "CONSTRAINTS PASS: $check_sdc_files"

# WORST PATHS
# Only where env(CHECK_REPORT) names a file
if {[info exists ::env(CHECK_REPORT)]} {
  set report [open $::env(CHECK_REPORT) w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    array unset worst
    foreach path [find_timing_paths -path_delay max -to $clock -group_path_count 1 -endpoint_path_count 1] {
      set role [$path check_role]
      set slack [expr {[$path slack] * 1e9}]
      if {![info exists worst($role)] || $slack < [lindex $worst($role) 0]} {
        set worst($role) [list $slack [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
      }
    }
    foreach role [lsort [array names worst]] {
      lassign $worst($role) slack start end
      puts $report [format "worst %s slack %s %.3f ns, from %s to %s" $role $name $slack $start $end]
    }
  }
  close $report
  report_checks -path_delay max -group_path_count 5 -format end >> $::env(CHECK_REPORT)
  report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> $::env(CHECK_REPORT)
  report_checks -path_delay min -group_path_count 3 -format end >> $::env(CHECK_REPORT)
}
