set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
open_stage 4_cts.odb 1 {slow fast}

# global route
# Detailed routing starts only from a result without overflow, so the stage
# saves its database and then stops on any.
file mkdir $run_dir/reports
# Layers are assigned by wire resistance, so that long nets climb to M6
# and M7. Assigned by congestion alone, they stayed low and the stage read
# -680.65 ps against -52.79 ps after the tree; with resistance-aware
# assignment it read -56.92 ps on the same tree (trial g1).
set_global_routing_layer_adjustment M2-M7 0.25
capture messages {
  global_route -resistance_aware -allow_congestion -verbose -congestion_iterations 30 \
    -congestion_report_file $run_dir/reports/congestion.rpt
}
puts -nonewline $messages

proc total_overflow {messages} {
  set overflow -1
  foreach line [split $messages \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
      set overflow $value
    }
  }
  if {$overflow < 0} {
    utl::error FLW 50 "no overflow total in the global router's report"
  }
  return $overflow
}
set overflow [total_overflow $messages]

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair on these parasitics is the next stage, repair_route.tcl.

report_design_area
report_check_types -max_slew -max_capacitance -violators

write_db $run_dir/5_1_grt.odb
if {$overflow > 0} {
  utl::error FLW 51 "global route leaves $overflow overflowing edges"
}
