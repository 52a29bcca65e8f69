source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] units.tcl]
open_stage $::env(PICTURE_DB) 0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set labels [label_blocks $block]

# boxes in um: die, macros, pins and each cell with its unit
set out [open $::env(PICTURE_BOXES) w]
proc emit {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
emit $out die [$block getDieArea] $dbu
set written 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    emit $out macro [$inst getBBox] $dbu
  } elseif {[dict exists $labels $inst]} {
    emit $out [unit_of_block [dict get $labels $inst]] [$inst getBBox] $dbu
    incr written
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    emit $out pin [$bpin getBBox] $dbu
  }
}
close $out
puts "$written cells written with their unit"
