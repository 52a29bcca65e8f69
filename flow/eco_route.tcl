set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
open_stage 5_2_route.odb 1 {slow fast}
set block [ord::get_db_block]
file mkdir $run_dir/reports

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  capture report { report_check_types -max_slew -violators }
  puts "slew violators: [regexp -all {\(VIOLATED\)} $report]"
  capture report { report_check_types -max_capacitance -violators }
  puts "capacitance violators: [regexp -all {\(VIOLATED\)} $report]"
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# routed parasitics
# The extractor rewrites every routed wire in the database, and the detailed
# router then reads the kept wires as broken: on gcd, check_drc found 5,046
# violations in a database that had none, and the router started over on the
# whole design (run f1e). The wires are copied aside before extraction and
# put back after it.
set saved_wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} { continue }
  set copy [odb::dbWire_create $block]
  $copy append $wire
  lappend saved_wires $net $copy
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $run_dir/5_2_route_slow.spef
file copy -force $run_dir/5_2_route_slow.spef $run_dir/5_2_route_fast.spef
foreach {net copy} $saved_wires {
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
puts "[expr {[llength $saved_wires] / 2}] routed wires restored after extraction"

# Nets that repair changes take the placement estimate.
estimate_parasitics -placement
read_spef -corner slow $run_dir/5_2_route_slow.spef
read_spef -corner fast $run_dir/5_2_route_fast.spef
report_state "routed, before repair"

# routed state
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}
set pins [dict create]
set wired [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
set grid [$block getGCellGrid]
set route_grid_x [$grid getGridX]
set route_grid_y [$grid getGridY]

# repair
# grt::have_routes loads the saved guides into the global router. Without that
# call, repair after -start_incremental stopped with RSZ-0074, and repair
# ahead of it crashed in the global router's callback (addDirtyNet).
if {![grt::have_routes]} {
  utl::error FLW 60 "5_2_route.odb holds no global route guides"
}
global_route -start_incremental

repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150
report_state "after electrical repair"

# With -max_passes 5 and -repair_tns 100, as in repair_route.tcl, gcd ended
# 24 ps worse after rerouting than before repair. The defaults gained 1 ps.
repair_timing -setup -setup_margin 10 -skip_last_gasp
report_state "after setup repair"

if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
report_state "after hold repair"
file delete $run_dir/5_2_route_slow.spef $run_dir/5_2_route_fast.spef

# legalize new and resized cells
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect
check_supplies

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $locations $name] && [dict get $locations $name] ne [$inst getLocation]} {
    incr moved
    lappend changed $name
  }
}
puts "[llength $changed] cells added, resized or moved, $moved of them moved"

# nets to route again
# Besides the nets whose pins changed or moved, repair leaves nets without
# wires whose trial moves it undid (41 of 401 on gcd). They are routed again.
set reroute [dict create]
foreach name $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set reroute [$net getName] 1
    }
  }
}
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
    dict set reroute $name 1
  } elseif {[dict exists $wired $name] && [$net getWire] eq "NULL" && ![dict exists $reroute $name]} {
    dict set reroute $name 1
    incr dropped
  }
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $reroute] nets to route again, $dropped of them left without wires by repair"
set list [open $run_dir/reports/eco_nets.txt w]
puts $list [join [lsort [dict keys $reroute]] \n]
close $list

global_route -end_incremental -verbose \
  -congestion_report_file $run_dir/reports/congestion_eco.rpt

# detailed route
set_routing_layers -signal M2-M7 -clock M4-M7

# The global router puts back its own gcells at -end_incremental. The router
# gets those of the detailed route stage again, for the same memory bound.
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [lindex $route_grid_x 0] [llength $route_grid_x] \
  [expr {[lindex $route_grid_x 1] - [lindex $route_grid_x 0]}]
$grid addGridPatternY [lindex $route_grid_y 0] [llength $route_grid_y] \
  [expr {[lindex $route_grid_y 1] - [lindex $route_grid_y 0]}]

# A pin of an untouched net can lose its access point next to a new cell, and
# the router then stops with DRT-1231. The nets named there lose their wires
# too and the route runs again, at most twice.
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $run_dir/reports/eco_drc.rpt -verbose 1 \
      -droute_end_iter 12 -drc_report_iter_step 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} { break }
  if {$round > 2 || ![string match *DRT-1231* $message]} {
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
write_db $run_dir/5_3_eco.odb

# timing on the new wires
# The database is written first, since extraction rewrites its wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $run_dir/5_3_eco_slow.spef
file copy -force $run_dir/5_3_eco_slow.spef $run_dir/5_3_eco_fast.spef
read_spef -corner slow $run_dir/5_3_eco_slow.spef
read_spef -corner fast $run_dir/5_3_eco_fast.spef
report_state "rerouted"
