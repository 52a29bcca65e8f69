source [file join [file dirname [info script]] open.tcl]
open_stage $::env(CHECK_DB) 0

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set passed 0
set failed 0
set open 0

# A target that is not met yet has a row 'floorplan:NAME' in signoff/pending,
# and is printed as open. A listed target that passes fails, so the list stays true.
set listed {}
set pending [open $::project_root/signoff/pending]
foreach line [split [read $pending] \n] {
  if {[regexp {^floorplan:(\S+)} $line -> key]} { lappend listed $key }
}
close $pending

proc verdict {name ok {detail ""}} {
  global passed failed open listed
  set key [string map {" " _} $name]
  set on_list [expr {$key in $listed}]
  if {$ok && $on_list} {
    incr failed
    puts "FAIL $name: passes, but signoff/pending lists it as floorplan:$key"
  } elseif {$ok} {
    incr passed
    puts "PASS $name"
  } elseif {$on_list} {
    incr open
    puts "OPEN $name: $detail (signoff/pending, floorplan:$key)"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

# outline
# fixed at RTL freeze, 1.4 wide to 1 high
set outline_ok [expr {[$die xMin] == 0 && [$die yMin] == 0 &&
  [um [$die xMax]] == 354.564 && [um [$die yMax]] == 253.260 &&
  [um [$core dx]] == 339.444 && [um [$core dy]] == 242.460}]
verdict outline $outline_ok [format "die %.3f x %.3f um, core %.3f x %.3f um" \
  [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]

# utilization
# The floorplan target counts the scan netlist, taps and macros. Buffers and
# resized cells of the placer's electrical repair come on top and are shown.
set netlist 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} { continue }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set used [expr {$used + $area}]
  if {![regexp {^(place|rebuffer|split|wire|clone|input|output|max_|hold|load_slew)\d+} [$inst getName]]} {
    set netlist [expr {$netlist + $area}]
  }
}
set utilization [expr {100.0 * $netlist / [$core area]}]
puts [format "  utilization %.2f%% of the scan netlist, taps and macros, %.2f%% with repair buffers" \
  $utilization [expr {100.0 * $used / [$core area]}]]
verdict utilization [near $utilization 52.0 1.0] [format "%.2f%%" $utilization]

# macros by master and path
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {^u_bufmgr\.(.*)\.u_macro$} $name -> middle]} {
    set bank([lindex [regexp -all -inline {\d+} $middle] end]) $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend tables $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    lappend regfiles $inst
  }
}
verdict "macro count" [expr {[llength $macros] == 12 && [array size bank] == 8 && [llength $tables] == 2 && [llength $regfiles] == 2}] \
  "[llength $macros] macros, [array size bank] banks"

# halos and keep-outs
set bad {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] != 2 * $dbu || [$halo yMin] != 2 * $dbu || [$halo xMax] != 2 * $dbu || [$halo yMax] != 2 * $dbu} {
    lappend bad [$inst getName]
  }
}
verdict "halos of 2 um" [expr {[llength $bad] == 0}] $bad
set bad {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach inst $macros {
    set keepout [$inst getBBox]
    set margin [expr {2 * $dbu - 1}]
    if {[$box xMax] > [$keepout xMin] - $margin && [$box xMin] < [$keepout xMax] + $margin &&
        [$box yMax] > [$keepout yMin] - $margin && [$box yMin] < [$keepout yMax] + $margin} {
      lappend bad "[$row getName] at [$inst getName]"
    }
  }
}
verdict "no rows within the halos" [expr {[llength $bad] == 0}] [lrange $bad 0 4]

# macros on the placement grid
set bad {}
foreach inst $macros {
  set box [$inst getBBox]
  if {([$box xMin] - [$core xMin]) % 54 != 0 || ([$box yMin] - [$core yMin]) % 270 != 0} {
    lappend bad [$inst getName]
  }
}
verdict "macros on the placement grid" [expr {[llength $bad] == 0}] $bad

# bank row: B0 MY, B1 R0, ... west to east, pairs 2 um back to back, 13 um columns
set row_ok 1
set detail {}
for {set j 0} {$j < 8} {incr j} {
  set want [expr {$j % 2 == 0 ? "MY" : "R0"}]
  if {[$bank($j) getOrient] ne $want} {
    set row_ok 0
    lappend detail "B$j is [$bank($j) getOrient], not $want"
  }
  if {[[$bank($j) getBBox] yMin] != [[$bank(0) getBBox] yMin]} {
    set row_ok 0
    lappend detail "B$j off the row"
  }
  if {$j > 0 && [[$bank($j) getBBox] xMin] <= [[$bank([expr {$j - 1}]) getBBox] xMax]} {
    set row_ok 0
    lappend detail "B$j not east of B[expr {$j - 1}]"
  }
}
verdict "bank order and orientation" $row_ok $detail
set gaps {}
foreach j {1 3 5} {
  set gap [um [expr {[[$bank([expr {$j + 1}]) getBBox] xMin] - [[$bank($j) getBBox] xMax]}]]
  if {![near $gap 2.0 0.06]} { lappend gaps "B$j to B[expr {$j + 1}] $gap um" }
}
verdict "pairs 2 um back to back" [expr {[llength $gaps] == 0}] $gaps
set west [um [expr {[[$bank(0) getBBox] xMin] - [$core xMin]}]]
set east [um [expr {[$core xMax] - [[$bank(7) getBBox] xMax]}]]
verdict "13 um end columns" [expr {[near $west 13.0 0.1] && [near $east 13.0 0.1]}] "west $west um, east $east um"

# small macros at the west ends of the bands, pins facing east
set bad {}
foreach inst $tables {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY" || [$box xMin] > [$core xMin] + 40 * $dbu || [$box yMax] < [$core yMax] - 2.16 * $dbu} {
    lappend bad [$inst getName]
  }
}
foreach inst $regfiles {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY" || [$box xMin] > [$core xMin] + 30 * $dbu || [$box yMin] > [$core yMin] + 2.16 * $dbu} {
    lappend bad [$inst getName]
  }
}
verdict "tables north-west, regfiles south-west" [expr {[llength $bad] == 0}] $bad

# pin sides
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return none
}
set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} {
    lappend bad "$name unplaced"
    continue
  }
  switch -glob -- $name {
    rx* - core_clk - core_rst_n { set want west }
    tx* { set want east }
    ft_in_* { set want north }
    default { set want south }
  }
  set at [side $bterm]
  if {$at ne $want} { lappend bad "$name $at" }
}
verdict "pin sides" [expr {[llength $bad] == 0}] [lrange $bad 0 9]

# pin order
proc pin_x {name} {
  return [[[lindex [[$::block findBTerm $name] getBPins] 0] getBBox] xCenter]
}
proc pin_y {name} {
  return [[[lindex [[$::block findBTerm $name] getBPins] 0] getBBox] yCenter]
}
set bad {}
set previous -1
for {set i 0} {$i <= 512} {incr i} {
  set in [expr {$i < 512 ? "ft_in_data\[$i\]" : "ft_in_valid"}]
  set out [expr {$i < 512 ? "ft_out_data\[$i\]" : "ft_out_valid"}]
  if {[pin_x $in] != [pin_x $out]} { lappend bad "$in and $out apart" }
  if {[pin_x $in] <= $previous} { lappend bad "$in not east of bit [expr {$i - 1}]" }
  set previous [pin_x $in]
}
verdict "feedthrough straight, bit 0 westmost" [expr {[llength $bad] == 0}] [lrange $bad 0 4]
set ft_west [pin_x {ft_out_data[0]}]
set ft_east [pin_x ft_out_valid]
set bad {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(ahb_|hclk$|hresetn$)} $name] && [pin_x $name] >= $ft_west} { lappend bad $name }
  if {[regexp {^(scan_|test_mode$)} $name] && [pin_x $name] <= $ft_east} { lappend bad $name }
}
verdict "ahb-lite at the west end and test at the east end of the south edge" [expr {[llength $bad] == 0}] [lrange $bad 0 4]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
set bad {}
foreach name {core_clk core_rst_n} {
  if {abs([pin_y $name] - $middle) > 0.02 * [$core dy]} { lappend bad $name }
}
verdict "clock and reset at mid height" [expr {[llength $bad] == 0}] $bad

# scan chains
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set missing {}
foreach name {scan_en test_mode} {
  if {[$block findBTerm $name] eq "NULL"} { lappend missing $name }
}
for {set i 0} {$i < 16} {incr i} {
  foreach name [list "scan_in\[$i\]" "scan_out\[$i\]"] {
    if {[$block findBTerm $name] eq "NULL"} { lappend missing $name }
  }
}
verdict "scan ports" [expr {[llength $missing] == 0}] $missing

# scan_en reaches every SE pin, through its buffer tree
set scan_enable {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set scan_enable $net 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set scan_flops 0
set enable_bad 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $scan_enable [[$inst findITerm SE] getNet]]} { incr enable_bad }
  }
}
verdict "scan enable on every scan flop" [expr {$enable_bad == 0 && $scan_flops > 0}] "$enable_bad of $scan_flops off scan_en"

# Follow each chain from its scan_in through SI and QN to its scan_out,
# across any buffers that repair has put on the way.
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set found [concat $found [scan_loads [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}
set chained 0
set bad {}
set lengths [dict create]
for {set i 0} {$i < 16} {incr i} {
  set net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set length 0
  set domains {}
  set last ""
  while {1} {
    set loads [scan_loads $net]
    set flops [lmap load [lsearch -all -inline -index 0 $loads flop] {lindex $load 1}]
    if {[lsearch -exact $loads [list port "scan_out\[$i\]"]] >= 0 && [llength $flops] == 0} { break }
    if {[llength $flops] != 1 || $length > 100000} {
      lappend bad "chain $i broken after $length flops"
      break
    }
    set last [lindex $flops 0]
    incr length
    lappend domains [clock_root [[$last findITerm CLK] getNet]]
    set net [[$last findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] != 1} {
    lappend bad "chain $i has domains '$domains'"
    continue
  }
  if {$last ne "" && [regexp {(^|\.)stage1(\\|\[|\$|$)} [$last getName]]} {
    lappend bad "chain $i ends on [$last getName]"
  }
  dict lappend lengths [lindex $domains 0] $length
  incr chained $length
}
verdict "16 chains stitched, one domain each" [expr {[llength $bad] == 0}] [lrange $bad 0 4]
verdict "every scan flop on a chain" [expr {$chained == $scan_flops}] "$chained of $scan_flops"
set bad {}
dict for {domain counts} $lengths {
  set counts [lsort -integer $counts]
  if {[lindex $counts end] - [lindex $counts 0] > 1} { lappend bad "$domain [lindex $counts 0] to [lindex $counts end]" }
  puts "  $domain: [llength $counts] chains of [lindex $counts 0] to [lindex $counts end] flops"
}
verdict "chains balanced within each domain" [expr {[llength $bad] == 0 && [dict size $lengths] == 2}] $bad

# routing layers
set top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
verdict "signal routing up to M7" [expr {$top ne "NULL" && [$top getName] eq "M7"}] \
  [expr {$top eq "NULL" ? "unset" : [$top getName]}]
set bad {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} { lappend bad [$bterm getName] }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > 7} { lappend bad "[$net getName] [$layer getName]" }
    }
  }
}
verdict "nothing above M7" [expr {[llength $bad] == 0}] [lrange [lsort -unique $bad] 0 4]

puts "$passed passed, $open open, $failed failed"
if {$failed > 0} {
  exit 1
}
