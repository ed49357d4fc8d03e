foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_CHECK_NETLIST)
link_design uoc2
read_spef $::env(VIEWS_CHECK_SPEF)

puts [format "netlist %s: %d instances, %d ports, %d bytes" [file tail $::env(VIEWS_CHECK_NETLIST)] \
  [llength [get_cells *]] [llength [get_ports *]] [file size $::env(VIEWS_CHECK_NETLIST)]]
puts [format "spef %s: %d bytes" [file tail $::env(VIEWS_CHECK_SPEF)] [file size $::env(VIEWS_CHECK_SPEF)]]
report_parasitic_annotation
