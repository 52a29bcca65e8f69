source [file join [file dirname [info script]] open.tcl]
open_stage 3_3_placed.odb

file mkdir $run_dir/reports
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $run_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

write_db $run_dir/3_4_global_route.odb
