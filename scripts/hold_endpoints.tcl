# hold slack of every endpoint at the fast corner, with the parasitics of
# one stage: placement estimates, global routes or extraction
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
unset_case_analysis [get_ports scan_en]
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set source $::env(HOLD_PARASITICS)
if {$source eq "placement"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {$source eq "global"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  source $::env(UOC2_FLOW_DIR)/route_layers.tcl
  global_route -congestion_iterations 100
  estimate_parasitics -global_routing
} else {
  read_spef $source
}

# one line an endpoint
# The class follows scripts/hold_buffers.tcl: an SRAM pin, a scan input, an
# endpoint whose worst hold path starts at an input port, or other.
set out [open $::env(HOLD_OUT) w]
puts $out "endpoint,class,slack_ps,arrival_ps,required_ps,start"
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 200] {
  set pin [get_property $path endpoint]
  set start [get_property $path startpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] && [string match fakeram* [get_property $cell ref_name]]} {
    set class sram
  } elseif {[llength $cell] && [get_property $pin lib_pin_name] eq "SI"} {
    set class scan
  } elseif {[get_property $start is_port]} {
    set class port
  } else {
    set class other
  }
  set required [get_property $path required]
  set arrival [get_property $path arrival]
  puts $out [format "%s,%s,%.2f,%.2f,%.2f,%s" [get_full_name $pin] $class \
    [get_property $path slack] $arrival $required [get_full_name $start]]
}
close $out
