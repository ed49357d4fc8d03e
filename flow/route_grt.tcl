source $::env(UOC2_FLOW_DIR)/route_report.tcl
report_stage 5_1_grt
