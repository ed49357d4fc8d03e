lassign $argv out rtl choices like

rename set_thread_count set_thread_count_plain
proc set_thread_count {count} {
    set_thread_count_plain [expr {min($count, 6)}]
}

# The build writes its choices, and takes those of an earlier build where one
# is given, so that a later netlist of a small change keeps the values that the
# earlier one took where the RTL leaves them open.
rename synthesize synthesize_plain
proc synthesize {args} {
    if {$::like ne ""} {
        lappend args -like $::like
    }
    synthesize_plain {*}$args
    report_choices > $::choices
}

set argv [list $out $rtl]
source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
