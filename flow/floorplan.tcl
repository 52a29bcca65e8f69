source [file join [file dirname [info script]] open.tcl]
open_stage 1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan netlist and macro areas
# Flops are counted at the size of the SDFH that replaces them later.
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$macro_count != 12} {
  utl::error FLW 1 "expected 12 macros, found $macro_count"
}

# outline
# The outline was fixed at RTL freeze from the frozen netlist at 52%
# utilization, 1.4 wide to 1 high. Later netlists are placed in it, so the
# area computed above is only reported.
set core_width 339.444
set core_height 242.460
set die_width 354.564
set die_height 253.260
set margin_x [expr {($die_width - $core_width) / 2}]
set margin_y [expr {($die_height - $core_height) / 2}]

puts [format "scan netlist %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.2f%% used), die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# routing layers
set_routing_layers -signal M2-M7 -clock M4-M7

# tie cells
repair_tie_fanout -separation 5 [get_lib_pins TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 5 [get_lib_pins TIEHIx1_ASAP7_75t_L/H]

write_db $run_dir/2_1_floorplan.odb
