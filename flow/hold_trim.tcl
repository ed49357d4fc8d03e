source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(UOC2_FLOW_DIR)/route_layers.tcl

# the stage's settings
# The hold margin is the flow's. Each buffer whose strings' slack at the
# fast corner keeps the margin and the guard without it is taken out. The
# guard covers the wire that the driver then sees in place of the buffer's
# input pin, and the setup floor keeps buffers whose driver also starts a
# path near the setup limit at the slow corner.
set margin $::env(HOLD_SLACK_MARGIN)
set guard $::env(HOLD_TRIM_GUARD)
set setup_floor $::env(HOLD_TRIM_SETUP_FLOOR)
set rounds $::env(HOLD_TRIM_ROUNDS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_4_hold.log w]

remove_fillers

# extraction for both corners
proc extract_corners {} {
  set spef $::env(RESULTS_DIR)/5_4_hold.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc stage_figures {when} {
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr buffers
    }
  }
  set line [format "%-24s hold buffers %5d  setup slow %6.1f  hold fast %6.1f  hold slow %6.1f  slew %d  cap %d" \
    $when $buffers [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
    [worst_slack -min -corner slow] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  puts $::report $line
  flush $::report
  puts "hold trim: $line"
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# hold strings
# A string is a run of hold buffers, each driving only the next. Every path
# through one of its buffers runs through all of them, so they share one
# slack, which the buffers taken out may spend.
proc hold_strings {} {
  set block [ord::get_db_block]
  set next_of [dict create]
  set has_previous [dict create]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    lappend buffers $inst
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] == 1 && [llength [$net getBTerms]] == 0} {
      set load [[lindex $inputs 0] getInst]
      if {[string match hold* [$load getName]]} {
        dict set next_of [$inst getName] $load
        dict set has_previous [$load getName] 1
      }
    }
  }
  set strings {}
  foreach inst $buffers {
    if {[dict exists $has_previous [$inst getName]]} {
      continue
    }
    set string [list $inst]
    while {[dict exists $next_of [[lindex $string end] getName]]} {
      lappend string [dict get $next_of [[lindex $string end] getName]]
    }
    lappend strings $string
  }
  return $strings
}

# delay of a buffer at the fast corner, from its input to its output pin
proc buffer_delay {inst} {
  set in_pin [sta_pin [input_iterm $inst]]
  set out_pin [sta_pin [output_iterm $inst]]
  set delay 1e30
  foreach edge {rise fall} {
    set before [get_property $in_pin arrival_min_$edge]
    set after [get_property $out_pin arrival_min_$edge]
    set delay [expr {min($delay, $after - $before)}]
  }
  return $delay
}

# buffers that can go
# The slack through the string is the worst hold slack at any of its pins.
# Its buffers are taken out shortest delay first while their delays, the
# guard and the margin fit in it. A string whose driver has little setup
# slack at the slow corner keeps every buffer.
proc removable {strings} {
  set chosen {}
  foreach string $strings {
    set slack 1e30
    foreach inst $string {
      set slack [expr {min($slack, [get_property [sta_pin [output_iterm $inst]] slack_min])}]
    }
    set driver_net [[input_iterm [lindex $string 0]] getNet]
    if {$driver_net eq "NULL"} {
      continue
    }
    # A string on an input port keeps its first buffer, which is then the
    # port's own buffer, because every port must meet a buffer.
    if {[llength [$driver_net getBTerms]] > 0} {
      set string [lrange $string 1 end]
    }
    set driver_setup 1e30
    foreach iterm [$driver_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_setup [get_property [sta_pin $iterm] slack_max]
      }
    }
    if {$driver_setup < $::setup_floor} {
      continue
    }
    set budget [expr {$slack - $::margin - $::guard}]
    set delays {}
    foreach inst $string {
      lappend delays [list $inst [buffer_delay $inst]]
    }
    foreach pair [lsort -real -index 1 $delays] {
      lassign $pair inst delay
      if {$delay > $budget} {
        break
      }
      set budget [expr {$budget - $delay}]
      lappend chosen $inst
    }
  }
  return $chosen
}

# nets that lose their wire once a buffer goes
proc buffer_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [list [input_iterm $inst] [output_iterm $inst]] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc route_changed {names} {
  set drc_report $::env(REPORTS_DIR)/5_4_hold_drc.rpt
  destroy_wires $names
  global_route -end_incremental
  # A violation that the router leaves between a changed net and an old one
  # (route run M6: an end-of-line spacing on M6) stays through further calls
  # on the same wires and through routing its own nets again, so the nets of
  # every cell within a few microns of it are routed again as well.
  for {set call 1} {1} {incr call} {
    detailed_route -output_drc $drc_report \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set nets [marker_nets $drc_report [expr {2.0 * $call}]]
    if {[llength $nets] == 0 || $call == 3} {
      break
    }
    puts $::report "router violations, [llength $nets] nets around them routed again"
    global_route -start_incremental
    destroy_wires $nets
    global_route -end_incremental
  }
}

# nets of each violation, and of the cells within the window (um) of it
proc marker_nets {path window} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set margin [expr {round($window * $microns)}]
  set nets {}
  set boxes {}
  set drc [open $path]
  foreach line [split [read $drc] "\n"] {
    set line [string trim $line]
    if {[string match "srcs:*" $line]} {
      foreach source [lrange $line 1 end] {
        if {[string match "net:*" $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $microns) - $margin}] [expr {round($y0 * $microns) - $margin}] \
        [expr {round($x1 * $microns) + $margin}] [expr {round($y1 * $microns) + $margin}]]
    }
  }
  close $drc
  if {[llength $boxes] == 0} {
    return [lsort -unique $nets]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach window_box $boxes {
      lassign $window_box x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend nets [$net getName]
        }
      }
    }
  }
  return [lsort -unique $nets]
}

proc drc_markers {path} {
  set markers 0
  set drc [open $path]
  foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $drc
  return $markers
}

# cells that repair adds, resizes or moves, and the nets of their pins
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc changed_nets {before} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

# constraints on the extracted layout
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick from the timing at hand, so they are read only
# once the layout is extracted, as sign-off reads them.
extract_corners
set ::clock_tree_built 1
read_sdc $::env(UOC2_ROUTE_SDC)
unset_case_analysis [get_ports scan_en]
stage_figures "routed"
source $::env(UOC2_FLOW_DIR)/clock_slew.tcl

# removal rounds
for {set round 1} {$round <= $rounds} {incr round} {
  set chosen [removable [hold_strings]]
  puts $report "round $round: [llength $chosen] hold buffers to take out"
  if {[llength $chosen] == 0} {
    break
  }
  set nets [buffer_nets $chosen]
  set names {}
  foreach inst $chosen {
    lappend names [$inst getName]
  }
  global_route -start_incremental
  # an empty list would take out every buffer, the clock tree's too
  remove_buffers {*}$names
  route_changed $nets
  extract_corners
  stage_figures "round $round removed"
}

# repair of what is still short
# Hold repair on the extracted wires, at the flow's margin, then design
# repair for slew and load. New and moved cells have their nets routed again.
for {set round 1} {1} {incr round} {
  set short [llength [find_timing_paths -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts $report "repair $round: $short ends under the hold margin, $electrical slew and load violations"
  if {($short == 0 && $electrical == 0) || $round > 3} {
    break
  }
  set before [cell_state]
  global_route -start_incremental
  if {$short > 0} {
    repair_timing -hold -hold_margin $margin {*}$::env(UOC2_HOLD_REPAIR_ARGS) -verbose
  }
  if {$electrical > 0} {
    repair_design -slew_margin 10 -cap_margin 10
  }
  detailed_placement
  route_changed [changed_nets $before]
  extract_corners
  stage_figures "repair $round"
}

if {$short > 0 || $electrical > 0} {
  error "hold trim: $short ends under the hold margin and $electrical slew and load violations left"
}

# fill and save
filler_placement $::env(FILL_CELLS)
check_placement
# a stage that routed nothing keeps the route stage's report
set drc_report $::env(REPORTS_DIR)/5_4_hold_drc.rpt
if {![file exists $drc_report]} {
  set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
}
set markers [drc_markers $drc_report]
puts $report "router violations $markers"
close $report
write_db $::env(RESULTS_DIR)/5_4_hold.odb
if {$markers > 0} {
  error "hold trim: $markers router violations"
}
source $::env(UOC2_FLOW_DIR)/check_routed.tcl
