set repo [file normalize [file join [file dirname [info script]] ..]]
set out [file join $repo build synth]
if {[llength $argv] > 0} {
    set out [file normalize [lindex $argv 0]]
}
file mkdir $out

set_thread_count 8

# libraries, slow corner
# Standard cells come first so that they set the units (ps, fF). Logic is LVT
# and SLVT. RVT is offered for inverters and buffers only, because with RVT
# logic the build took RVT for most gates and missed the clock by 129 ps. Flops
# and clock gates are LVT, so that the scan swap finds one flavour.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {28_L_1x_220121a 28_SL_1x_220121a 28_R_1x_220121a} {
    read_lef $platform/lef/asap7sc7p5t_$lef.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# The platform bars the fractional sizes, scan flops and clock gates. DFFHQx4 and
# the asynchronous flop have no scan twin. The one clock gate named below is
# freed again for inference.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN*}
set clock_gate ICGx1_ASAP7_75t_L
set_dont_use -unless_named $clock_gate
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# design
# The sources are copied first, so that the netlist and its equivalence check
# rest on the same text while the RTL is being edited.
set rtl_dir $repo/rtl
if {[llength $argv] > 1} {
    set rtl_dir [file normalize [lindex $argv 1]]
}
file delete -force $out/rtl
file mkdir $out/rtl
foreach file [glob $rtl_dir/*.sv] {
    file copy $file $out/rtl
}
set sources [list $out/rtl/uoc2_pkg.sv]
foreach file [lsort [glob $out/rtl/*.sv]] {
    if {$file ni $sources} {
        lappend sources $file
    }
}
read_rtl -top uoc2 {*}$sources

# Registers keep their names and values, so that equivalence and the sign-off
# RTL check can pair every flop with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -cells $clock_gate -min_bits 4

read_sdc -read_dir /opt/signoff $repo/constraints/uoc2_func.sdc

# the stages and hints guide the equivalence check
synthesize -effort medium -stages $out/hints
write_hints $out/hints

write_netlist $out/uoc2.v
write_register_record $out/uoc2.registers.tsv

# reports
report_results > $out/uoc2.results.rpt
report_cell_usage > $out/uoc2.usage.rpt
report_estimate -path_count 4 > $out/uoc2.estimate.rpt
report_checks -group_path_count 5000 -format end > $out/uoc2.endpoints.rpt
report_checks -group_path_count 10 > $out/uoc2.paths.rpt

# endpoint groups, bus bits and register tags folded
set worst [dict create]
set input [open $out/uoc2.endpoints.rpt]
while {[gets $input line] >= 0} {
    if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> end slack start]} {
        continue
    }
    regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+_/} $end /] {[*]} group
    regsub {^clockgate\$_[0-9]+} $group {clockgate$_*} group
    regsub -all {\[[0-9]+\]} [regsub {\$_[A-Z0-9_]+_/\S+$} $start ""] {[*]} source
    if {![dict exists $worst $group]} {
        dict set worst $group [list $slack 0 $source]
    }
    lassign [dict get $worst $group] least count first
    dict set worst $group [list $least [incr count] $first]
}
close $input
set report [open $out/uoc2.groups.rpt w]
puts $report [format "%10s %6s  %-50s %s" "slack (ps)" ends group "worst from"]
foreach {group entry} [lsort -stride 2 -index {1 0} -real $worst] {
    lassign $entry least count first
    puts $report [format "%10.1f %6d  %-50s %s" $least $count $group $first]
}
close $report

set count [dict create cells 0 flops 0 gates 0 buffers 0 macros 0 SL 0 L 0 R 0]
set area [dict create cells 0.0 flops 0.0 gates 0.0 buffers 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
        continue
    }
    set size [get_property $cell area]
    if {[string match fakeram* $master]} {
        set kind macros
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        set kind flops
    } elseif {[string match ICG* $master]} {
        set kind gates
    } elseif {[regexp {^(BUF|HB)} $master]} {
        set kind buffers
    } else {
        set kind ""
    }
    if {$kind ne "macros"} {
        dict incr count cells
        dict set area cells [expr {[dict get $area cells] + $size}]
        if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
            dict incr count $flavour
        }
    }
    if {$kind ne ""} {
        dict incr count $kind
        dict set area $kind [expr {[dict get $area $kind] + $size}]
    }
}

set report [open $out/uoc2.cells.rpt w]
puts $report [format "%-22s %9s %12s" kind cells "area (um2)"]
foreach kind {cells flops gates buffers macros} {
    puts $report [format "%-22s %9d %12.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
foreach {flavour name} {SL SLVT L LVT R RVT} {
    set share [expr {100.0 * [dict get $count $flavour] / max(1, [dict get $count cells])}]
    puts $report [format "%-22s %9d %11.1f%%" "$name cells" [dict get $count $flavour] $share]
}
close $report

set slvt_share [expr {100.0 * [dict get $count SL] / max(1, [dict get $count cells])}]
if {$slvt_share > 28.0} {
    flow_warning [format "SLVT cells are %.1f%% of the netlist, above the 28%% limit" $slvt_share]
}

set report [open $out/uoc2.area.rpt w]
puts $report [format "%-22s %12s" part "area (um2)"]
puts $report [format "%-22s %12.1f" "standard cells" [dict get $area cells]]
puts $report [format "%-22s %12.1f" "SRAM macros" [dict get $area macros]]
puts $report [format "%-22s %12.1f" total [expr {[dict get $area cells] + [dict get $area macros]}]]
close $report
