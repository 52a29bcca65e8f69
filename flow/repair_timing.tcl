source [file join [file dirname [info script]] open.tcl]
open_stage 3_3_resized.odb

estimate_parasitics -placement
report_worst_slack -max
report_tns
free_scan_flops

# setup repair
# Repair works on the worst 1% of the failing endpoints with five passes each,
# because on this netlist all of them would take hours. A bound by
# -max_iterations would be tighter, but the resizer aborts when it reaches it.
repair_timing -setup -setup_margin 0 -max_passes 5 -repair_tns 1 -verbose

# Once few endpoints fail, 1% of them is a single path, so the rest get a pass
# of their own.
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 3000 -endpoint_path_count 1]]
puts "$failing failing endpoints after the first setup repair"
if {$failing > 0 && $failing < 3000} {
  repair_timing -setup -setup_margin 0 -max_passes 5 -repair_tns 100 -verbose
}

# The setup moves leave some nets over the slew limit.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $run_dir/3_3_placed.odb
