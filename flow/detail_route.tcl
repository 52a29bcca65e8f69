source [file join [file dirname [info script]] open.tcl]
open_stage 5_1_repaired.odb 0

# detailed route
file mkdir $run_dir/reports
# The layers are the floorplan's: the router no longer takes them as options
# (DRT-0509).
set_routing_layers -signal M2-M7 -clock M4-M7

# Coarser gcells for the router. With the global router's 0.57 um gcells the
# router's memory grew by about 17 GB over the first 10% of its first
# iteration and the kernel stopped it at 46.7 GB (run f1). From the same
# database, gcells of twice that pitch grew it by about 5.5 GB over the same
# share and of three times by about 2.5 GB, each worker then covering a
# larger area and taking longer (runs/route_full.rst). Twice the pitch is
# the choice; the guides keep their shapes and are read on this grid.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set pitch [expr {2 * ([lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0])}]
set die [$block getDieArea]
$grid resetGrid
$grid addGridPatternX [$die xMin] [expr {[$die dx] / $pitch + 1}] $pitch
$grid addGridPatternY [$die yMin] [expr {[$die dy] / $pitch + 1}] $pitch
puts "router gcells [llength [$grid getGridX]] by [llength [$grid getGridY]], pitch $pitch"

# The router's iterations are bounded so that the stage ends within its
# timeout. In run n1 (6380e0d) the iterations took 57, 46, 45, 25, 13, 11, 9
# and 15 minutes at 12 threads, with other runs on the machine, and left
# 117,403, 20,099, 18,045, 2,887, 2,063, 1,779, 1,632 and 1,564 violations.
# The later ones worked only on a cluster over banks 1 and 2, and the twelve
# iterations that were asked for met the stage's 300-minute timeout in the
# eleventh, so nothing was written. That cluster came from the repair after
# global route, which then routed 75,523 nets again without the congestion
# of the others; since 306263b it routes about 2,000 (trial t1b), and the M6
# guides over banks 1 and 2 in release run r3's global route are 26,399 um
# against 37,376 um in n1's repaired routes. Release run r2, without that
# cluster, needed all twelve iterations (28 violations after the eighth, none
# after the twelfth, 4 h 7 min), so the bound is twelve again.
detailed_route -output_drc $run_dir/reports/route_drc.rpt -verbose 1 \
  -droute_end_iter 12 -drc_report_iter_step 1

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
