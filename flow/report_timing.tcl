read_db $::env(PNR_IN)
foreach lib $::env(PNR_SLOW_LIBS) {
    read_liberty $lib
}
read_sdc $::env(PNR_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# setup and hold at the slow corner, placement parasitics
set report $::env(PNR_REPORT)
set out [open $report w]
puts $out "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $out "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $out "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
close $out

report_checks -path_delay max -group_path_count 400 -format end > $report.paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report.worst
check_setup -verbose > $report.check_setup
