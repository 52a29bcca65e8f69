source [file join [file dirname [info script]] units.tcl]

# Each pair of bank arbiters goes into the north end of the channel between
# its two banks, beside the banks' address and enable pins, with the logic
# that drives those pins. Left free, the placer put all eight arbiters at
# the north mouth of channel 2, up to 180 um from banks 0 and 1.
# Global placement and legalization keep every other cell out of a region,
# whatever its type, so the region is declared exclusive and each box is only
# as tall as a 30% fill of its cells needs. A box of the whole channel took
# 12,600 um2 from the rest of the design. Cells added later, by repair or an
# ECO, stay outside unless they join the group.
# The boxes stretch every requester's same-cycle request and grant loop
# across the bank row. In trial u2 setup after repair fell from -1 ps to
# -608 ps, so global_place.tcl does not call this.
proc unit_regions {block} {
  set regions [plan_regions $block]
  set labels [label_blocks $block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {2 * $dbu}]
  set row [[lindex [$block getRows] 0] getBBox]
  set row_height [expr {[$row yMax] - [$row yMin]}]

  dict for {inst name} $labels {
    if {[regexp {^u_bufmgr\.u_arb([0-9])$} $name -> k] && ![[$inst getMaster] isBlock]} {
      lappend members([expr {$k / 2}]) $inst
    }
  }

  foreach pair {0 1 2 3} {
    set arbiters {}
    set area 0
    foreach inst $members($pair) {
      set box [$inst getBBox]
      incr area [expr {[$box getDX] * [$box getDY]}]
      if {[regexp {^u_bufmgr\.(u_arb[0-9])\.} [$inst getName] -> arbiter] && $arbiter ni $arbiters} {
        lappend arbiters $arbiter
      }
    }
    if {[llength $arbiters] != 2} {
      utl::error FLW 73 "arbiter pair $pair holds flops of [llength $arbiters] arbiters, not 2"
    }

    lassign [lindex [dict get $regions u_bufmgr.u_arb[expr {2 * $pair}]] 0] xl yl xh yh
    set xl [expr {$xl + $halo}]
    set xh [expr {$xh - $halo}]
    set yh [expr {$yh - $halo}]
    set rows [expr {int(ceil($area / 0.3 / ($xh - $xl) / $row_height))}]
    set yl [expr {$yh - $rows * $row_height}]

    set region [odb::dbRegion_create $block "arbiter_pair$pair"]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $xl $yl $xh $yh
    set group [odb::dbGroup_create $region "arbiter_pair${pair}_cells"]
    foreach inst $members($pair) {
      $group addInst $inst
    }
    puts [format "arbiter pair %d: %d cells, %.1f um2, box (%.3f, %.3f) to (%.3f, %.3f) um" $pair \
      [llength $members($pair)] [expr {double($area) / $dbu / $dbu}] [expr {double($xl) / $dbu}] \
      [expr {double($yl) / $dbu}] [expr {double($xh) / $dbu}] [expr {double($yh) / $dbu}]]
  }
}
