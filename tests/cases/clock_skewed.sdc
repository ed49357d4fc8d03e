# r2 and r3 are clocked through six buffers, about 90 ps after r0 and r1
create_clock -name clk -period 952.38 [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_input_delay -clock clk 100 [get_ports in0]
set_output_delay -clock clk 100 [get_ports out0]
