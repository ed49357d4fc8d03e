read_db $::env(ECO_IN)
set block [ord::get_db_block]

# routing setup as in the A0 run
set_routing_layers -signal M2-M7 -clock M4-M7
source $::env(UOC2_FLOW_DIR)/route_layers.tcl

# edits
# Each pin is taken off its net and put on the new one. Every net whose pins
# change loses its wire, so that the incremental route draws it again.
set ::eco_touched [dict create]

proc eco_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] eq "NULL"} {
    odb::dbNet_create $block $name
  }
}

proc eco_connect {instance pin net_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  if {[$inst isPlaced] == 0} {
    error "eco: $instance is not placed"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || $net eq "NULL"} {
    error "eco: no pin $instance/$pin or net $net_name"
  }
  # spare gates are kept from repair by dont_touch, which also bars edits
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $kept
  dict set ::eco_touched $net_name 1
}

# wire length of every net before the edits
set ::eco_length [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set ::eco_length [$net getName] [$wire getLength]
  }
}

global_route -start_incremental
source $::env(ECO_EDITS)

foreach name [dict keys $::eco_touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $::eco_touched] nets to route again"

global_route -end_incremental -congestion_report_file $::env(ECO_OUT_DIR)/eco_congestion.rpt

# The rerouted nets cross the crowded mouth of the compare channel. When a
# pass ends with violations, the nets that they name lose their wires and
# are routed again, for up to three more passes.
proc violation_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    return {}
  }
  set input [open $report]
  foreach line [split [read $input] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
  }
  close $input
  return [dict keys $nets]
}

set drc_report $::env(ECO_OUT_DIR)/eco_route_drc.rpt
proc route_clean {drc_report} {
  set block [ord::get_db_block]
  for {set pass 0} {$pass < 4} {incr pass} {
    detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 \
      -droute_end_iter 24 -verbose 1
    set names [violation_nets $drc_report]
    puts "eco: pass $pass ends with violations on [llength $names] nets"
    if {[llength $names] == 0 || $pass == 3} {
      return
    }
    global_route -start_incremental
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
  }
}
route_clean $drc_report

# The router moves untouched nets aside to make room for the new wires, and
# a few come out far longer than in A0 (one fill data net went from 8 fF to
# 31 fF and 400 ps of slew). A net drawn half as long again, and at least
# 15 um longer, loses its wire and is routed again, for up to three rounds.
proc detoured_nets {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $::eco_touched $name] || ![dict exists $::eco_length $name]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set before [dict get $::eco_length $name]
    set after [$wire getLength]
    if {2 * $after > 3 * $before && $after - $before > 15 * $scale} {
      lappend nets $net
    }
  }
  return $nets
}

for {set round 0} {$round < 3} {incr round} {
  set nets [detoured_nets]
  puts "eco: round $round finds [llength $nets] untouched nets drawn longer"
  if {[llength $nets] == 0} {
    break
  }
  global_route -start_incremental
  foreach net $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  route_clean $drc_report
}

# the edit lands only with every net routed and no violation left
set left [llength [violation_nets $drc_report]]
if {$left > 0} {
  error "eco: $left nets keep router violations"
}
if {![design_is_routed -verbose]} {
  error "eco: unrouted nets after the edit"
}

write_db $::env(ECO_OUT)
