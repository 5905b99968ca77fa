foreach lib [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# MODES AND CORNERS
# Both modes are timed together, so that hold is also repaired on the paths
# that only the shift mode checks, such as the raw resets into their
# synchronisers. Scenes are named MODE_CORNER.
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
}
read_modes
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
}

proc report_scenes {} {
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "%-10s worst setup %7.3f ns, worst hold %7.3f ns" $scene \
      [worst_slack -scene $scene -max] [worst_slack -scene $scene -min]]
  }
}
