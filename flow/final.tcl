set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
open_stage 5_2_route.odb 1 {slow fast}

# fill
# Filler and decap cells of the flops' Vt close every row gap.
set fillers {}
foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend fillers ${master}_ASAP7_75t_L
}
filler_placement $fillers
check_placement -verbose
global_connect
check_supplies

write_db $run_dir/6_final.odb
write_def $run_dir/6_final.def
write_verilog -remove_cells [find_physical_only_masters] $run_dir/6_final.v

# extraction and timing at each corner
file mkdir $run_dir/reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast} {
  write_spef -corner $corner $run_dir/6_final_$corner.spef
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_power
