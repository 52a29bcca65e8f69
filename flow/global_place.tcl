source [file join [file dirname [info script]] open.tcl]
open_stage 2_6_scan.odb

# The placer's timing-driven mode spent over 25 minutes in the resizer's
# slack estimate at this size, so placement is routability-driven only.
global_placement -density 0.60 -routability_driven

write_db $run_dir/3_1_global_place.odb
