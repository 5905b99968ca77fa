set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
set part $::env(VIEW_PART)
set corner_names {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}

# LIBRARIES
# A timing view takes its own corner alone. The layout and parasitics are
# written with the slow corner, which sign-off also times first.
if {$part eq "layout"} {
  set libraries $::env(SLOW_LIB_FILES)
} else {
  set libraries $::env([string toupper $part]_LIB_FILES)
}
foreach lib $libraries {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
set ::clock_tree_built 1

if {$part eq "layout"} {

  # ABSTRACT
  # Inside a band along the edge the shapes are kept as drawn, so that the
  # pins stay reachable, and beyond it every layer in use is closed. The
  # router's abstract would also close the keep-out corner and TopMetal2, so
  # it is cut back to the macro's L-shaped outline, which an OVERLAP shape
  # traces.
  set abstract_raw $view_dir/logs/${design}_raw.lef
  set abstract_out $view_dir/$design.lef
  write_abstract_lef {*}$::env(ABSTRACT_TOOL_OPTIONS) $abstract_raw
  source $::env(FLOW_DIR)/abstract_outline.tcl

  # NETLIST
  write_verilog -remove_cells $::env(FILL_CELLS) $view_dir/$design.v

  # PARASITICS
  # The platform's rules hold a single model, so every corner gets the same
  # extraction under its own name.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
  foreach {corner kit_name} $corner_names {
    write_spef $view_dir/${design}_$kit_name.spef
  }

  # CONSTRAINTS
  # Both modes as the layout resolves them, port budgets included, so that
  # the files stand without the project's helpers.
  read_spef $view_dir/${design}_[dict get $corner_names slow].spef
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach mode {func shift} {
    write_sdc -mode $mode $view_dir/$design.$mode.sdc
  }

} else {

  # TIMING MODEL
  # Written without the port drivers, which the model would otherwise count
  # into every arc, and from the functional mode.
  set kit_name [dict get $corner_names $part]
  read_spef $view_dir/${design}_$kit_name.spef
  set ::views_without_driver 1
  read_sdc $::env(SDC_FILE)
  write_timing_model -library_name ${design}_$kit_name -cell_name $design $view_dir/${design}_$part.lib
  report_checks -path_delay min_max -format end
}
