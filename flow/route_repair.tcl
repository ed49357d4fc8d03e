# electrical repair on the routed wires
# Repair before routing works on estimates with a margin, so a net that the
# router takes around a crowded channel can still break the slew limit. The
# routed design is extracted and repaired with a small margin, and the nets of
# every cell that was added, resized or moved are routed again, for up to
# three rounds.
# The extraction is read back for each corner, because the session's own
# extraction reaches only one of them and then shows no slew violation.
proc extract_corners {} {
  set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc electrical_violations {when} {
  set slew [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  puts "route repair: $slew slew and $cap capacitance violations $when"
  if {$slew + $cap > 0} {
    report_check_types -max_slew -max_capacitance -violators
  }
  return [expr {$slew + $cap}]
}

proc reroute_changed {cells_before} {
  set block [ord::get_db_block]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "route repair: [dict size $touched] nets routed again"
}

extract_corners
set round 0
while {[electrical_violations "after detailed routing, round $round"] > 0 && $round < 3} {
  incr round
  set block [ord::get_db_block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  detailed_placement
  reroute_changed $cells_before
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

  extract_corners
}
