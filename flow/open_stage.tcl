foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
