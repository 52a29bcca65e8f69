source [file join [file dirname [info script]] open.tcl]
open_stage 3_2_scan_stitch.odb

# port buffers and electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# legalize
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $run_dir/3_3_placed.odb
