source [file join [file dirname [info script]] open.tcl]
open_stage $::env(REPORT_DB) 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bank pairs, west to east
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $banks] != 8} {
  utl::error FLW 90 "expected 8 banks, found [llength $banks]"
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set row_yl [[[lindex $banks 0] getBBox] yMin]
set row_yh [[[lindex $banks 0] getBBox] yMax]
set pairs {}
foreach west {1 3 5} {
  lappend pairs [list [[[lindex $banks $west] getBBox] xMin] [[[lindex $banks [expr {$west + 1}]] getBBox] xMax]]
}

# A signal net whose cells all stand in the bank row, some west and some east
# of a pair, crosses the pair on M6 unless it detours through a band.
foreach index {0 1 2} {
  set crossing($index) 0
  set guide($index) 0
}
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] >= 2 && [tcl::mathfunc::min {*}$ys] >= $row_yl && [tcl::mathfunc::max {*}$ys] <= $row_yh} {
    set index 0
    foreach pair $pairs {
      lassign $pair west east
      if {[tcl::mathfunc::min {*}$xs] < $west && [tcl::mathfunc::max {*}$xs] > $east} {
        incr crossing($index)
      }
      incr index
    }
  }

  # M6 guides over each pair
  foreach net_guide [$net getGuides] {
    incr guides
    if {[[$net_guide getLayer] getName] ne "M6"} { continue }
    set box [$net_guide getBox]
    if {[$box yMax] <= $row_yl || [$box yMin] >= $row_yh} { continue }
    set index 0
    foreach pair $pairs {
      lassign $pair west east
      set overlap [expr {min([$box xMax], $east) - max([$box xMin], $west)}]
      if {$overlap > 0} {
        set guide($index) [expr {$guide($index) + $overlap}]
      }
      incr index
    }
  }
}

foreach index {0 1 2} {
  set banks_of_pair "[expr {2 * $index + 1}] and [expr {2 * $index + 2}]"
  if {$guides > 0} {
    set length [format "%.0f um of M6 guides" [expr {double($guide($index)) / $dbu}]]
  } else {
    set length "no guides"
  }
  puts "banks $banks_of_pair: $crossing($index) crossing nets, $length"
}
