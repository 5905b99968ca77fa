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

# DEF PINS AND KEEP-OUT
# Read as text from the final DEF, which the abstract must agree with
set def [open $::env(VIEW_DEF)]
set section ""
set def_pins {}
set keepout {}
while {[gets $def line] >= 0} {
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^(PINS|BLOCKAGES) } $line -> section]} {
  } elseif {[regexp {^END (PINS|BLOCKAGES)} $line]} {
    if {$section eq "BLOCKAGES"} break
    set section ""
  } elseif {$section eq "PINS" && [regexp {^\s+- (\S+) \+ NET} $line -> pin]} {
    lappend def_pins $pin
  } elseif {$section eq "BLOCKAGES" && [regexp {^\s+- LAYER (\S+) RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> layer x0 y0 x1 y1]} {
    dict set keepout $layer [list $x0 $y0 $x1 $y1]
  }
}
close $def
set def_pins [lsort $def_pins]
set def_signal_pins [lsort [lsearch -all -inline -not -regexp $def_pins {^(VDD|VSS)$}]]
if {![dict size $keepout]} {
  fail "the DEF has no routing blockage"
}

# ABSTRACT
read_lef $::env(TECH_LEF)
read_lef $view_dir/$design.lef
set tech [ord::get_db_tech]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$design.lef has no macro $design"
  finish
}
if {[$master getWidth] != [lindex $die 2] || [$master getHeight] != [lindex $die 3]} {
  fail "$design.lef is [$master getWidth] by [$master getHeight], the DEF's die [lrange $die 2 3]"
}

set lef_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  lappend lef_pins $name
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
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

# KEEP-OUT OBSTRUCTIONS
# Points on a grid across the keep-out must each lie in an obstruction of
# every routing layer
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {![dict exists $keepout $name]} {
    fail "the DEF has no blockage on $name"
    continue
  }
  lassign [dict get $keepout $name] x0 y0 x1 y1
  set open 0
  for {set i 0} {$i <= 20} {incr i} {
    for {set j 0} {$j <= 20} {incr j} {
      set x [expr {$x0 + 1 + ($x1 - $x0 - 2) * $i / 20}]
      set y [expr {$y0 + 1 + ($y1 - $y0 - 2) * $j / 20}]
      set covered 0
      foreach rect [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}] {
        lassign $rect a b c d
        if {$x >= $a && $x <= $c && $y >= $b && $y <= $d} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        incr open
      }
    }
  }
  if {$open} {
    fail "$design.lef leaves $open of 441 keep-out points open on $name"
  }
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
puts "VIEWS PASS: [llength $files] files, [llength $def_pins] pins, keep-out closed on every routing layer"
