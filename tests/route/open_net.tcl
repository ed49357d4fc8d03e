# a net left open must fail the routed-net check
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_4_hold.odb

set opened ""
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    set opened [$net getName]
    odb::dbWire_destroy [$net getWire]
    break
  }
}
puts "wire taken off $opened"

if {[catch {source $::env(UOC2_FLOW_DIR)/check_routed.tcl} message]} {
  puts "routed-net check failed as it must: $message"
  exit 1
}
puts "routed-net check passed with $opened open"
exit 0
