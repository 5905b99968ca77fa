# LAYOUT
set layout $::env(SCAN_LAYOUT)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $layout
}

# NETLIST
write_verilog $::env(SCAN_NETLIST)
