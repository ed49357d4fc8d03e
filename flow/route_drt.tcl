source $::env(UOC2_FLOW_DIR)/route_repair.tcl

set markers 0
if {[file exists $::env(REPORTS_DIR)/5_route_drc.rpt]} {
  set report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
puts "route: $markers router violations"
