set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
set corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "VIEWS: $text"
}

proc differ {found expected} {
  set missing [lmap name $expected {expr {$name in $found ? [continue] : $name}}]
  set extra [lmap name $found {expr {$name in $expected ? [continue] : $name}}]
  return "missing {[lrange $missing 0 4]}, extra {[lrange $extra 0 4]}"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "VIEWS FAIL: [llength $::failures] problems"
    exit 1
  }
}

# FILES
set files [list $design.lef $design.v $design.func.sdc $design.shift.sdc]
foreach {corner kit_name} $corners {
  lappend files ${design}_$corner.lib ${design}_$kit_name.spef
}
foreach name $files {
  if {![file exists $view_dir/$name]} {
    fail "$name is missing"
  } elseif {[file size $view_dir/$name] == 0} {
    fail "$name is empty"
  }
}
finish

# DEF PINS AND BLOCKAGES
# Read as text from the final DEF, which the abstract must agree with
set def [open $::env(VIEW_DEF)]
set section ""
set def_pins {}
set blockages {}
set floorplan {}
while {[gets $def line] >= 0} {
  if {[regexp {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA|ROW) } $line]} {
    lappend floorplan $line
  }
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
  } elseif {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^(PINS|BLOCKAGES) } $line -> section]} {
  } elseif {[regexp {^END (PINS|BLOCKAGES)} $line]} {
    if {$section eq "BLOCKAGES"} break
    set section ""
  } elseif {$section eq "PINS" && [regexp {^\s+- (\S+) \+ NET} $line -> pin]} {
    lappend def_pins $pin
  } elseif {$section eq "BLOCKAGES" && [regexp {^\s+- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> layer x0 y0 x1 y1]} {
    dict lappend blockages $layer [list $x0 $y0 $x1 $y1]
  }
}
close $def
set def_pins [lsort $def_pins]
set def_signal_pins [lsort [lsearch -all -inline -not -regexp $def_pins {^(VDD|VSS)$}]]
if {![info exists def_units] || ![info exists die] || ![dict size $blockages]} {
  fail "the DEF lacks its units, die or routing blockages"
  finish
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $view_dir/$design.lef
set tech [ord::get_db_tech]
if {[$tech getDbUnitsPerMicron] != $def_units} {
  fail "the technology has [$tech getDbUnitsPerMicron] database units per micron, the DEF $def_units"
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef has no macro $design"
  finish
}
if {[$master getWidth] != [lindex $die 2] || [$master getHeight] != [lindex $die 3]} {
  fail "$design.lef is [$master getWidth] by [$master getHeight], the DEF's die [lrange $die 2 3]"
}

proc box_list {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# True if two boxes share area, not only an edge
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Every shape of the abstract by layer, pins and obstructions alike
set shapes {}
set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  foreach box $boxes {
    dict lappend shapes [[$box getTechLayer] getName] [box_list $box]
  }
  if {$name in {VDD VSS}} {
    set expected [dict get {VDD POWER VSS GROUND} $name]
    if {[$mterm getSigType] ne $expected} {
      fail "$name is [$mterm getSigType], not $expected"
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "$name has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
    if {[llength $boxes] == 0} {
      fail "$name has no shape"
    }
    continue
  }

  # A signal pin must touch the outline
  set on_edge 0
  foreach box $boxes {
    if {[$box xMin] == 0 || [$box yMin] == 0 || [$box xMax] == [$master getWidth] || [$box yMax] == [$master getHeight]} {
      set on_edge 1
    }
  }
  if {!$on_edge} {
    fail "pin $name does not reach the edge"
  }
}
set lef_pins [lsort $lef_pins]
if {$lef_pins ne $def_pins} {
  fail "$design.lef pins differ from the DEF's: [differ $lef_pins $def_pins]"
}
foreach box [$master getObstructions] {
  dict lappend shapes [[$box getTechLayer] getName] [box_list $box]
}

# NETLIST
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
if {[catch {read_verilog $view_dir/$design.v; link_design $design} message]} {
  fail "$design.v does not link: $message"
  finish
}
set netlist_pins [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {$netlist_pins ne $def_signal_pins} {
  fail "$design.v ports differ from the DEF's signal pins: [differ $netlist_pins $def_signal_pins]"
}

# KEEP-OUT
# From the settings, as the floorplan derives it, on the DEF's die and rows.
# The DEF must block every routing layer over exactly its halo. The die and
# rows are read from a copy without components or nets, which a netlist that
# differs from the DEF's would stop.
set floorplan_file [file tempfile floorplan_path .def]
puts $floorplan_file [join [concat $floorplan {{END DESIGN}}] \n]
close $floorplan_file
set read_failed [catch {read_def -floorplan_initialize $floorplan_path} message]
file delete $floorplan_path
if {$read_failed} {
  fail "the DEF's die and rows do not read: $message"
  finish
}
source $::env(FLOW_DIR)/keepout_box.tcl
lassign [keepout_boxes [ord::get_db_block]] keepout halo_box
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1

# OUTLINE
# The OVERLAP shapes must cover exactly the die less the keep-out. Each cell of
# the grid that their edges and the outline's corners span is judged at its
# centre, so the comparison is exact.
set outline {}
if {[dict exists $shapes OVERLAP]} {
  set outline [dict get $shapes OVERLAP]
}
set xs [list 0 $keepout_x0 $keepout_x1 [lindex $die 2]]
set ys [list 0 $keepout_y0 $keepout_y1 [lindex $die 3]]
foreach box $outline {
  lappend xs [lindex $box 0] [lindex $box 2]
  lappend ys [lindex $box 1] [lindex $box 3]
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set wrong_cells 0
for {set i 1} {$i < [llength $xs]} {incr i} {
  for {set j 1} {$j < [llength $ys]} {incr j} {
    set cell [list [lindex $xs $i-1] [lindex $ys $j-1] [lindex $xs $i] [lindex $ys $j]]
    set in_macro [expr {[overlaps $cell $die] && ![overlaps $cell $keepout]}]
    set covered 0
    foreach box $outline {
      if {[overlaps $cell $box]} {
        set covered 1
        break
      }
    }
    if {$covered != $in_macro} {
      incr wrong_cells
    }
  }
}
if {![llength $outline]} {
  fail "$design.lef has no OVERLAP outline"
} elseif {$wrong_cells} {
  fail "$design.lef has an OVERLAP outline that is not the die less the keep-out ($wrong_cells grid cells differ)"
}

# KEEP-OUT AND TOPMETAL2
# No layer may hold a shape inside the keep-out, and TopMetal2 none at all
dict for {layer boxes} $shapes {
  if {$layer eq "OVERLAP"} continue
  set inside [llength [lmap box $boxes {expr {[overlaps $box $keepout] ? 1 : [continue]}}]]
  if {$inside} {
    fail "$design.lef has $inside shapes inside the keep-out on $layer"
  }
}
if {[dict exists $shapes TopMetal2]} {
  fail "$design.lef has [llength [dict get $shapes TopMetal2]] shapes on TopMetal2"
}

# The layout itself must still block every routing layer over the halo
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {![dict exists $blockages $name]} {
    fail "the DEF has no blockage on $name"
  } elseif {$halo_box ni [dict get $blockages $name]} {
    fail "the DEF has no blockage on $name over the keep-out's halo from the settings"
  }
}

# PARASITICS
foreach {corner kit_name} $corners {
  if {[catch {read_spef $view_dir/${design}_$kit_name.spef} message]} {
    fail "${design}_$kit_name.spef does not read: $message"
  }
}

# CONSTRAINTS
foreach mode {func shift} {
  if {[catch {read_sdc -mode $mode $view_dir/$design.$mode.sdc} message]} {
    fail "$design.$mode.sdc does not read: $message"
    continue
  }
  set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
  if {$clocks ne {axi_clk core_clk}} {
    fail "$design.$mode.sdc defines the clocks {$clocks}"
  }
}

# TIMING MODELS
foreach {corner kit_name} $corners {
  if {[catch {read_liberty $view_dir/${design}_$corner.lib} message]} {
    fail "${design}_$corner.lib does not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$kit_name/$design]
  if {$cell eq ""} {
    fail "${design}_$corner.lib has no cell ${design}_$kit_name/$design"
    continue
  }
  set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
  if {$lib_pins ne $def_signal_pins} {
    fail "${design}_$corner.lib pins differ from the DEF's signal pins: [differ $lib_pins $def_signal_pins]"
  }
}

finish
puts "VIEWS PASS: [llength $files] files, [llength $def_pins] pins, L-shaped outline, keep-out and TopMetal2 open"
