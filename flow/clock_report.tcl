foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
set layout $::env(CLOCK_IN)
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

set ::clock_tree_built 1
source $::env(CLOCK_SDC)
source $::env(CLOCK_RC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# the tree is judged without derates, which sign-off adds to its slacks alone.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach cell [get_cells -quiet -hierarchical -filter "is_memory==1" *] {
  set_timing_derate -early 1.0 -cell_delay $cell
  set_timing_derate -late 1.0 -cell_delay $cell
}

# registers on port paths
set port_registers [dict create]
foreach {direction paths} [list \
    from [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] \
    to [find_timing_paths -to [all_outputs] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]] {
  foreach path $paths {
    if {$direction eq "from"} {
      set pin [get_property $path endpoint]
    } else {
      set pin [get_property $path startpoint]
    }
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}

# port skew limit, in ps or as a share of the period
proc limit_ps {limit period} {
  if {[string match *% $limit]} {
    return [expr {[string trimright $limit %] / 100.0 * $period}]
  }
  return $limit
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "corner $::env(CLOCK_CORNER)"
puts $report "layout [file tail $layout]"
puts $report ""
puts $report [format "%-6s %-10s %6s %9s %9s %9s %9s" \
  clock sinks count min_ps mean_ps max_ps spread_ps]
set failures {}
set clock_means {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set period [get_property $clock period]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      lappend macros [list [get_full_name $pin] $arrival]
    } else {
      lappend registers [list [get_full_name $cell] $arrival]
    }
  }
  if {![llength $registers]} {
    lappend failures "$name: no registers"
    continue
  }

  set arrivals [lmap entry $registers {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set lowest [tcl::mathfunc::min {*}$arrivals]
  set highest [tcl::mathfunc::max {*}$arrivals]
  puts $report [format "%-6s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $name registers \
    [llength $registers] $lowest $mean $highest [expr {$highest - $lowest}]]

  set port_arrivals {}
  foreach entry $registers {
    if {[dict exists $port_registers [lindex $entry 0]]} {
      lappend port_arrivals [lindex $entry 1]
    }
  }
  set port_off 0.0
  if {[llength $port_arrivals]} {
    set port_low [tcl::mathfunc::min {*}$port_arrivals]
    set port_high [tcl::mathfunc::max {*}$port_arrivals]
    set port_off [expr {max($port_high - $mean, $mean - $port_low)}]
    puts $report [format "%-6s %-10s %6d %9.1f %9s %9.1f %9.1f" $name port_regs \
      [llength $port_arrivals] $port_low "" $port_high [expr {$port_high - $port_low}]]
  }

  set macro_off 0.0
  if {[llength $macros]} {
    set macro_arrivals [lmap entry $macros {lindex $entry 1}]
    set macro_low [tcl::mathfunc::min {*}$macro_arrivals]
    set macro_high [tcl::mathfunc::max {*}$macro_arrivals]
    set macro_off [expr {max($macro_high - $mean, $mean - $macro_low)}]
    puts $report [format "%-6s %-10s %6d %9.1f %9s %9.1f %9.1f" $name macros \
      [llength $macros] $macro_low "" $macro_high [expr {$macro_high - $macro_low}]]
  }

  set port_limit [limit_ps $::env(CLOCK_PORT_LIMIT) $period]
  if {$port_off > $port_limit} {
    lappend failures [format "%s: a port register lies %.1f ps from the mean, over %.1f" \
      $name $port_off $port_limit]
  }
  if {[info exists ::env(CLOCK_MACRO_LIMIT)] && [llength $macros]} {
    set macro_limit [limit_ps $::env(CLOCK_MACRO_LIMIT) $period]
    if {$macro_off > $macro_limit} {
      lappend failures [format "%s: a macro clock pin lies %.1f ps from the mean, over %.1f" \
        $name $macro_off $macro_limit]
    }
  }

  lappend clock_means $name $mean
  set macro_lines($name) $macros
}

puts $report ""
puts $report "macro clock pins, ps from the mean of their clock's registers"
foreach {name mean} $clock_means {
  foreach entry [lsort -index 1 -real $macro_lines($name)] {
    puts $report [format "  %-48s %7.1f %+7.1f" [lindex $entry 0] [lindex $entry 1] \
      [expr {[lindex $entry 1] - $mean}]]
  }
}

puts $report ""
if {[llength $failures]} {
  foreach failure $failures {
    puts $report "FAIL $failure"
  }
} else {
  puts $report "PASS port limit $::env(CLOCK_PORT_LIMIT)"
}
close $report

# a limit that is missed ends with 3, apart from the tool's own errors
if {[llength $failures]} {
  puts stderr [join $failures "\n"]
  exit 3
}
