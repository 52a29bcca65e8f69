set limit 150

# signal cells by name; fillers, decaps and taps have no signal pin
proc cells {path} {
  if {![file exists $path]} {
    puts "FAIL no database $path"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set cells [dict create]
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
    }
    if {!$signal} { continue }
    dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

set base [cells $::env(COUNT_BASE)]
set eco [cells $::env(COUNT_ECO)]
set added {}
set moved {}
set resized {}
dict for {name state} $eco {
  if {![dict exists $base $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base $name] master location orient
  if {$location ne [lindex $state 1] || $orient ne [lindex $state 2]} { lappend moved $name }
  if {$master ne [lindex $state 0]} { lappend resized $name }
}
set removed {}
dict for {name state} $base {
  if {![dict exists $eco $name]} { lappend removed $name }
}
set list [open [file join [file dirname $::env(COUNT_ECO)] eco_changes.txt] w]
foreach {kind names} [list added $added moved $moved resized $resized removed $removed] {
  foreach name $names { puts $list "$kind $name" }
}
close $list

set changed [expr {[llength $added] + [llength $moved]}]
puts "cells added [llength $added], moved [llength $moved], resized [llength $resized], removed [llength $removed]"
if {$changed > $limit} {
  puts "FAIL $changed cells added or moved, more than $limit"
  exit 1
}
puts "PASS $changed cells added or moved, at most $limit"
