proc report_stage {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_timing.rpt w]
  puts $report "stage $stage"
  foreach corner $::env(CORNERS) {
    foreach {name value} [list \
        setup_wns_ps [worst_slack -max -corner $corner] \
        setup_tns_ps [total_negative_slack -max -corner $corner] \
        hold_wns_ps [worst_slack -min -corner $corner] \
        hold_tns_ps [total_negative_slack -min -corner $corner]] {
      puts $report [format "%s_%s %.1f" $corner $name $value]
    }
  }
  set cells 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  puts $report [format "cells %d" $cells]
  puts $report [format "cell_area_um2 %.1f" [expr {$area / $unit / $unit}]]
  close $report

  sta::redirect_file_append_begin $::env(REPORTS_DIR)/${stage}_timing.rpt
  foreach corner $::env(CORNERS) {
    report_clock_skew -corner $corner
    report_clock_latency -corner $corner
  }
  sta::redirect_file_end
  report_checks -path_delay max -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format end \
    > $::env(REPORTS_DIR)/${stage}_hold.rpt
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
    >> $::env(REPORTS_DIR)/${stage}_setup.rpt
  report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
    >> $::env(REPORTS_DIR)/${stage}_hold.rpt
}
