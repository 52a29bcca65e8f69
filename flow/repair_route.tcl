set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
open_stage 5_1_grt.odb 1 {slow fast}
set block [ord::get_db_block]
file mkdir $run_dir/reports

proc report_state {label} {
  puts "== $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  capture report { report_check_types -max_slew -violators }
  puts "slew violators: [regexp -all {\(VIOLATED\)} $report]"
  capture report { report_check_types -max_capacitance -violators }
  puts "capacitance violators: [regexp -all {\(VIOLATED\)} $report]"
}

# global-route parasitics
# The estimate from the saved guides is written out and read back at both
# corners, and the nets that repair changes take the placement estimate.
# Repair on the global router's own estimate, with every changed net routed
# again as it goes, did not fit in a stage at this size (run f1: electrical
# repair alone ran 35 minutes without a first report). In the same session
# as the global route, that estimate was also far milder than the one from
# the guides (trial t2b: -65.44 ps after repair, and -496.12 ps read back).
estimate_parasitics -global_routing -spef_file $run_dir/5_1_grt.spef
set spef_files [glob -nocomplain $run_dir/5_1_grt*.spef]
if {[llength $spef_files] == 0} {
  utl::error FLW 53 "no SPEF written from the global-route estimate"
}
puts "global-route estimate in [lmap file $spef_files { file tail $file }]"

proc read_global_route_parasitics {spef_files} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set spef [lsearch -inline $spef_files *$corner*]
    if {$spef eq ""} { set spef [lindex $spef_files 0] }
    read_spef -corner $corner $spef
  }
}
read_global_route_parasitics $spef_files
report_state "global route, before repair"

# cells as placed, before repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# late clock branches
# Where the clock reaches registers more than 20 ps after the mean of all
# core_clk registers, their clock cells are swapped to SLVT from the leaf up
# (clock_balance.tcl). On trial t1's repaired global routes this took the
# registers from -39.4 to +66.8 ps about the mean to -38.7 to +21.0 ps, and
# the port registers from +56.1 ps (33 beyond the port skew bound) to
# +19.8 ps, with 344 cells swapped; hold went from -1.11 ps to -34.48 ps
# before the hold repair below. The swapped cells count as resized, so their
# nets are routed again.
source [file join [file dirname [info script]] clock_balance.tcl]
balance_late_clocks core_clk 20
# A swapped master leaves the swapped cells' nets without parasitics, and
# repair_design then stopped with EST-0104 (inconsistent parasitics state),
# so the estimate is read again.
read_global_route_parasitics $spef_files
report_state "after the late clock branches"


# The global router follows every change from here on, so that only the
# nets that repair touches are routed again at the end. Routing every net
# again undid the repair (-45.30 ps in the stage, -311.48 ps on the new
# routes in r2). Loaded from the saved guides, the router holds no route of
# the unchanged nets, so the changed ones are routed without their congestion
# and the overflow below counts the changed nets alone (5,461 nets and 2.19%
# of the capacity in trial rr). With the router run again in the session
# first, it routed 77,105 nets again after a repair of about 2,000 cells and
# lost 113 ps (trial k3, which also had cloned clock gates and sized scan
# flops, so the cause is not settled).
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental -resistance_aware

free_scan_flops

# repair
# Long nets are cut at 150 um as in placement. Setup works on the worst 1% of
# the failing endpoints first, then on every one once few fail.
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 150
report_state "after electrical repair"

repair_timing -setup -setup_margin 10 -max_passes 5 -repair_tns 1 -skip_last_gasp
set failing [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 3000 -endpoint_path_count 1]]
puts "$failing failing endpoints after the first setup repair"
if {$failing > 0 && $failing < 3000} {
  repair_timing -setup -setup_margin 10 -max_passes 5 -repair_tns 100 -skip_last_gasp
}
report_state "after setup repair"

if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 5} message]} {
  puts "hold repair stopped: $message"
}
report_state "after hold repair"
foreach file $spef_files { file delete $file }

# legalize
# Mirroring is left out here, because the router does not see a mirrored
# cell's pins move and would keep its old guides. Cells that repair left as
# they were are locked meanwhile, so that only new and resized cells move:
# with every cell free, the legalizer moved enough neighbours that 75,523
# nets were routed again after repair, and trial t1 went from -3.44 ps in
# the stage to -74.94 ps on the new routes.
set unchanged 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr unchanged
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
puts "[expr {[llength [$block getInsts]] - $unchanged}] new or resized cells legalized, $unchanged held"
check_placement -verbose
global_connect
check_supplies

# changed nets routed again
capture messages {
  global_route -end_incremental -resistance_aware -verbose -congestion_report_file $run_dir/reports/congestion_repaired.rpt
}
puts -nonewline $messages
set overflow -1
foreach line [split $messages \n] {
  if {[regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> value]} {
    set overflow $value
  }
}
if {$overflow < 0} {
  utl::error FLW 54 "no overflow total in the global router's report"
}

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance

write_db $run_dir/5_1_repaired.odb
if {$overflow > 0} {
  utl::error FLW 55 "global route after repair leaves $overflow overflowing edges"
}
