set block [ord::get_db_block]

proc is_repeater {inst} {
  set master [$inst getMaster]
  return [expr {![$master isSequential] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the scan input that a net reaches, through repeaters
proc next_scan_input {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[$iterm getMTerm] != "NULL" && [[$iterm getMTerm] getName] == "SI"} {
        lappend found $iterm
      } elseif {[is_repeater $inst]} {
        lappend ::chain_repeaters $inst
        lappend nets [output_net $inst]
      }
    }
  }
  return $found
}

# chains as stitched
# the flow sources this file inside a procedure, and the tracing procedure
# collects the repeaters in a global list
proc trace_chain {block chain} {
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set inputs [next_scan_input $net]
    if {[llength $inputs] != 1} {
      break
    }
    set flop [[lindex $inputs 0] getInst]
    if {$flop in $order} {
      error "scan order: chain $chain loops at [$flop getName]"
    }
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $order
}

set ::chain_repeaters {}
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] != "NULL"} {incr chain} {
  set order [trace_chain $block $chain]
  if {[llength $order] < 3} {
    error "scan order: chain $chain has [llength $order] flops"
  }
  lappend chains $order
}

# order by clock leaf
# Chain neighbours on different leaves of the tree see up to the whole skew
# between their clock pins, and the shift path has no logic to cover it, so
# hold repair buffered most of them. The flops between a chain's first and
# last are taken leaf by leaf, leaves in their order along the chain.
set changed 0
set crossings_before 0
set crossings_after 0
foreach order $chains {
  set first [lindex $order 0]
  set last [lindex $order end]
  set middle [lrange $order 1 end-1]
  set sums [dict create]
  set members [dict create]
  set index 0
  foreach flop $middle {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict incr sums $leaf $index
    dict lappend members $leaf $flop
    incr index
  }
  set leaves {}
  dict for {leaf flops} $members {
    lappend leaves [list $leaf [expr {double([dict get $sums $leaf]) / [llength $flops]}]]
  }
  set new_order [list $first]
  foreach entry [lsort -real -index 1 $leaves] {
    lappend new_order {*}[dict get $members [lindex $entry 0]]
  }
  lappend new_order $last

  foreach {list counter} [list $order crossings_before $new_order crossings_after] {
    for {set i 1} {$i < [llength $list]} {incr i} {
      set a [[[lindex $list [expr {$i - 1}]] findITerm CLK] getNet]
      set b [[[lindex $list $i] findITerm CLK] getNet]
      if {$a != $b} {
        incr $counter
      }
    }
  }

  for {set i 1} {$i < [llength $new_order]} {incr i} {
    set previous [lindex $new_order [expr {$i - 1}]]
    set flop [lindex $new_order $i]
    if {[lindex $order $i] == $flop && [lindex $order [expr {$i - 1}]] == $previous} {
      continue
    }
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "[$previous getName]_scan"]
      $output connect $net
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    incr changed
  }
}

# repeaters that fed only scan inputs
set removed 0
set candidates [lsort -unique $::chain_repeaters]
set again 1
while {$again} {
  set again 0
  set kept {}
  foreach inst $candidates {
    set net [output_net $inst]
    if {$net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    if {$net != "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set again 1
  }
  set candidates $kept
}

# chains as ordered
set chain 0
foreach order $chains {
  set traced [trace_chain $block $chain]
  if {[llength $traced] != [llength $order] || [lindex $traced end] != [lindex $order end]} {
    error "scan order: chain $chain traces [llength $traced] of its [llength $order] flops"
  }
  incr chain
}

puts "scan order: [llength $chains] chains, $changed scan inputs moved, $removed repeaters removed"
puts "scan order: chain neighbours on different clock leaves, $crossings_before before and $crossings_after after"
