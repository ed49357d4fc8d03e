# port buffers after global placement
# Timing-driven placement keeps the netlist changes of its repair passes,
# which can take out a buffer that buffer_ports put on an input, and every
# port must meet a buffer. An input whose net no longer ends on exactly one
# buffer gets one again. The clock input has none by design.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] eq "clk"} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set master [[[lindex $loads 0] getInst] getMaster]
  if {[llength $loads] == 1 && [string match BUF* [$master getName]]} {
    continue
  }
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net [$net getName] -buffer_name input_again -net_name input_again
  incr buffered
}
puts "port buffers: $buffered inputs buffered again"
if {$buffered > 0} {
  estimate_parasitics -placement
}
