source $::env(UOC2_FLOW_DIR)/spares.tcl
source $::env(UOC2_FLOW_DIR)/scan_stitch.tcl
