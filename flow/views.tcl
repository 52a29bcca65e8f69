set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]

# One corner a session, because with several loaded the fast view takes the
# slow corner's clock-to-output and would hide hold misses at the parent.
set corner $::env(VIEW_CORNER)
open_stage 6_final.odb 1 $corner
read_spef $run_dir/6_final_$corner.spef
file mkdir $run_dir/views

# The parent's own drivers stand at the ports, so the model leaves them out.
set_drive 0 [all_inputs]
write_timing_model -library_name hornbill_bap_$corner $run_dir/views/hornbill_bap_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $run_dir/views/hornbill_bap.lef
  file copy -force $run_dir/6_final.v $run_dir/views/hornbill_bap.v
  file copy -force $run_dir/6_final_slow.spef $run_dir/views/hornbill_bap_slow.spef
  file copy -force $run_dir/6_final_fast.spef $run_dir/views/hornbill_bap_fast.spef
  file copy -force $run_dir/6_final.gds $run_dir/views/hornbill_bap.gds
  foreach mode {func shift} {
    file copy -force $project_root/constraints/$mode.sdc $run_dir/views/hornbill_bap_$mode.sdc
  }
}
