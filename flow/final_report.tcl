# the stage reads its extracted parasitics once. they are read again for
# each corner, because a single read leaves fast-corner hold a few ps off
# sign-off's.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(UOC2_FLOW_DIR)/route_report.tcl
report_stage 6_final
