set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step {round floor}} {
  if {$round == "ceil"} {
    return [expr {ceil($value / $step - 1e-6) * $step}]
  }
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# macros by bank and role
set pattern {^g_bank\\?\[([01])\\?\][./]u_pipe[./]u_(data|tag|branch)([0-5])[./]u_macro$}
array set macro {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp $pattern [$inst getName] -> bank role index]} {
    error "floorplan: macro [$inst getName] has no place in the floorplan"
  }
  set macro($bank,$role$index) $inst
}
if {[array size macro] != 20} {
  error "floorplan: found [array size macro] of the 20 macros"
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of $macro(0,data0)] data_w data_h
lassign [size_of $macro(0,tag0)] tag_w tag_h
lassign [size_of $macro(0,branch0)] branch_w branch_h

set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_w [expr {[um [$core xMax]] - $core_x}]
set core_h [expr {[um [$core yMax]] - $core_y}]

# channel widths
# A row piece under 14 um next to a macro gets no tap, so every channel that
# holds cells gets at least that much row after the halo is taken off. The
# pin channels of the data pairs carry wires only and are blocked, which
# leaves the east region its width.
set grid_x 0.108
set grid_y [um [[[lindex [$block getRows] 0] getSite] getHeight]]
lassign $::env(MACRO_ROWS_HALO_X) halo_x
lassign $::env(MACRO_ROWS_HALO_Y) halo_y
set min_rows 14.04
set west_strip [expr {max(12.0, $min_rows + $halo_x)}]
set compare_channel [expr {max(12.0, $min_rows + 2 * $halo_x)}]
set pair_channel 10.8
set bus_channel 20.0

# gap between neighbours
# The supply pins of the SRAMs stop 48 nm short of the macro edge and the
# obstruction covers the whole edge, so two macros that abut or stand a few
# nm apart break the wide-metal spacing. Every neighbour gets at least the
# largest spacing of the layers that the macros use, on the placement grid.
set tech [ord::get_db_tech]
set spacing 0
foreach name [array names macro] {
  foreach obstruction [[$macro($name) getMaster] getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer == "NULL" || [$layer getType] != "ROUTING"} {
      continue
    }
    set spacing [expr {max($spacing, [$layer getSpacing])}]
    if {[$layer hasV55SpacingRules]} {
      set spacing [tcl::mathfunc::max $spacing {*}[join [$layer getV55SpacingTable]]]
    }
  }
}
set macro_gap [snap [um $spacing] $grid_x ceil]
if {$macro_gap <= 0} {
  error "floorplan: no spacing rule found for the macro layers"
}

set pair_w [expr {2 * $data_w + $pair_channel}]
set east_w [expr {$core_w - $west_strip - 2 * $tag_w - $compare_channel - 2 * $macro_gap \
  - 3 * $pair_w - $bus_channel - 6 * $grid_x}]
set spine_h [expr {$core_h - 2 * $data_h}]
set column_gap [expr {$core_h - 2 * ($tag_h + $branch_h)}]

puts [format "floorplan: core %.2f x %.2f um at (%.2f, %.2f)" $core_w $core_h $core_x $core_y]
puts [format "floorplan: west strip %.2f, tag columns 2 x %.2f, compare channel %.2f" \
  $west_strip $tag_w $compare_channel]
puts [format "floorplan: data pairs 3 x %.2f (channel %.2f), bus channel %.2f, east region %.2f" \
  $pair_w $pair_channel $bus_channel $east_w]
puts [format "floorplan: spine %.2f between data halves, %.2f between the column halves" \
  $spine_h $column_gap]
puts [format "floorplan: neighbouring macros %.3f um apart, for %.3f um of spacing" \
  $macro_gap [um $spacing]]
if {$east_w < 40.0} {
  error [format "floorplan: the east region is %.2f um wide, under the 40 um that the queue needs" $east_w]
}
if {$spine_h < 20.0 || $column_gap < 2 * $macro_gap} {
  error [format "floorplan: core height %.2f um leaves a spine of %.2f um" $core_h $spine_h]
}

# M4 track pattern
set m4 [$tech findLayer M4]
set tracks [$block findTrackGrid $m4]
if {$tracks == "NULL" || [$m4 getDirection] != "HORIZONTAL"} {
  error "floorplan: no horizontal track grid on [$m4 getName]"
}
lassign [$tracks getGridPatternY 0] track_origin - track_pitch

# offset of the M4 pins from the track grid, by master and flip
# Each master's signal pins must share one offset modulo the track pitch.
# A flip about the x axis turns an offset r into (height - r), which is
# why a mirrored macro needs its own shift.
proc pin_offset {master flipped} {
  set height [$master getHeight]
  set offsets {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] != $::m4} {
          continue
        }
        set center [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$flipped} {
          set center [expr {$height - $center}]
        }
        lappend offsets [expr {$center % $::track_pitch}]
      }
    }
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] != 1} {
    error "floorplan: [$master getName] has M4 pins at offsets $offsets from the track grid"
  }
  return [lindex $offsets 0]
}

# bank 0 sits on the south edge, bank 1 is its mirror on the north edge
# Positions snap away from the edge that a macro is stacked against, so
# neighbours never overlap. A macro starts on a row edge, and a last shift
# of less than one track pitch puts its M4 pins on a track in every
# orientation. Snapping to a coarser grid cost bank 1 up to 3 um of the gap
# between the column halves, where the compare channel meets the spine.
proc place {inst x y bank orient} {
  set master [$inst getMaster]
  set height [um [$master getHeight]]
  set x [expr {$::core_x + [snap [expr {$x - $::core_x}] $::grid_x ceil]}]
  if {$bank == 1} {
    set orient [dict get {R0 MX MY R180} $orient]
  }
  set offset [pin_offset $master [expr {$orient in {MX R180}}]]
  if {$bank == 0} {
    set y [expr {$::core_y + [snap [expr {$y - $::core_y}] $::grid_y ceil]}]
    set y_dbu [expr {round($y * $::dbu)}]
    set y_dbu [expr {$y_dbu + ($::track_origin - $y_dbu - $offset) % $::track_pitch}]
  } else {
    set top [expr {$::core_y + $::core_h - ($y - $::core_y) - $height}]
    set y [expr {$::core_y + [snap [expr {$top - $::core_y}] $::grid_y]}]
    set y_dbu [expr {round($y * $::dbu)}]
    set y_dbu [expr {$y_dbu - ($y_dbu + $offset - $::track_origin) % $::track_pitch}]
  }
  set y [um $y_dbu]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-36s %-4s at (%.3f, %.3f)" [$inst getName] $orient $x $y]
}

proc east_of {inst} {
  return [um [[$inst getBBox] xMax]]
}

# tag and branch columns
# The western column is mirrored so that both columns have their pins on the
# compare channel. A branch macro stacks on its tag macro as placed, one gap
# beyond it.
proc beyond {inst bank} {
  set box [$inst getBBox]
  if {$bank == 0} {
    return [expr {[um [$box yMax]] + $::macro_gap}]
  }
  return [expr {2 * $::core_y + $::core_h - [um [$box yMin]] + $::macro_gap}]
}
set west_column [expr {$core_x + $west_strip}]
set east_column [expr {$west_column + $tag_w + $compare_channel}]
foreach bank {0 1} {
  place $macro($bank,tag0) $west_column $core_y $bank MY
  place $macro($bank,tag1) $east_column $core_y $bank R0
  place $macro($bank,branch0) [expr {$west_column + $tag_w - $branch_w}] \
    [beyond $macro($bank,tag0) $bank] $bank MY
  place $macro($bank,branch1) $east_column [beyond $macro($bank,tag1) $bank] $bank R0
}

# data pairs
# Pair k holds macro k of group 0 and macro k of group 1, which store the
# same two slots, so the group select sits in the channel between them. Each
# macro is placed from its western neighbour as placed.
foreach bank {0 1} {
  set west $macro($bank,tag1)
  foreach k {0 1 2} {
    set gap [expr {$k == 2 ? $bus_channel : $macro_gap}]
    set first $macro($bank,data$k)
    set second $macro($bank,data[expr {$k + 3}])
    place $first [expr {[east_of $west] + $gap}] $core_y $bank MY
    place $second [expr {[east_of $first] + $pair_channel}] $core_y $bank R0
    set west $second
  }
}
set east_w [expr {$core_x + $core_w - [east_of $macro(0,data5)]}]
puts [format "floorplan: east region %.2f um as placed" $east_w]
if {$east_w < 40.0} {
  error [format "floorplan: the east region is %.2f um wide, under the 40 um that the queue needs" $east_w]
}

# macro check
# every M4 signal pin on a track, and every pair of macros either apart by
# the gap or clear of each other in the other direction
set macros {}
foreach name [array names macro] {
  lappend macros $macro($name)
}
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    if {([$box yMin] + [$box yMax]) / 2 % $track_pitch != $track_origin % $track_pitch} {
      incr off_track
    }
  }
}
set close 0
foreach first $macros {
  foreach second $macros {
    if {$first == $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($dx, $dy) < $spacing} {
      puts "floorplan: [$first getName] and [$second getName] stand [um [expr {max($dx, $dy)}]] um apart"
      incr close
    }
  }
}
if {$off_track || $close} {
  error "floorplan: $off_track macro pins off the M4 tracks, [expr {$close / 2}] macro pairs too close"
}
puts "floorplan: every macro pin on an M4 track, every macro pair at least [um $spacing] um apart"

# keep-outs around every macro
foreach name [array names macro] {
  set box [$macro($name) getBBox]
  set x1 [expr {max([um [$box xMin]] - $halo_x, $core_x)}]
  set y1 [expr {max([um [$box yMin]] - $halo_y, $core_y)}]
  set x2 [expr {min([um [$box xMax]] + $halo_x, $core_x + $core_w)}]
  set y2 [expr {min([um [$box yMax]] + $halo_y, $core_y + $core_h)}]
  create_blockage -region [list $x1 $y1 $x2 $y2] -inst [$macro($name) getName]
}

# channels kept open for routing
# Soft blockages keep the global placer out of the pin channels and the bus
# channel but let the legalizer use them, because their short rows already
# hold fixed end caps that a hard or partial blockage would cover. The bus
# registers then sit at the channel's mouths in the spine.
proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach bank {0 1} {
  foreach k {0 1 2} {
    lassign [box_um $macro($bank,data$k)] - y1 x1 y2
    lassign [box_um $macro($bank,data[expr {$k + 3}])] x2
    set y1 [expr {max($y1 - $halo_y, $core_y)}]
    set y2 [expr {min($y2 + $halo_y, $core_y + $core_h)}]
    [create_blockage -region [list $x1 $y1 $x2 $y2] -soft] setSoft
  }
}
lassign [box_um $macro(0,data4)] - - bus_x1
lassign [box_um $macro(0,data2)] bus_x2
[create_blockage -region [list $bus_x1 $core_y $bus_x2 [expr {$core_y + $core_h}]] -soft] setSoft
