# KEEP-OUT
# Derived from the core and the keep-out settings as the floorplan derives it,
# and held against the routing obstruction that the floorplan left there
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

set keepout_x [expr {[$core xMax] - int(floor($::env(KEEPOUT_WIDTH) * $core_width / $site_width)) * $site_width}]
set keepout_y [expr {[$core yMax] - int(floor($::env(KEEPOUT_HEIGHT) * $core_height / $row_height)) * $row_height}]
set halo [expr {round($::env(KEEPOUT_HALO) * $dbu)}]
set halo_x [expr {$keepout_x - int(ceil(double($halo) / $site_width)) * $site_width}]
set halo_y [expr {$keepout_y - int(ceil(double($halo) / $row_height)) * $row_height}]
set die_x [$die xMax]
set die_y [$die yMax]

set obstructed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list $halo_x $halo_y $die_x $die_y]} {
    incr obstructed
  }
}
if {!$obstructed} {
  error "no routing obstruction covers the keep-out and halo derived from the settings"
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# OBSTRUCTIONS
# Every layer is cut back to the outline and TopMetal2 is left to the chip.
# The halo stays closed as the macro's own spacing.
proc outside_keepout {x0 y0 x1 y1} {
  global keepout_x keepout_y
  if {$x1 <= $keepout_x || $y1 <= $keepout_y} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  set pieces {}
  if {$x0 < $keepout_x} {
    lappend pieces [list $x0 $y0 $keepout_x $y1]
  }
  if {$y0 < $keepout_y} {
    lappend pieces [list [expr {max($x0, $keepout_x)}] $y0 $x1 $keepout_y]
  }
  return $pieces
}

set raw_lef [open $abstract_raw]
set lef [open $abstract_out w]
set in_obstructions 0
while {[gets $raw_lef line] >= 0} {
  if {!$in_obstructions} {
    puts $lef $line
    if {[regexp {^\s+OBS\s*$} $line]} {
      set in_obstructions 1
      set shapes {}
    }
    continue
  }
  if {[regexp {^\s+LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
    if {![dict exists $shapes $layer]} {
      dict set shapes $layer {}
    }
  } elseif {[regexp {^\s+RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x0 y0 x1 y1]} {
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    dict lappend shapes $layer {*}[outside_keepout $x0 $y0 $x1 $y1]
  } elseif {[regexp {^\s+END\s*$} $line]} {
    dict unset shapes TopMetal2
    dict for {layer boxes} $shapes {
      if {![llength $boxes]} continue
      puts $lef "    LAYER $layer ;"
      foreach box $boxes {
        puts $lef "     RECT  [join [lmap value $box {microns $value}]] ;"
      }
    }
    puts $lef "    LAYER OVERLAP ;"
    puts $lef "     POLYGON  [join [lmap value [list 0 0 $die_x 0 $die_x $keepout_y $keepout_x $keepout_y $keepout_x $die_y 0 $die_y] {microns $value}]] ;"
    puts $lef $line
    set in_obstructions 0
  } else {
    error "unexpected line in the abstract's obstructions: $line"
  }
}
close $raw_lef
close $lef
puts "abstract: keep-out from ([microns $keepout_x], [microns $keepout_y]), halo from ([microns $halo_x], [microns $halo_y]) um"
