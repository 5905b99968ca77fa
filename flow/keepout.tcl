source $::env(FLOW_DIR)/open_stage.tcl

# KEEP-OUT BOX
# The frequency synthesizer owns one corner of the die (KEEPOUT_CORNER). The
# box is snapped outwards to the site and row grid, so rows end cleanly at the
# halo.
source $::env(FLOW_DIR)/keepout_box.tcl
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
lassign [keepout_boxes $block] keepout_box halo_box

puts [format "keep-out %s from (%.2f, %.2f) to (%.2f, %.2f), halo from (%.2f, %.2f) to (%.2f, %.2f) um" \
  $::env(KEEPOUT_CORNER) {*}[lmap value [concat $keepout_box $halo_box] {expr {double($value) / $dbu}}]]

# PLACEMENT BLOCKAGE
set blockage [odb::dbBlockage_create $block {*}$halo_box]

# ROUTING BLOCKAGE ON EVERY LAYER
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$halo_box
  }
}

# ROWS
# Rows that reach into the halo are cut back to its side that faces the core,
# so that no rail, tap or filler is ever drawn there.
lassign $halo_box halo_x0 halo_y0 halo_x1 halo_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $halo_y0 || [$box xMax] <= $halo_x0 || [$box xMin] >= $halo_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  if {[$box xMin] < $halo_x0} {
    # The halo lies east of the row's start: the row keeps its west part
    set start [lindex $origin 0]
    set sites [expr {($halo_x0 - $start) / $site_width}]
  } else {
    # The halo covers the row's start: the row keeps its east part
    set start $halo_x1
    set sites [expr {([$box xMax] - $halo_x1) / $site_width}]
  }
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  }
}

source $::env(FLOW_DIR)/save_stage.tcl
