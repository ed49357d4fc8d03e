set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]

# bus channel from the placed data macros of bank 0
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[0\\?\].*u_data} [$inst getName]]} {
    set box [$inst getBBox]
    lappend edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set edges [lsort -real -index 0 $edges]
set bus_x1 0
set bus_x2 0
for {set i 1} {$i < [llength $edges]} {incr i} {
  set left [lindex $edges [expr {$i - 1}] 1]
  set right [lindex $edges $i 0]
  if {$right - $left > $bus_x2 - $bus_x1} {
    set bus_x1 $left
    set bus_x2 $right
  }
}
if {$bus_x2 - $bus_x1 < 10.0} {
  error "pins: no bus channel between the data pairs of bank 0"
}

# The 544 bus pins need more slots than the channel edge has, so their
# stretch reaches 15 um past each side of it, over the macros' own edges.
set bus_from [expr {$bus_x1 - 15.0}]
set bus_to [expr {$bus_x2 + 15.0}]
puts [format "pins: bus channel %.2f to %.2f, bus pins %.2f to %.2f" $bus_x1 $bus_x2 $bus_from $bus_to]

# pins by edge and interface
set sides [list \
  left {evict_* lkp* snp_* bpu*} {} \
  right {dec_*} {} \
  top {icb_out*} [list $bus_from $bus_to] \
  top {ren_*} [list $bus_to $die_w] \
  bottom {icb_in*} [list $bus_from $bus_to] \
  bottom {s_axi_*} [list $bus_to $die_w] \
  bottom {clk rst_n aclk_en scan_*} {} \
]

set placed {}
foreach {edge patterns stretch} $sides {
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    error "pins: no port matches $patterns"
  }
  if {$stretch == {}} {
    set region "$edge:*"
  } else {
    set region [format "%s:%.2f-%.2f" $edge {*}$stretch]
  }
  set_io_pin_constraint -pin_names $ports -region $region
  foreach port $ports {
    lappend placed [get_name $port]
  }
  puts "pins: [llength $ports] ports of $patterns on $region"
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: [llength $missing] ports have no edge, such as [lindex $missing 0]"
}
