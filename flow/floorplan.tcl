# LIBRARIES AND NETLIST
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $::env(DESIGN_NAME)

set check_sdc_files [list $::env(SDC_FILE)]
source $::env(CONSTRAINT_CHECK)

# OUTLINE
# The outline is frozen in microns. Cell area is printed only to compare the
# netlist with the routed area that the outline was derived from.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "synthesized cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
set core [$block getCoreArea]
puts [format "die %s um, core %.2f x %.2f um, %d rows" $::env(DIE_AREA) \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] [llength [$block getRows]]]

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 across, 0.42 along the rows)
# rather than the technology's pitches, which miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

source $::env(FLOW_DIR)/save_stage.tcl
