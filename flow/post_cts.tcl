# constraints behind the tree
# the port delays count from the registers' mean clock arrival, which the
# constraints can only find once the tree stands.
set ::clock_tree_built 1
source $::env(UOC2_ROUTE_SDC)

# scan enable left free
# The constraints hold scan_en at 0, which leaves the enable pins of the scan
# flops and clock gates untimed. Sign-off also times shift, so the case is
# lifted here and repair sees the enable paths as well.
unset_case_analysis [get_ports scan_en]

# hold endpoints by kind, before and after the chains are ordered
source $::env(UOC2_FLOW_DIR)/route_report.tcl
estimate_parasitics -placement
puts "hold: endpoints under the margin as stitched: [hold_endpoint_kinds $::env(HOLD_SLACK_MARGIN)]"
source $::env(UOC2_FLOW_DIR)/scan_order.tcl
estimate_parasitics -placement
puts "hold: endpoints under the margin by clock leaf: [hold_endpoint_kinds $::env(HOLD_SLACK_MARGIN)]"

# setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts
