set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group contents
# Comparators and muxes are the usual metal fixes, so every group holds three
# XOR2, and AOI22 and OAI22 that make a mux with both polarities of a select.
set kinds {
  SDFHx1 SDFHx1 SDFHx1
  XOR2x1 XOR2x1 XOR2x1
  AOI22x1 AOI22x1 AOI22x1
  OAI22x1 OAI22x1
  NOR2x1 NOR2x1
  NAND2x1 NAND2x1
  NAND3x1 NAND3x1
  NOR3x1 NOR3x1
  AOI21x1 AOI21x1
  OAI21x1 INVx2 BUFx4f
}
set flavor _ASAP7_75t_L

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore] && [$master getType] == "CORE"} {
    incr cells
  }
}

# Groups sit on a grid of tiles no larger than 36 um, so that no point of the
# core is more than 26 um from a group centre; the margin to 30 um is for
# groups pushed off a macro or a blocked channel.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_w [expr {[$core xMax] - $core_x}]
set core_h [expr {[$core yMax] - $core_y}]
set pitch [expr {36.0 * $dbu}]
set columns [expr {int(ceil($core_w / $pitch))}]
set tiers [expr {int(ceil($core_h / $pitch))}]
set anchors {}
for {set i 0} {$i < $columns} {incr i} {
  for {set j 0} {$j < $tiers} {incr j} {
    lappend anchors [list [expr {$core_x + ($i + 0.5) * $core_w / $columns}] \
      [expr {$core_y + ($j + 0.5) * $core_h / $tiers}]]
  }
}

# extra groups at the write switch, the A-stage arbitration, the pipes' T hold
# and D registers, the snoop unit and the AXI4-Lite registers, found from their
# cells; the floorplan regions stand in where the netlist keeps no such names
proc centroid {block pattern fallback} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count < 20} {
    return $fallback
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set core_x2 [$core xMax]
set core_y2 [$core yMax]
set focus [list \
  [centroid $block {u_queue*} [list [expr {$core_x2 - 0.1 * $core_w}] [expr {$core_y + 0.5 * $core_h}]]] \
  [centroid $block {u_lookup_in*} [list [expr {$core_x + 0.2 * $core_w}] [expr {$core_y + 0.5 * $core_h}]]] \
  [centroid $block {g_bank*.u_pipe.[td]*_block*} [list [expr {$core_x + 0.3 * $core_w}] [expr {$core_y + 0.5 * $core_h}]]] \
  [centroid $block {u_snoop*} [list [expr {$core_x + 0.25 * $core_w}] [expr {$core_y + 0.55 * $core_h}]]] \
  [centroid $block {u_regs*} [list [expr {$core_x2 - 0.08 * $core_w}] [expr {$core_y + 0.1 * $core_h}]]] \
]
foreach point $focus {
  lassign $point x y
  lappend anchors [list [expr {$x - 3.0 * $dbu}] $y] [list [expr {$x + 3.0 * $dbu}] $y]
}

set per_group [llength $kinds]

# free sites by row
# Macros, fixed cells and hard or partial blockages are taken. The soft
# blockages of the pin channels are not, because repair puts buffers there.
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
}
set ::spare_rows [lsort -integer -index 0 $::spare_rows]
array set ::spare_taken {}
foreach row $::spare_rows {
  lassign $row y x1 x2 orient site y2
  set ::spare_taken($y,$x1) {}
}
foreach box $taken {
  lassign $box bx1 by1 bx2 by2
  foreach row $::spare_rows {
    lassign $row y x1 x2 orient site y2
    if {$y < $by2 && $y2 > $by1 && $x1 < $bx2 && $x2 > $bx1} {
      lappend ::spare_taken($y,$x1) [list $bx1 $bx2]
    }
  }
}

proc free_at {key x width} {
  foreach span $::spare_taken($key) {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

proc place_spare {inst anchor_x anchor_y} {
  set width [[$inst getMaster] getWidth]
  set near {}
  foreach row $::spare_rows {
    lassign $row y x1 x2 orient site
    lappend near [list [expr {abs($y - $anchor_y)}] $row]
  }
  foreach candidate [lsort -real -index 0 $near] {
    lassign [lindex $candidate 1] y x1 x2 orient site
    set key $y,$x1
    set start [expr {$x1 + round(($anchor_x - $x1) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x >= $x1 && $x + $width <= $x2 && [free_at $key $x $width]} {
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend ::spare_taken($key) [list $x [expr {$x + $width}]]
          return
        }
      }
    }
  }
  error "spares: no free site for [$inst getName]"
}

set clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set group 0
set made 0
foreach anchor $anchors {
  lassign $anchor anchor_x anchor_y
  set tie [odb::dbInst_create $block [$db findMaster TIELOx1$flavor] spare_${group}_tie]
  set low [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L] connect $low
  $tie setDoNotTouch 1
  place_spare $tie $anchor_x $anchor_y
  for {set k 0} {$k < $per_group} {incr k} {
    set kind [lindex $kinds $k]
    set inst [odb::dbInst_create $block [$db findMaster $kind$flavor] spare_${group}_$k]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock}
          SE {$iterm connect $scan_enable}
          SI {}
          default {$iterm connect $low}
        }
      }
    }
    # spare flops stay free of dont_touch, which the clock tree builder refuses
    if {![string match SDF* $kind]} {
      $inst setDoNotTouch 1
    }
    place_spare $inst $anchor_x $anchor_y
    incr made
  }
  incr group
}
puts "spares: $made spare cells in $group groups of $per_group for $cells cells ([format %.2f [expr {100.0 * $made / $cells}]]%)"
