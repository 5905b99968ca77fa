# KEEP-OUT GEOMETRY
# keepout_boxes returns the keep-out and its halo, each as {xMin yMin xMax
# yMax} in database units, in the die's corner that KEEPOUT_CORNER names
# (northeast or northwest). The keep-out measures KEEPOUT_WIDTH_UM by
# KEEPOUT_HEIGHT_UM from the core's corner or, where those are empty,
# KEEPOUT_WIDTH and KEEPOUT_HEIGHT as shares of the core. Its size is rounded
# down to whole sites and rows and the halo up, so rows end cleanly at the
# halo. The floorplan, the abstract and the checks all take it from here.
proc keepout_setting {name} {
  if {[info exists ::env($name)]} {
    return [string trim $::env($name)]
  }
  return ""
}

proc keepout_boxes {block} {
  set dbu [[$block getDb] getTech]
  set dbu [$dbu getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]

  set width_um [keepout_setting KEEPOUT_WIDTH_UM]
  set height_um [keepout_setting KEEPOUT_HEIGHT_UM]
  if {$width_um ne "" && $height_um ne ""} {
    set sites [expr {int(floor(round($width_um * $dbu) / double($site_width)))}]
    set rows [expr {int(floor(round($height_um * $dbu) / double($row_height)))}]
  } elseif {$width_um eq "" && $height_um eq ""} {
    set sites [expr {int(floor($::env(KEEPOUT_WIDTH) * $core_width / $site_width))}]
    set rows [expr {int(floor($::env(KEEPOUT_HEIGHT) * $core_height / $row_height))}]
  } else {
    error "keep-out: KEEPOUT_WIDTH_UM and KEEPOUT_HEIGHT_UM are set together or not at all"
  }
  set halo [expr {round($::env(KEEPOUT_HALO) * $dbu)}]
  set halo_sites [expr {int(ceil(double($halo) / $site_width))}]
  set halo_rows [expr {int(ceil(double($halo) / $row_height))}]

  set keepout_y [expr {[$core yMax] - $rows * $row_height}]
  set halo_y [expr {$keepout_y - $halo_rows * $row_height}]
  set corner [keepout_setting KEEPOUT_CORNER]
  switch -- $corner {
    northeast {
      set keepout_x [expr {[$core xMax] - $sites * $site_width}]
      set halo_x [expr {$keepout_x - $halo_sites * $site_width}]
      return [list [list $keepout_x $keepout_y [$die xMax] [$die yMax]] \
        [list $halo_x $halo_y [$die xMax] [$die yMax]]]
    }
    northwest {
      set keepout_x [expr {[$core xMin] + $sites * $site_width}]
      set halo_x [expr {$keepout_x + $halo_sites * $site_width}]
      return [list [list [$die xMin] $keepout_y $keepout_x [$die yMax]] \
        [list [$die xMin] $halo_y $halo_x [$die yMax]]]
    }
    default {
      error "keep-out: KEEPOUT_CORNER is '$corner', not northeast or northwest"
    }
  }
}
