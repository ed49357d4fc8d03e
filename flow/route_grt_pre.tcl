source $::env(UOC2_FLOW_DIR)/route_layers.tcl

# reports of an earlier run would stand in for missing ones
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
