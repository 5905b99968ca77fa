lassign $argv out_dir threads sdc_file
set sources [lrange $argv 3 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# LIBRARIES
# The standard cells come first, since the first library sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set memories {512x32 512x16 64x64 256x32 512x64}
foreach size $memories {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

# Wires come from the LEFs and the platform's layer values, not from a wire-load
# model. The platform's views go first where it has them, as sign-off reads them.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size $memories {
  set lef $platform/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
  if {![file exists $lef]} { set lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef }
  read_lef $lef
}
flow_source $platform/setRC.tcl

# CELLS
# The instantiated gates (sg13g2_slgcp_1) are the only clock gates, since gating is
# off and the plain gate is barred. Plain flops for the later scan swap, and no
# three-state, delay, latch or filler cells
set_dont_use {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
  sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# SOURCES
read_rtl -top tucana_desp {*}$sources

# Every module keeps its borders for the counts by unit, and logic is still optimised across them
set_keep_hierarchy -all -across

# Paths between registers get 5% more delay than the constraints' derate, as room for placement
set_layout_estimate -figures {derate 0.05}

# REGISTERS
# Registers keep their names and values until the outline is frozen, so that the
# RTL check of signoff can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
file delete -force $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/tucana_desp.v

# REPORTS
report_results > $out_dir/results.rpt
report_self_check > $out_dir/self_check.rpt
report_cell_usage > $out_dir/cells_by_module.rpt
report_design_area > $out_dir/area.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_check_types -violators > $out_dir/electrical.rpt
write_register_record -flat $out_dir/registers.tsv

# CELLS BY UNIT
# Standard cells only, by the instance path that write_netlist -paths keeps
set units {u_sample u_acq u_trk u_le.u_rf u_le u_ctrl top}
foreach unit $units {
  set cells($unit) 0
  set flops($unit) 0
  set buffers($unit) 0
  set area($unit) 0.0
}
set netlist [open $out_dir/tucana_desp.v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s+(sg13g2_\S+)\s+\\?(\S+)\s+\(} $line -> cell name]} continue
  set unit top
  foreach candidate [lrange $units 0 end-1] {
    if {[string match $candidate.* $name]} {
      set unit $candidate
      break
    }
  }
  if {![info exists cell_area($cell)]} {
    set cell_area($cell) [get_property [get_lib_cells $cell] area]
  }
  incr cells($unit)
  set area($unit) [expr {$area($unit) + $cell_area($cell)}]
  if {[string match sg13g2_*df* $cell]} { incr flops($unit) }
  if {[regexp {^sg13g2_(buf|inv)_} $cell]} { incr buffers($unit) }
}
close $netlist

set report [open $out_dir/units.rpt w]
puts $report [format "%-12s %8s %8s %8s %12s" unit cells flops buffers area_um2]
set total_cells 0
set total_area 0.0
foreach unit $units {
  set shown [expr {$unit eq "u_le" ? "u_le-u_rf" : $unit}]
  puts $report [format "%-12s %8d %8d %8d %12.0f" $shown $cells($unit) $flops($unit) $buffers($unit) $area($unit)]
  incr total_cells $cells($unit)
  set total_area [expr {$total_area + $area($unit)}]
}
puts $report [format "%-12s %8d %8s %8s %12.0f" total $total_cells - - $total_area]
close $report
