# KEEP-OUT
# Derived from the core and the keep-out settings as the floorplan derives it,
# and held against the routing obstruction that the floorplan left there
source $::env(FLOW_DIR)/keepout_box.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x [$die xMax]
set die_y [$die yMax]
lassign [keepout_boxes $block] keepout_box halo_box

set obstructed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $halo_box} {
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
  lassign $::keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
  if {$x1 <= $keepout_x0 || $x0 >= $keepout_x1 || $y1 <= $keepout_y0 || $y0 >= $keepout_y1} {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  set pieces {}
  if {$x0 < $keepout_x0} {
    lappend pieces [list $x0 $y0 $keepout_x0 $y1]
  }
  if {$x1 > $keepout_x1} {
    lappend pieces [list $keepout_x1 $y0 $x1 $y1]
  }
  if {$y0 < $keepout_y0} {
    lappend pieces [list [expr {max($x0, $keepout_x0)}] $y0 [expr {min($x1, $keepout_x1)}] $keepout_y0]
  }
  return $pieces
}

# The die less the keep-out, which reaches the die's top edge in its corner
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
switch -- $::env(KEEPOUT_CORNER) {
  northeast {
    set outline [list 0 0 $die_x 0 $die_x $keepout_y0 $keepout_x0 $keepout_y0 $keepout_x0 $die_y 0 $die_y]
  }
  northwest {
    set outline [list 0 0 $die_x 0 $die_x $die_y $keepout_x1 $die_y $keepout_x1 $keepout_y0 0 $keepout_y0]
  }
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
    puts $lef "     POLYGON  [join [lmap value $outline {microns $value}]] ;"
    puts $lef $line
    set in_obstructions 0
  } else {
    error "unexpected line in the abstract's obstructions: $line"
  }
}
close $raw_lef
close $lef
puts "abstract: keep-out in the $::env(KEEPOUT_CORNER) corner from ([join [lmap value $keepout_box {microns $value}] {, }])\
  um, halo from ([join [lmap value $halo_box {microns $value}] {, }]) um"
