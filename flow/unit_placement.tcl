source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] units.tcl]
open_stage $::env(UNIT_DB) 0

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set labels [label_blocks $block]
set regions [plan_regions $block]

# Named flops that the floorplan places on their own, measured against the
# region of their unit.
set groups {
  {feedthrough stages} feedthrough {u_ft.*}
  {ingress write registers} ingress {u_ingress[0-9].wr_*}
  {egress read buffers} egress {u_egress[0-9].g_word*}
  {queue credits} queue {u_qmgr.credit*}
  {queue configuration, bus} queue {u_qmgr.cfg_* u_qmgr.bus_*}
}

# cell centres by unit, block and group
dict for {inst name} $labels {
  if {[[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[$box getDX] * [$box getDY]}]]
  set unit [unit_of_block $name]
  lappend centres($unit) $point
  lappend centres($name) $point
  set parent($name) $unit
  foreach {group group_unit patterns} $groups {
    if {$unit ne $group_unit} { continue }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend centres($group) $point
        break
      }
    }
  }
}

proc report {name points boxes dbu} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set count [llength $xs]
  set x_sum 0
  set y_sum 0
  set hits 0
  set area 0
  foreach point $points {
    lassign $point x y cell_area
    incr x_sum $x
    incr y_sum $y
    incr area $cell_area
    if {[inside $boxes $x $y]} { incr hits }
  }
  set low [expr {$count / 10}]
  set high [expr {$count * 9 / 10}]
  set share [expr {$boxes eq "" ? "-" : [format "%.1f%%" [expr {100.0 * $hits / $count}]]}]
  puts [format "%-26s %7d %7.0f  (%5.1f, %5.1f) to (%5.1f, %5.1f)  (%5.1f, %5.1f)  %5.1f to %5.1f  %5.1f to %5.1f  %6s" \
    $name $count [expr {$area / $dbu / $dbu}] [expr {[lindex $xs 0] / $dbu}] [expr {[lindex $ys 0] / $dbu}] \
    [expr {[lindex $xs end] / $dbu}] [expr {[lindex $ys end] / $dbu}] \
    [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}] \
    [expr {[lindex $xs $low] / $dbu}] [expr {[lindex $xs $high] / $dbu}] \
    [expr {[lindex $ys $low] / $dbu}] [expr {[lindex $ys $high] / $dbu}] $share]
}

proc heading {title} {
  puts ""
  puts [format "%-26s %7s %7s  %-32s  %-14s  %-14s  %-14s  %6s" $title cells "um2" "bounding box of centres (um)" \
    centroid "x, 10 to 90%" "y, 10 to 90%" inside]
}

# free area of each region, without macros and their halos
set halo [expr {round(2 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
puts [format "%-12s %9s" region "free um2"]
dict for {name boxes} $regions {
  set free 0.0
  foreach box $boxes {
    lassign $box xl yl xh yh
    set free [expr {$free + double($xh - $xl) * ($yh - $yl)}]
    foreach macro $macros {
      lassign $macro mxl myl mxh myh
      set dx [expr {min($xh, $mxh) - max($xl, $mxl)}]
      set dy [expr {min($yh, $myh) - max($yl, $myl)}]
      if {$dx > 0 && $dy > 0} { set free [expr {$free - double($dx) * $dy}] }
    }
  }
  puts [format "%-12s %9.0f" $name [expr {$free / $dbu / $dbu}]]
}

heading unit
foreach unit {ingress lookup arbiter buffer queue scheduler egress feedthrough ahb other} {
  if {![info exists centres($unit)]} {
    utl::error FLW 71 "no cells for unit $unit"
  }
  report $unit $centres($unit) [expr {[dict exists $regions $unit] ? [dict get $regions $unit] : ""}] $dbu
}

heading block
foreach name [lsort [array names parent]] {
  if {[dict exists $regions $name]} {
    set boxes [dict get $regions $name]
  } elseif {[dict exists $regions $parent($name)]} {
    set boxes [dict get $regions $parent($name)]
  } else {
    set boxes ""
  }
  report $name $centres($name) $boxes $dbu
}

heading group
foreach {group unit patterns} $groups {
  if {![info exists centres($group)]} {
    utl::error FLW 72 "no cells for group $group"
  }
  report $group $centres($group) [dict get $regions $unit] $dbu
}
