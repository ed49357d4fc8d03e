# core clock
create_clock -name clk -period 952.38 [get_ports clk]

# aclk_en opens the aclk clock gate in the core cycle before every other clk
# rising edge, so aclk is high for the first half of every second clk cycle.
# The clock is created on the gate's output pin because that is its only source.
create_generated_clock -name aclk -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_aclk_gate.u_icg/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# scan shift is off in functional operation, so every scan flop loads its
# functional data and the aclk clock gate follows aclk_en
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

proc port_budget {clock budget patterns} {
    set outside [at_mean_arrival $clock]
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -min 0 $inputs
        set_input_delay {*}$outside -max $budget $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -min 0 $outputs
        set_output_delay {*}$outside -max $budget $outputs
    }
}

# eviction link and legacy decoders
port_budget clk 380 {evict_* dec_*}

# lookup, snoop, branch records and rename
port_budget clk 430 {lkp0_* lkp1_* snp_* bpu0_* bpu1_* ren_*}

# pass-through bus
port_budget clk 520 {icb_in* icb_out*}

# AXI4-Lite slave, reset included
port_budget aclk 950 {s_axi_*}

# core reset, clock enable and scan
port_budget clk 380 {rst_n aclk_en scan_en scan_in* scan_out*}
