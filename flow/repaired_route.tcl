source [file join [file dirname [info script]] open.tcl]
open_stage 5_3_repaired_guided.odb 0
set block [ord::get_db_block]
file mkdir $run_dir/reports

# detailed route of the nets that the repair changed
# The guided database holds the detailed route stage's gcells and the
# changed nets' guides, and every other net keeps its wires. In r7 the route
# of the repair kept 368 violations after its sixth iteration, all within
# 40 um over banks 1 and 2 and most of them M6 shorts, so it gets the twelve
# iterations of the detailed route stage, whose last ones work on stubborn
# tiles.
set_routing_layers -signal M2-M7 -clock M4-M7

# A pin of an untouched net can lose its access point next to a new cell, and
# the router then stops with DRT-1231. The nets named there lose their wires
# too and the route runs again, at most five times. In r6 each run named other
# scan enable pins, and a run that stops has spent up to half an hour.
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $run_dir/reports/eco_drc.rpt -verbose 1 \
      -droute_end_iter 12 -drc_report_iter_step 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} { break }
  if {$round > 5 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set nets {}
  foreach line [split $log \n] {
    if {![string match *DRT-1231* $line]} { continue }
    foreach word [regexp -all -inline {[^\s(),']+} $line] {
      set word [string trimright $word .]
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      } elseif {[set net [$block findNet $word]] ne "NULL"} {
        lappend nets $net
      }
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 61 "DRT-1231 names no pin or net of this block"
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set list [open $run_dir/reports/eco_nets.txt a]
  foreach net [lsort -unique $nets] {
    puts $list [$net getName]
  }
  close $list
  puts "DRT-1231 on [llength [lsort -unique $nets]] nets, their wires dropped, route again"
}

check_antennas

set violations 0
if {[file exists $run_dir/reports/eco_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $run_dir/reports/eco_drc.rpt]]
}
puts "detailed routing of the repair leaves $violations violations"
report_design_area
write_db $run_dir/5_3_repaired.odb
