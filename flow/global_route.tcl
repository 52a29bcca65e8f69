set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
open_stage 4_cts.odb 1 {slow fast}

# global route
# Detailed routing starts only from a result without overflow, so the stage
# saves its database and then stops on any.
file mkdir $run_dir/reports
set_global_routing_layer_adjustment M2-M7 0.25
capture messages {
  global_route -allow_congestion -verbose -congestion_iterations 30 \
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

# repair on global-route parasitics
if {$overflow == 0} {
  repair_design -slew_margin 10 -cap_margin 10
  global_route -start_incremental
  repair_timing -setup -setup_margin 0 -max_passes 5 -repair_tns 1
  # Hold repair here reroutes every net it touches as it goes, and in run h0
  # it had not ended after 75 minutes at a bound of 10% of the cells. Most
  # hold buffers go in after the tree; here a bound of 1% of the cells takes
  # the worst misses that the routed estimate adds, and the stage goes on
  # with what it inserted when the bound stops it (RSZ-0060).
  if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 1} message]} {
    puts "hold repair stopped: $message"
  }
  detailed_placement
  capture messages { global_route -end_incremental -verbose }
  puts -nonewline $messages
  set overflow [total_overflow $messages]
  check_placement -verbose
  global_connect
  check_supplies
}

estimate_parasitics -global_routing
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $run_dir/5_1_grt.odb
if {$overflow > 0} {
  utl::error FLW 51 "global route leaves $overflow overflowing edges"
}
