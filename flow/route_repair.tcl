set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
open_stage 5_2_route.odb 1 {slow fast}
set block [ord::get_db_block]
# the detailed route stage's gcells, put back before the router runs
set grid [$block getGCellGrid]
set route_grid_x [$grid getGridX]
set route_grid_y [$grid getGridY]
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

# Repair runs without the incremental global router. On the routed database
# of run r2, the router read the saved guides as missing 777 nets' pins
# (EST-0026), with the detailed route stage's gcells and with its own, and
# repair stopped in its callbacks (RSZ-0074 on an estimate from the global
# routes, GRT-0703 on a moved pin). grt::have_routes also needs a guide on
# every net, so the new nets of a repair cannot be loaded after it. The
# changed nets get guides of their own below.

# Nets that repair changes take the placement estimate, and every other net
# keeps the extracted parasitics.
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

free_scan_flops

# repair
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150
report_state "after electrical repair"

# pins that the repair left over the slew limit, for the record
capture report { report_check_types -max_slew -violators }
puts [join [lrange [split $report \n] 0 40] \n]

# With -max_passes 5 and -repair_tns 100, as in repair_route.tcl, gcd ended
# 24 ps worse after rerouting than before repair, and the defaults gained
# 1 ps; but on this block the defaults' passes over 4,000 failing endpoints
# have no bound in time. The worst paths go first, as in repair_route.tcl.
repair_timing -setup -setup_margin 10 -max_passes 5 -repair_tns 1 -skip_last_gasp
repair_timing -setup -setup_margin 10 -max_passes 5 -repair_tns 100 -skip_last_gasp
report_state "after setup repair"

if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
report_state "after hold repair"

# The split runs after the last repair, because whether the resizer accepts
# the nets that the split adds has not been tried at this size.
source [file join [file dirname [info script]] slew_split.tcl]
split_slow_nets BUFx4f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
report_state "after the slew split"
file delete $run_dir/5_2_route_slow.spef $run_dir/5_2_route_fast.spef

# legalize new and resized cells
# A cell swapped to another threshold keeps its layout, pins and wires, so
# it stays in place and its nets keep their routes. In r6 such swaps were
# 1,467 of the 3,022 changed cells.
proc layout_of {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} stem
  return $stem
}
set changed {}
set threshold_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name] || [layout_of [dict get $masters $name]] ne [layout_of $master]} {
    lappend changed $name
    continue
  }
  if {[dict get $masters $name] ne $master} {
    incr threshold_swaps
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "$threshold_swaps cells swapped to another threshold in place"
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

# scan enable nets
# In r6 the route of the repair stopped three times on DRT-1231, at five scan
# enable pins of unchanged scan flops whose nets had kept their wires. The scan
# enable nets are therefore routed again as a whole.
set scan_enable 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $reroute [$net getName]]} { continue }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      dict set reroute [$net getName] 1
      incr scan_enable
      break
    }
  }
}
puts "$scan_enable scan enable nets routed again as a whole"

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

# Guides of the changed nets: each pin's gcell on its own layer, and the
# pins' bounding box, one gcell wider on each side, on M2 to M7. The detailed
# router searches only inside a net's guides; the unchanged nets keep the
# guides and wires of the detailed route stage. M7 is offered as well, since
# the banks block M1 to M4 and leave only M5 for vertical runs over them. In
# r7 the changed nets that cross banks 1 and 2 left most of their route's
# last violations there, as M6 shorts.
set tech [[ord::get_db] getTech]
set layers {}
foreach name {M1 M2 M3 M4 M5 M6 M7} { lappend layers [$tech findLayer $name] }
set gx $route_grid_x
set gy $route_grid_y
set pitch_x [expr {[lindex $gx 1] - [lindex $gx 0]}]
set pitch_y [expr {[lindex $gy 1] - [lindex $gy 0]}]
set die [$block getDieArea]
proc snap_box {x0 y0 x1 y1 margin} {
  global pitch_x pitch_y die gx gy
  set ox [lindex $gx 0]
  set oy [lindex $gy 0]
  set x0 [expr {$ox + (($x0 - $ox) / $pitch_x - $margin) * $pitch_x}]
  set y0 [expr {$oy + (($y0 - $oy) / $pitch_y - $margin) * $pitch_y}]
  set x1 [expr {$ox + (($x1 - $ox) / $pitch_x + 1 + $margin) * $pitch_x}]
  set y1 [expr {$oy + (($y1 - $oy) / $pitch_y + 1 + $margin) * $pitch_y}]
  return [odb::new_Rect [expr {max($x0, [$die xMin])}] [expr {max($y0, [$die yMin])}] \
    [expr {min($x1, [$die xMax])}] [expr {min($y1, [$die yMax])}]]
}
set guided 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set boxes {}
  foreach iterm [$net getITerms] {
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    lappend boxes [$iterm getBBox] $layer
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [lindex [$bpin getBoxes] 0]
      lappend boxes $box [$box getTechLayer]
    }
  }
  if {[llength $boxes] < 4} { continue }
  set x0 [[lindex $boxes 0] xMin]; set y0 [[lindex $boxes 0] yMin]
  set x1 [[lindex $boxes 0] xMax]; set y1 [[lindex $boxes 0] yMax]
  foreach {box layer} $boxes {
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    set above [lindex $layers [expr {min([lsearch $layers $layer] + 1, 6)}]]
    set guide [odb::dbGuide_create $net $layer $above \
      [snap_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0] 0]
    $guide setIsConnectedToTerm 1
  }
  set area [snap_box $x0 $y0 $x1 $y1 1]
  foreach i {1 2 3 4 5 6} {
    odb::dbGuide_create $net [lindex $layers $i] [lindex $layers [expr {min($i + 1, 6)}]] $area 0
  }
  incr guided
}
puts "$guided changed nets given guides"

# The router gets the gcells of the detailed route stage again, for the same
# memory bound.
set grid [$block getGCellGrid]
$grid resetGrid
$grid addGridPatternX [lindex $route_grid_x 0] [llength $route_grid_x] \
  [expr {[lindex $route_grid_x 1] - [lindex $route_grid_x 0]}]
$grid addGridPatternY [lindex $route_grid_y 0] [llength $route_grid_y] \
  [expr {[lindex $route_grid_y 1] - [lindex $route_grid_y 0]}]

# The route runs in a stage of its own (repaired_route.tcl). In r7, with
# this session's timer and parasitics still loaded, the router went past the
# machine's 47 GB and into swap.
write_db $run_dir/5_3_repaired_guided.odb
