# WIRING FAULTS
# laypnr's check_wiring counts opens, dead ends, rings and joints by metal
# alone, lists every one of them in the log and returns their number
proc wiring_faults {} {
  return [check_wiring -verbose]
}
