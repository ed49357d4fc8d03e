source $::env(UOC2_FLOW_DIR)/route_report.tcl

# slew and load after hold repair
# Hold repair pads paths with weak delay cells and does not look at their
# load, so one HB1xp67 was left on 27 fF of wire (limit 23 fF). Design repair
# runs once more with a margin before detailed routing.
# The router writes the congestion markers of an earlier route into its
# report when a later route stores none (run G1: one edge shown one track
# over, on a route without overflow), so the stage drops them before each
# route whose report it reads.
proc drop_route_markers {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
  }
}

global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
drop_route_markers
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_electrical.rpt
estimate_parasitics -global_routing
report_stage 5_1_grt

# overflow after the last incremental route
# The router reports overflow without failing, so the stage counts the
# tracks over capacity in the markers that the last route stored, and stops
# before the database is written. A route that stores none writes no report.
# An incremental route that leaves overflow is followed by one whole route
# before the stage gives up.
proc marker_tracks {category} {
  set tracks 0
  foreach marker [$category getMarkers] {
    if {[regexp {congestion:(\d+)} [$marker getComment] -> count]} {
      incr tracks $count
    }
  }
  foreach inner [$category getMarkerCategories] {
    incr tracks [marker_tracks $inner]
  }
  return $tracks
}

proc overflow_tracks {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$category eq "NULL"} {
    return 0
  }
  return [marker_tracks $category]
}

set route post_electrical
set overflow [overflow_tracks]
if {$overflow > 0} {
  puts "route: $overflow tracks of overflow after the incremental routes, routing again"
  set route post_reroute
  drop_route_markers
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_reroute.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
  report_stage 5_1_grt
  set overflow [overflow_tracks]
}
set summary [open $::env(REPORTS_DIR)/5_1_grt_timing.rpt a]
puts $summary "overflow_tracks $overflow"
close $summary
puts "route: $overflow tracks of overflow after the route $route"
if {$overflow > 0} {
  error "route: global routing left $overflow tracks of overflow"
}
