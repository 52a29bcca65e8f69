source [file join [file dirname [info script]] open.tcl]
open_stage 2_6_scan.odb
set block [ord::get_db_block]

# feedthrough stages in edge strips
# The cache link enters on the north edge and leaves on the south edge, each
# bit at its own x. Its first stage and clock gate go into a fence along the
# north edge, and its second stage into one along the south edge, so that
# the link crosses the core between the stages. Left free in run f1, the
# placer put both stages in the south band: the 512 input nets ran about
# 235 um to stage 1, and the stage-1 gate's enable from ft_in_valid missed
# setup by 49 ps after repair on routed parasitics. Each strip is eight
# rows, about a quarter full, and stops short of the corner macros.
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set strip_height [expr {8 * $row_height}]

proc strip_west_edge {block y_low y_high west} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} { continue }
    set halo [expr {2 * [$block getDbUnitsPerMicron]}]
    set west [expr {max($west, [$box xMax] + $halo)}]
  }
  return $west
}

set stages [dict create \
  north [list [expr {[$core yMax] - $strip_height}] [$core yMax] {u_ft.stage1_* u_ft.u_gate_stage1.*}] \
  south [list [$core yMin] [expr {[$core yMin] + $strip_height}] {u_ft.ft_out_* u_ft.stage2_* u_ft.u_gate_stage2.*}]]
dict for {side entry} $stages {
  lassign $entry y_low y_high patterns
  set west [strip_west_edge $block $y_low $y_high [$core xMin]]
  set region [odb::dbRegion_create $block "ft_$side"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $west $y_low [$core xMax] $y_high
  # the placers take a fence's cells from its group
  set group [odb::dbGroup_create $region "ft_${side}_cells"]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members != 514} {
    utl::error FLW 60 "feedthrough fence $side holds $members cells, not 514"
  }
  puts "feedthrough fence $side: $members cells, x from [expr {$west / 1000.0}] um"
}

# The placer's timing-driven mode spent over 25 minutes in the resizer's
# slack estimate at this size, so placement is routability-driven only.
global_placement -density 0.60 -routability_driven

write_db $run_dir/3_1_global_place.odb
