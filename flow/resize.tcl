source [file join [file dirname [info script]] open.tcl]
open_stage 3_2_scan_stitch.odb

# port buffers and electrical repair
# Legalization lengthens some nets, so repair aims 10% under the limits. Nets
# are cut at 150 um, because the placement estimate misses the detours of a
# long routed net (a bank's read data to all six egresses took about 1 ns).
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $run_dir/3_3_resized.odb
