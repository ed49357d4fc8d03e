set block [ord::get_db_block]

# clock wire estimate
# the platform prices clock wires at 51 ohm/um. the tree is routed on M4 and
# above, and M5 (19 ohm/um) is the nearest match to what extraction finds.
set_wire_rc -clock -layer M5

# macro clock pins off the tree
# the tree builder would give the SRAMs a tree of their own that arrives far
# from the registers' mean. their clock pins are taken off now and hung on
# the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "is_clock==1"] {
    set net [get_nets -of_objects $pin]
    lappend macro_clock_pins [list [get_full_name $pin] [get_full_name $net]]
    disconnect_pin [get_full_name $net] $pin
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# tree
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) {*}$::env(UOC2_CTS_TREE_ARGS)

# clocks left without a tree
# the builder may leave a clock of ten registers or fewer unbuffered, which
# sign-off fails. such a clock gets one buffer at its source.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [get_nets -of_objects $source]
    set buffered 0
    foreach pin [get_pins -of_objects $net -filter "direction==input"] {
      if {[get_property [get_cells -of_objects $pin] is_buffer]} {
        set buffered 1
      }
    }
    if {!$buffered} {
      set name [get_full_name $clock]
      insert_buffer -net $net -buffer_cell [lindex $::env(CTS_BUF_LIST) end] \
        -buffer_name clkbuf_root_$name -net_name clknet_root_$name
      puts "cts: $name had no tree, a buffer was put at its source"
    }
  }
}

# leaf nets of the ungated tree
# a leaf net is driven by a tree buffer and reaches register clock pins
# straight, with no clock gate between it and the root.
proc tree_leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set leaf 0
      foreach pin [get_pins -of_objects $net -filter "direction==input"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer]} {
          lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
        } elseif {[get_property $pin is_register_clock]} {
          set leaf 1
        }
      }
      if {$leaf && $net ne $root} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

# macro clock pins under their own buffers
# each SRAM clock pin gets a buffer of its own beside the nearest leaf's
# driver, fed from the net above that leaf, so that neither the pin's 25 fF
# nor its wire lands on a register's net. the buffer is then sized so that
# the pin's arrival comes nearest the registers' mean.
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_memory]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

set leaves_of [dict create]
set index 0
foreach entry $macro_clock_pins {
  lassign $entry pin_name root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [tree_leaf_nets [get_nets $root_name]]
  }
  set box [[sta::sta_to_db_pin [get_pins $pin_name]] getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]
  set best ""
  set best_distance 1e30
  foreach net [dict get $leaves_of $root_name] {
    set driver [sta::sta_to_db_pin [get_pins -of_objects $net -filter "direction==output"]]
    set box [$driver getBBox]
    set distance [expr {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_driver $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no leaf net of $root_name for $pin_name"
  }

  set leaf_buffer [get_cells -of_objects [sta::db_to_sta_pin $best_driver]]
  set parent [get_nets -of_objects [get_pins -of_objects $leaf_buffer -filter "direction==input"]]
  connect_pin [get_full_name $parent] [get_pins $pin_name]
  set unit [$block getDbUnitsPerMicron]
  set box [$best_driver getBBox]
  set buffer [insert_buffer -load_pins [get_pins $pin_name] \
    -buffer_cell [get_property $leaf_buffer ref_name] \
    -location [list [expr {[$box xCenter] / double($unit)}] [expr {[$box yCenter] / double($unit)}]] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index]
  incr index

  # the net above the leaf, or the one above that
  set buffer_input [get_pins -of_objects $buffer -filter "direction==input"]
  set candidates [list [get_full_name $parent]]
  set parent_driver [get_cells -quiet -of_objects \
    [get_pins -quiet -of_objects $parent -filter "direction==output"]]
  if {[llength $parent_driver] && [get_property $parent_driver is_buffer]} {
    lappend candidates [get_full_name [get_nets -of_objects \
      [get_pins -of_objects $parent_driver -filter "direction==input"]]]
  }
  set best_offset 1e30
  foreach net $candidates {
    disconnect_pin [get_full_name [get_nets -of_objects $buffer_input]] $buffer_input
    connect_pin $net $buffer_input
    foreach master $::env(CTS_BUF_LIST) {
      replace_cell $buffer $master
      estimate_parasitics -placement
      set offset [expr {abs([get_property [get_pins $pin_name] arrival_max_rise] - $mean)}]
      if {$offset < $best_offset} {
        set best_net $net
        set best_master $master
        set best_offset $offset
      }
    }
    if {$best_offset < 5.0} {
      break
    }
  }
  disconnect_pin [get_full_name [get_nets -of_objects $buffer_input]] $buffer_input
  connect_pin $best_net $buffer_input
  replace_cell $buffer $best_master
  puts [format "cts: %s under %s (%s), %.1f ps from the mean" $pin_name \
    $best_net $best_master $best_offset]
}
detailed_placement
estimate_parasitics -placement
