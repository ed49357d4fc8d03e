# constraints behind the tree
# the port delays count from the registers' mean clock arrival, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
source $::env(UOC2_ROUTE_SDC)
estimate_parasitics -placement

# setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(UOC2_FLOW_DIR)/route_report.tcl
report_stage 4_cts
