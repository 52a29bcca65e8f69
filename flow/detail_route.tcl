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
# timeout. Release run r2 needed all twelve (28 violations after the eighth,
# none after the twelfth, 4 h 7 min). In runs n1 and r4 the iterations from
# the fourth on worked only on M6 shorts over banks 1 and 2, where the queue
# manager's credit block stands on both sides of the pair, and grew longer
# (r4: 790 violations after the tenth, 29 minutes for it), so neither wrote a
# database within the timeout.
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
