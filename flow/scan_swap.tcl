set block [ord::get_db_block]
set db [ord::get_db]

# scan twins
# SDFH has QN only: a flop with Q keeps its net through a new inverter.
set twins {
  DFFHQNx1 {SDFHx1 QN}
  DFFHQNx2 {SDFHx2 QN}
  DFFHQNx3 {SDFHx3 QN}
  DFFHQx4 {SDFHx4 Q}
  DFFLQNx1 {SDFLx1 QN}
  DFFLQNx2 {SDFLx2 QN}
  DFFLQNx3 {SDFLx3 QN}
  DFFLQx4 {SDFLx4 Q}
}

set scan_enable [$block findNet scan_en]
if {$scan_enable == "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [odb::dbBTerm_create $scan_enable scan_en] setIoType INPUT
}

set swapped 0
set inverted 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> base suffix]} {
    continue
  }
  if {![dict exists $twins $base]} {
    if {[$master isSequential] && ![string match ICG* $base] && ![string match SDF* $base]} {
      lappend refused [$inst getName]
    }
    continue
  }
  lassign [dict get $twins $base] twin output
  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set out_net [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster ${twin}_$suffix] $name]
  [$flop findITerm D] connect $data_net
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect $scan_enable
  if {$output == "Q"} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_$suffix] "${name}_qn"]
    set qn_net [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $qn_net
    [$inverter findITerm A] connect $qn_net
    if {$out_net != "NULL"} {
      [$inverter findITerm Y] connect $out_net
    }
    incr inverted
  } elseif {$out_net != "NULL"} {
    [$flop findITerm QN] connect $out_net
  }
  incr swapped
}

# clock gates
# Synthesis ties the test enable of inferred gates low; in shift every gate
# must pass the clock, so the test enable goes to scan_en.
set gates 0
set orphans {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set old_net [$test_enable getNet]
  if {$old_net == $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  if {$old_net != "NULL"} {
    lappend orphans $old_net
  }
  incr gates
}

# ties left without a load
set ties 0
foreach net [lsort -unique $orphans] {
  if {[llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr ties
}
puts "scan swap: $gates clock gates now enabled by scan_en, $ties tie cells removed"

if {[llength $refused] > 0} {
  error "scan swap: no scan twin for [llength $refused] flops, such as [lindex $refused 0]"
}
puts "scan swap: $swapped flops now scan flops, $inverted of them behind an inverter"
