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

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set library [lindex [[ord::get_db] getLibs] 0]

# CELL AREA
# Each flop is counted at the area of its scan twin, since the swap comes
# before placement.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set scan_area [expr {$scan_area + double([$twin_master getWidth]) * [$twin_master getHeight] / $dbu / $dbu - $area}]
    incr flop_count
  }
}

# CORE SIZE
# Solve a*W^2 - (kw*W + halo) * (kh*a*W + halo) = usable area for the width W.
set ratio $::env(CORE_ASPECT_RATIO)
set kw $::env(KEEPOUT_WIDTH)
set kh $::env(KEEPOUT_HEIGHT)
set halo $::env(KEEPOUT_HALO)
set needed [expr {($cell_area + $scan_area) * $::env(CELL_GROWTH) + $macro_area}]
set usable [expr {$needed / ($::env(CORE_UTILIZATION) / 100.0)}]
set qa [expr {$ratio * (1.0 - $kw * $kh)}]
set qb [expr {-$halo * ($kw + $kh * $ratio)}]
set qc [expr {-$halo * $halo - $usable}]
set width [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

set site [$library findSite $::env(PLACE_SITE)]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil($width / $site_width) * $site_width}]
set core_height [expr {ceil($width * $ratio / $row_height) * $row_height}]

puts [format "cells %.0f um2 (%d flops, scan swap adds %.0f um2), macros %.0f um2" \
  $cell_area $flop_count $scan_area $macro_area]
puts [format "needed %.0f um2 at growth %.2f, usable core %.0f um2 at %s%%" \
  $needed $::env(CELL_GROWTH) $usable $::env(CORE_UTILIZATION)]
puts [format "core %.2f x %.2f um" $core_width $core_height]

# OUTLINE
# The margin is rounded up to whole sites and rows, since the rows start on
# the row grid counted from the die's origin.
set margin_x [expr {ceil($::env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {ceil($::env(CORE_MARGIN) / $row_height) * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]] \
  -site $::env(PLACE_SITE)

# TRACKS
# Metal1 to Metal5 follow the cells' grid (0.48 across, 0.42 along the rows)
# rather than the technology's pitches, which miss the cell pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

source $::env(FLOW_DIR)/save_stage.tcl
