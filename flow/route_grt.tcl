source $::env(UOC2_FLOW_DIR)/route_report.tcl

# slew and load after hold repair
# Hold repair pads paths with weak delay cells and does not look at their
# load, so one HB1xp67 was left on 27 fF of wire (limit 23 fF). Design repair
# runs once more with a margin before detailed routing.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_electrical.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt

# overflow after the last incremental route
# the router reports overflow without failing, so the stage counts the
# congested gcell edges itself and stops before the database is written.
set overflow 0
set edges 0
foreach name {congestion_post_electrical congestion_post_recover_power congestion_post_repair_timing congestion} {
  set path $::env(REPORTS_DIR)/$name.rpt
  if {[file exists $path]} {
    break
  }
}
if {[file exists $path]} {
  set report [open $path]
  foreach line [split [read $report] "\n"] {
    if {[regexp {congestion:(\d+)} $line -> tracks]} {
      incr overflow $tracks
      incr edges
    }
  }
  close $report
}
set summary [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt a]
puts $summary "overflow_tracks $overflow"
close $summary
puts "route: $overflow tracks of overflow on $edges gcell edges ([file tail $path])"
if {$overflow > 0} {
  error "route: global routing left $overflow tracks of overflow"
}
