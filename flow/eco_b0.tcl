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
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::eco_touched $net_name 1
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

detailed_route -output_drc $::env(ECO_OUT_DIR)/eco_route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer M7 -droute_end_iter 64 -verbose 1

write_db $::env(ECO_OUT)
