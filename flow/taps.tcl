source [file join [file dirname [info script]] open.tcl]
open_stage 2_4_pdn.odb 0

# Taps every 25 um, staggered from row to row, keep every cell within the
# kit's 30 um of a tap. Each row segment also ends in a tap, so the short rows
# beside the macros are covered.
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2
global_connect
check_supplies

write_db $run_dir/2_5_taps.odb
