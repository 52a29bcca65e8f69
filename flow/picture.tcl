source [file join [file dirname [info script]] open.tcl]
open_stage $::env(PICTURE_DB) 0

# boxes in um for the picture: die, macros, cells and pins
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_BOXES) w]
proc emit {out kind box dbu} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
emit $out die [$block getDieArea] $dbu
foreach inst [$block getInsts] {
  emit $out [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}] [$inst getBBox] $dbu
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    emit $out pin [$bpin getBBox] $dbu
  }
}
close $out
