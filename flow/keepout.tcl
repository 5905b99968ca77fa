source $::env(FLOW_DIR)/open_stage.tcl

# KEEP-OUT BOX
# The frequency synthesizer owns the northeast corner of the die. The box is
# snapped outwards to the site and row grid, so rows end cleanly at the halo.
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

set keepout_x [expr {[$core xMax] - int(floor($::env(KEEPOUT_WIDTH) * $core_width / $site_width)) * $site_width}]
set keepout_y [expr {[$core yMax] - int(floor($::env(KEEPOUT_HEIGHT) * $core_height / $row_height)) * $row_height}]
set halo [expr {round($::env(KEEPOUT_HALO) * $dbu)}]
set halo_x [expr {$keepout_x - int(ceil(double($halo) / $site_width)) * $site_width}]
set halo_y [expr {$keepout_y - int(ceil(double($halo) / $row_height)) * $row_height}]

puts [format "keep-out from (%.2f, %.2f), halo from (%.2f, %.2f) um" \
  [expr {double($keepout_x) / $dbu}] [expr {double($keepout_y) / $dbu}] \
  [expr {double($halo_x) / $dbu}] [expr {double($halo_y) / $dbu}]]

# PLACEMENT BLOCKAGE
set blockage [odb::dbBlockage_create $block $halo_x $halo_y [$die xMax] [$die yMax]]

# ROUTING BLOCKAGE ON EVERY LAYER
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $halo_x $halo_y [$die xMax] [$die yMax]
  }
}

# ROWS
# Rows that reach into the halo are cut back to its west side, so that no
# rail, tap or filler is ever drawn there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $halo_y || [$box xMax] <= $halo_x} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {($halo_x - [lindex $origin 0]) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  }
}

source $::env(FLOW_DIR)/save_stage.tcl
