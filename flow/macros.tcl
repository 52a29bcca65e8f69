source [file join [file dirname [info script]] open.tcl]
open_stage 2_1_floorplan.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# x on the site grid; y on a row edge that also puts the M4 pins on track
proc snap_x {x} {
  set pitch 0.054
  return [expr {round($x / $pitch) * $pitch}]
}
proc snap_y {y {direction round}} {
  set pitch 2.16
  return [expr {[tcl::mathfunc::$direction [expr {$y / $pitch}]] * $pitch}]
}

# find the macros
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  switch -regexp -- "$master $name" {
    {^fakeram_256x128 u_bufmgr\..*\.u_macro$} {
      set bank([lindex [regexp -all -inline {\d+} [string range $name 9 end-8]] end]) $inst
    }
    {^fakeram_256x64 .*u_route.*\.u_macro$} { set table(route) $inst }
    {^fakeram_256x64 .*u_map.*\.u_macro$} { set table(map) $inst }
    {^fakeregfile_128x64 .*u_link.*\.u_macro$} { set regfile(link) $inst }
    {^fakeregfile_128x64 .*u_desc.*\.u_macro$} { set regfile(desc) $inst }
  }
}
foreach index {0 1 2 3 4 5 6 7} {
  if {![info exists bank($index)]} {
    utl::error FLW 2 "bank $index not found under u_bufmgr"
  }
}
foreach key {route map} {
  if {![info exists table($key)]} { utl::error FLW 3 "table $key not found" }
}
foreach key {link desc} {
  if {![info exists regfile($key)]} { utl::error FLW 4 "regfile $key not found" }
}

# A mesh strap on M5 (VSS 0.3 um and VDD 0.492 um from the core edge, 0.12 um
# wide, every 5.4 um) that ends half over a macro's M4 supply pins leaves too
# little overlap for a via, and pdngen drops it with PDN-0110. Such a macro
# moves by whole sites until both ends of its pins, 0.048 um inside its
# edges, are clear of every strap. The nearest such site is taken, east or
# west, and the shifts don't add up along the row. A bank pair moves as one,
# with both banks clear, so its 2 um gap stays exact.
proc clear_of_straps {x width {partner_offset {}}} {
  global core_lx
  for {set step 0} {$step < 50} {incr step} {
    foreach sign {1 -1} {
      set trial [snap_x [expr {$x + $sign * $step * 0.054}]]
      if {$trial < $core_lx} { continue }
      set ends [list [expr {$trial + 0.048}] [expr {$trial + $width - 0.048}]]
      if {$partner_offset ne ""} {
        lappend ends [expr {$trial + $partner_offset + 0.048}] [expr {$trial + $partner_offset + $width - 0.048}]
      }
      set clear 1
      foreach end $ends {
        set phase [expr {fmod($end - $core_lx, 5.4)}]
        foreach centre {0.3 0.492} {
          if {abs($phase - $centre) < 0.06} { set clear 0 }
        }
      }
      if {$clear} { return $trial }
    }
  }
  utl::error FLW 6 "no strap-clear position near x = $x"
}

proc place {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set halo [expr {round(2.0 * $dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

set bank_width 16.72
set bank_height 84.0
set column 13.0
set pair_gap 2.0

# bank row
# The height left beside the banks is split 40 to 46 between the south and
# north bands, as in the first floorplan, whatever the real core height.
set bands [expr {$core_uy - $core_ly - $bank_height}]
set bank_y [snap_y [expr {$core_ly + $bands * 40.0 / 86.0}]]
set channel [expr {($core_ux - $core_lx - 2 * $column - 8 * $bank_width - 3 * $pair_gap) / 4}]
puts [format "bank row y %.3f to %.3f, channels %.3f um" $bank_y [expr {$bank_y + $bank_height}] $channel]

# B0 MY, channel 0, B1 R0, 2 um, B2 MY, channel 1, B3 R0, ...
# B0, B7 and each pair start from their own nominal x, so no shift adds up.
# the partner's offset, on the site grid and no closer than the gap
set pair_offset [expr {ceil(($bank_width + $pair_gap) / 0.054 - 1e-6) * 0.054}]
foreach index {0 1 2 3 4 5 6 7} {
  if {$index == 0 || $index == 7} {
    set x [expr {$core_lx + $column + $index * $bank_width + (($index + 1) / 2) * $channel + ($index / 2) * $pair_gap}]
    set x [clear_of_straps $x $bank_width]
  } elseif {$index % 2 == 1} {
    set x [expr {$core_lx + $column + $index * $bank_width + (($index + 1) / 2) * $channel + ($index / 2) * $pair_gap}]
    set x [clear_of_straps $x $bank_width $pair_offset]
  } else {
    set x [snap_x [expr {$x + $pair_offset}]]
  }
  if {$index % 2 == 0} {
    place $bank($index) $x $bank_y MY
  } else {
    place $bank($index) $x $bank_y R0
  }
}

# route and map tables in the north-west corner, pins facing east
set table_width 16.72
set table_height 42.0
set table_gap 10.0
set table_y [snap_y [expr {$core_uy - $table_height}] floor]
set x [clear_of_straps $core_lx $table_width]
place $table(route) $x $table_y MY
place $table(map) [clear_of_straps [snap_x [expr {$x + $table_width + $table_gap}]] $table_width] $table_y MY

# link and descriptor regfiles at the west end of the south band
set regfile_width 8.36
set regfile_gap 10.0
set regfile_y [snap_y $core_ly ceil]
set x [clear_of_straps $core_lx $regfile_width]
place $regfile(link) $x $regfile_y MY
place $regfile(desc) [clear_of_straps [snap_x [expr {$x + $regfile_width + $regfile_gap}]] $regfile_width] $regfile_y MY

# macro legality
# Every macro must lie inside the core on the site and row grid, clear of the
# other macros' halos, and never be flipped in y, so its pins keep the
# channel's mouths.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set illegal {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0 || ([$box yMin] - [$core yMin]) % round(0.27 * $dbu) != 0} {
    lappend illegal "$name off the placement grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "$name is [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst} { continue }
    set halo [expr {round(2.0 * $dbu)}]
    set keepout [$other getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      lappend illegal "$name overlaps [$other getName] or its halo"
    }
  }
}
if {[llength $illegal] > 0} {
  foreach line $illegal { puts $line }
  utl::error FLW 5 "[llength $illegal] macro placement errors"
}
puts "[llength $macros] macros legal"

# no rows under the macros and their halos
cut_rows -halo_width_x 2 -halo_width_y 2

write_db $run_dir/2_2_macros.odb
