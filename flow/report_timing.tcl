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

# failing endpoints by unit
# A unit is the first two levels of the endpoint's name, bus bits folded.
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    regsub -all {\\} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    set unit [join [lrange [split [lindex [split $name /] 0] .] 0 1] .]
    regsub {\$_[A-Z0-9_]+_$} $unit {} unit
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 0.0 0.0]
    }
    lassign [dict get $units $unit] count worst total
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
}
set out [open $report.units w]
puts $out [format "%-48s %9s %10s %10s" unit endpoints "WNS (ps)" "TNS (ps)"]
foreach {unit entry} [lsort -stride 2 -index {1 2} -real $units] {
    lassign $entry count worst total
    puts $out [format "%-48s %9d %10.1f %10.1f" $unit $count $worst $total]
}
close $out
