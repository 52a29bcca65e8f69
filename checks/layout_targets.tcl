read_db $::env(CHECK_DB)
set slvt_limit $::env(SLVT_LIMIT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failed 0

proc um2 {area} {
  return [expr {double($area) / $::dbu / $::dbu}]
}

# instances by kind
set macro_area 0.0
set tap_area 0.0
set netlist_area 0.0
set added_area 0.0
set cells 0
set buffers 0
set added 0
set slvt 0
set unplaced 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILL|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} { continue }
  if {[regexp {^TAPCELL} $name] || [string match ENDCAP* [$master getType]] || [$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    puts "LAYOUT TARGETS FAIL: [$inst getName] is a $name, which is no ASAP7 standard cell"
    exit 1
  }
  incr cells
  if {![$inst isPlaced]} { incr unplaced }
  if {$vt eq "SL"} { incr slvt }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  # cells that repair and the clock tree add after the scan netlist
  if {[regexp {^(place|rebuffer|split|wire|clone|input|output|max_|hold|load_slew|clkbuf|clkload)} [$inst getName]]} {
    incr added
    set added_area [expr {$added_area + $area}]
  } else {
    set netlist_area [expr {$netlist_area + $area}]
  }
}
if {$cells == 0 || [$core area] == 0 || $unplaced > 0} {
  puts "LAYOUT TARGETS FAIL: $cells standard cells, $unplaced of them not placed, core area [$core area] in $::env(CHECK_DB)"
  exit 1
}

# Macros with their halos, clipped to the core. Halos of neighbouring macros
# overlap, so the area is that of the union of the boxes.
set xs {}
set ys {}
set boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [list 0 0 0 0]
  if {$halo ne "NULL"} {
    set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  set x0 [expr {max([$box xMin] - [lindex $grow 0], [$core xMin])}]
  set y0 [expr {max([$box yMin] - [lindex $grow 1], [$core yMin])}]
  set x1 [expr {min([$box xMax] + [lindex $grow 2], [$core xMax])}]
  set y1 [expr {min([$box yMax] + [lindex $grow 3], [$core yMax])}]
  lappend boxes [list $x0 $y0 $x1 $y1]
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set blocked 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set xa [lindex $xs $i]
  set xb [lindex $xs [expr {$i + 1}]]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys [expr {$j + 1}]]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
        set blocked [expr {$blocked + double($xb - $xa) * ($yb - $ya)}]
        break
      }
    }
  }
}

# figures
set core_area [$core area]
set utilization [expr {100.0 * ($netlist_area + $tap_area + $macro_area) / $core_area}]
set every_cell [expr {100.0 * ($netlist_area + $added_area + $tap_area + $macro_area) / $core_area}]
set free_density [expr {100.0 * ($netlist_area + $added_area) / ($core_area - $blocked)}]
set slvt_share [expr {100.0 * $slvt / $cells}]

# same target and tolerance as the floorplan check
set utilization_ok [expr {abs($utilization - 52.0) <= 1.0}]
set slvt_ok [expr {$slvt_share <= $slvt_limit}]

set row "%-58s %-22s %-24s %s"
puts [format $row figure value target result]
puts [format $row "utilization (scan netlist, taps, macros over the core)" \
  [format "%.2f%%" $utilization] "52% +- 1" [expr {$utilization_ok ? "pass" : "FAIL"}]]
puts [format $row "utilization with repair and tree cells" [format "%.2f%%" $every_cell] "" shown]
puts [format $row "standard cells over the core less macros and halos" [format "%.2f%%" $free_density] "" shown]
puts [format $row "SLVT share of standard cells" [format "%.2f%% (%d)" $slvt_share $slvt] \
  [format "at most %g%%" $slvt_limit] [expr {$slvt_ok ? "pass" : "FAIL"}]]
puts [format $row "standard cells placed" $cells "about 50000 (estimate)" [format "%.2f times" [expr {$cells / 50000.0}]]]
puts [format $row "  of which buffers" $buffers "" shown]
puts [format $row "  of which added by repair and the tree" $added "" shown]
puts [format "core %.1f um2, macros %.1f um2, macros with halos %.1f um2, taps %.1f um2" \
  [um2 $core_area] [um2 $macro_area] [um2 $blocked] [um2 $tap_area]]

if {!$utilization_ok || !$slvt_ok} {
  puts "LAYOUT TARGETS FAIL"
  exit 1
}
puts "LAYOUT TARGETS PASS"
