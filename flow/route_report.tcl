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
  puts $report "max_slew_violations [sta::max_slew_violation_count]"
  puts $report "max_capacitance_violations [sta::max_capacitance_violation_count]"
  dict for {kind count} [hold_buffer_kinds] {
    puts $report "hold_buffers_$kind $count"
  }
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

# hold buffers by the pins that they serve
# a hold buffer is followed through further repeaters to the pins at the
# end, and counted for an SRAM pin, a scan input or a functional pin
proc hold_buffer_kinds {} {
  set counts [dict create sram 0 scan 0 functional 0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set kind functional
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
    set seen 0
    while {[llength $nets] && $seen < 50} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      incr seen
      if {$net == "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          set kind sram
        } elseif {[[$iterm getMTerm] getName] == "SI" && $kind != "sram"} {
          set kind scan
        } elseif {![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal]} {
              lappend nets [$out getNet]
            }
          }
        }
      }
    }
    dict incr counts $kind
  }
  return $counts
}

# endpoints under the hold margin by kind
proc hold_endpoint_kinds {margin} {
  set counts [dict create sram 0 scan 0 functional 0]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0} {
      dict incr counts functional
    } elseif {[string match fakeram* [get_property $cell ref_name]]} {
      dict incr counts sram
    } elseif {[get_property $pin lib_pin_name] == "SI"} {
      dict incr counts scan
    } else {
      dict incr counts functional
    }
  }
  return $counts
}
