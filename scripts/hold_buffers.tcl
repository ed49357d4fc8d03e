# with HOLD_SLOW_LIBS the session holds both corners, as the flow's does
if {[info exists ::env(HOLD_SLOW_LIBS)]} {
  define_corners slow fast
  foreach lib $::env(HOLD_SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(HOLD_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {[info exists ::env(HOLD_SCAN_FREE)] && $::env(HOLD_SCAN_FREE)} {
  unset_case_analysis [get_ports scan_en]
}
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10.0}]
set block [ord::get_db_block]

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && ![$master isBlock]
    && [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]}]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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

# loads at the end of a string of repeaters
proc terminal_loads {inst} {
  set loads {}
  set nets [list [[output_iterm $inst] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_repeater $load]} {
        lappend nets [[output_iterm $load] getNet]
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend loads $bterm
    }
  }
  return $loads
}

# driver behind a string of repeaters: a port name or an instance pin
proc source_driver {inst} {
  while {1} {
    set net [[input_iterm $inst] getNet]
    if {$net == "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![is_repeater [$driver getInst]]} {
      return [list pin [$driver getInst] [[$driver getMTerm] getName]]
    }
    set inst [$driver getInst]
  }
}

# hold buffers and their strings
# repair names its buffers hold<n>. a string is a run of hold buffers, each
# driving only the next one.
set buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend buffers $inst
  }
}
set next_of [dict create]
set has_previous [dict create]
foreach inst $buffers {
  set net [[output_iterm $inst] getNet]
  set loads [expr {$net == "NULL" ? {} : [$net getITerms]}]
  set inputs {}
  foreach iterm $loads {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1 && [string match hold* [[[lindex $inputs 0] getInst] getName]]} {
    dict set next_of [$inst getName] [[lindex $inputs 0] getInst]
    dict set has_previous [[[lindex $inputs 0] getInst] getName] 1
  }
}

# worst hold path of every endpoint
set worst [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max [expr {$margin + 200.0}]] {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_property $path startpoint]
  set from [expr {[get_property $start is_port] ? "port" : "pin"}]
  dict set worst $end [list [get_property $path slack] $from [get_full_name $start]]
}

# class of each buffer
# SRAM and scan inputs go by the loads. Otherwise a buffer belongs to the
# port class when the worst hold path of one of its loads starts at an input
# port, which the -min 0 budget then binds.
set rows {}
set counts [dict create sram 0 port 0 scan 0 other 0]
set class_of [dict create]
foreach inst $buffers {
  set name [$inst getName]
  set loads [terminal_loads $inst]
  set kinds {}
  set endpoints {}
  foreach load $loads {
    if {[catch {$load getInst}]} {
      lappend kinds output
      lappend endpoints [$load getName]
      continue
    }
    set master [[$load getInst] getMaster]
    set pin [[$load getMTerm] getName]
    set full [[$load getInst] getName]/$pin
    if {[$master isBlock]} {
      lappend kinds sram
    } elseif {$pin eq "SI"} {
      lappend kinds scan
    } elseif {[$master isSequential]} {
      lappend kinds register
    } else {
      lappend kinds logic
    }
    lappend endpoints $full
  }
  set starts {}
  set slack 1e30
  foreach end $endpoints {
    if {[dict exists $worst $end]} {
      lassign [dict get $worst $end] end_slack from start
      lappend starts $from
      set slack [expr {min($slack, $end_slack)}]
    }
  }
  if {"logic" in $kinds || ![llength $starts]} {
    set through [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
    foreach path [find_timing_paths -path_delay min -through $through -group_path_count 1] {
      set start [get_property $path startpoint]
      lappend starts [expr {[get_property $start is_port] ? "port" : "pin"}]
      set slack [expr {min($slack, [get_property $path slack])}]
      set end [get_full_name [get_property $path endpoint]]
      if {$end ni $endpoints} {
        lappend endpoints $end
      }
    }
  }
  set driver [source_driver $inst]
  if {"sram" in $kinds} {
    set class sram
  } elseif {"scan" in $kinds} {
    set class scan
  } elseif {[lindex $driver 0] eq "port" || "port" in $starts} {
    set class port
  } else {
    set class other
  }
  dict incr counts $class
  dict set class_of $name $class

  set out_pin [get_pins $name/[[[output_iterm $inst] getMTerm] getName]]
  set in_pin [get_pins $name/[[[input_iterm $inst] getMTerm] getName]]
  set delay [expr {min([get_property $out_pin arrival_min_rise] - [get_property $in_pin arrival_min_rise],
    [get_property $out_pin arrival_min_fall] - [get_property $in_pin arrival_min_fall])}]
  set through_slack [get_property $out_pin slack_min]
  set length 1
  set head $name
  if {![dict exists $has_previous $name]} {
    set next $inst
    while {[dict exists $next_of [$next getName]]} {
      set next [dict get $next_of [$next getName]]
      incr length
    }
  } else {
    set length 0
  }
  if {[lindex $driver 0] eq "port"} {
    set driver_name [lindex $driver 1]
  } elseif {$driver ne ""} {
    set driver_name [[lindex $driver 1] getName]/[lindex $driver 2]
  } else {
    set driver_name ""
  }
  lappend rows [list $name [[$inst getMaster] getName] $class \
    [format %.1f $delay] [format %.1f $through_slack] \
    [expr {$through_slack - $delay < $margin}] $length $driver_name \
    [lindex $endpoints 0] [llength $endpoints]]
}

# per-buffer table
set out [open $::env(HOLD_OUT).csv w]
puts $out "buffer,cell,class,delay_ps,slack_ps,needed,string,driver,load,loads"
foreach row $rows {
  puts $out [join $row ,]
}
close $out

# summary and the worst path of each class
set out [open $::env(HOLD_OUT).rpt w]
puts $out "database $::env(HOLD_DB)"
puts $out "constraints $::env(HOLD_SDC)"
puts $out "hold buffers [llength $buffers]"
puts $out [format "%-6s %8s %8s %8s %8s %12s" class buffers needed strings longest "worst (ps)"]
set worst_end [dict create]
foreach class {sram port scan other} {
  set total 0
  set needed 0
  set strings 0
  set longest 0
  set class_worst 1e30
  set class_end ""
  foreach row $rows {
    lassign $row name cell row_class delay slack need length driver load
    if {$row_class ne $class} {
      continue
    }
    incr total
    incr needed $need
    if {$length > 0} {
      incr strings
      set longest [expr {max($longest, $length)}]
    }
    if {$slack < $class_worst} {
      set class_worst $slack
      set class_end $name
    }
  }
  dict set worst_end $class $class_end
  puts $out [format "%-6s %8d %8d %8d %8d %12s" $class $total $needed $strings $longest \
    [expr {$total ? [format %.1f $class_worst] : "--"}]]
}

set cells [dict create]
foreach row $rows {
  dict incr cells "[lindex $row 2] [lindex $row 1]"
}
puts $out ""
foreach key [lsort [dict keys $cells]] {
  puts $out [format "%-24s %6d" $key [dict get $cells $key]]
}
close $out

dict for {class name} $worst_end {
  if {$name eq ""} {
    continue
  }
  set through [lindex [get_pins -of_objects [get_cells $name] -filter "direction==output"] 0]
  sta::redirect_file_append_begin $::env(HOLD_OUT).rpt
  puts "\nworst $class path, through $name"
  report_checks -path_delay min -through $through -format full_clock_expanded -digits 1
  sta::redirect_file_end
}
puts "hold buffers: $counts"
