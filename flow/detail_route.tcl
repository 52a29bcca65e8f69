source [file join [file dirname [info script]] open.tcl]
open_stage 5_1_grt.odb 0

# detailed route
file mkdir $run_dir/reports
# The layers are the floorplan's: the router no longer takes them as options
# (DRT-0509).
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $run_dir/reports/route_drc.rpt -verbose 1

# The kit's technology LEF gives no antenna rules, so this finds nothing to
# repair. It runs so that a rule added later is not missed.
check_antennas

# violations left
# They are counted here and go on to fill and GDS, where the sign-off's
# routing check fails on every marker that remains.
set violations 0
if {[file exists $run_dir/reports/route_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $run_dir/reports/route_drc.rpt]]
}
puts "detailed routing leaves $violations violations"
report_design_area
write_db $run_dir/5_2_route.odb
