set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
# the base's repaired route, or another revision's route
open_stage [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "5_3_repaired.odb"}] 1 {slow fast}

# fill
# Filler and decap cells close every row gap. The placer fills a gap with
# cells of its neighbours' implant (DPL-0050 names an implant with no filler),
# so each of the three Vt flavours in the design has its own.
set fillers {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

write_db $run_dir/6_final.odb
write_def $run_dir/6_final.def
# The netlist for simulation and LVS leaves out the masters with no signal
# pin: fillers, decaps and taps.
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set signal 1; break }
      }
      if {!$signal} { lappend names [$master getName] }
    }
  }
  return $names
}
write_verilog -remove_cells [physical_only_masters] $run_dir/6_final.v

# extraction and timing at each corner
file mkdir $run_dir/reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
# The kit's extraction rules have a single corner, so both timing corners
# read the same parasitics.
write_spef $run_dir/6_final_slow.spef
file copy -force $run_dir/6_final_slow.spef $run_dir/6_final_fast.spef
# The timer does not take the extracted network by itself, so the reports
# below read the SPEF back. Without it run f1 reported +150.89 ps on wires of
# no load.
read_spef -corner slow $run_dir/6_final_slow.spef
read_spef -corner fast $run_dir/6_final_fast.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_power -scene slow
