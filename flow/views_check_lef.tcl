read_lef $::env(VIEWS_TECH_LEF)
read_lef $::env(VIEWS_CHECK_LEF)

set master [[ord::get_db] findMaster uoc2]
if {$master eq "NULL"} {
  error "views: no macro uoc2 in $::env(VIEWS_CHECK_LEF)"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set signal 0
set supply 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    incr supply
  } else {
    incr signal
  }
}
puts [format "lef %s: macro uoc2 %.3f x %.3f um, %d signal and %d supply pins, %d obstructions, %d bytes" \
  [file tail $::env(VIEWS_CHECK_LEF)] [expr {double([$master getWidth]) / $dbu}] \
  [expr {double([$master getHeight]) / $dbu}] $signal $supply [llength [$master getObstructions]] \
  [file size $::env(VIEWS_CHECK_LEF)]]
