# clock pins over the slew bound
# Sign-off holds the slew at register and macro clock pins to its limit at
# the typical corner, which the flow does not load. The bound is set at the
# slow corner, where slews run about a tenth higher. A pin over it is a sink
# far from the rest of its leaf, so it gets a buffer of its own beside it,
# fed from the leaf net.
set bound $::env(CLOCK_SLEW_BOUND)
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $bound} {
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts $report "clock slew: [dict size $slow_pins] leaf nets with clock pins over $bound ps"

if {[dict size $slow_pins] > 0} {
  set before [cell_state]
  global_route -start_incremental
  set count 0
  dict for {net pins} $slow_pins {
    set x 0.0
    set y 0.0
    foreach pin $pins {
      set box [[[$block findITerm [get_full_name $pin]] getInst] getBBox]
      set x [expr {$x + [$box xCenter]}]
      set y [expr {$y + [$box yCenter]}]
    }
    set microns [$block getDbUnitsPerMicron]
    set x [expr {$x / [llength $pins] / $microns}]
    set y [expr {$y / [llength $pins] / $microns}]
    insert_buffer -buffer_cell $::env(CLOCK_SLEW_BUFFER) -load_pins $pins \
      -location [list $x $y] -buffer_name clkslew -net_name clknet_slew
    puts $report "clock slew: $net, [llength $pins] pins, buffer at ([format %.1f $x], [format %.1f $y])"
    incr count
  }
  detailed_placement
  route_changed [changed_nets $before]
  extract_corners
  stage_figures "clock slew, $count buffers"
}
