set project_root [file normalize [file join [file dirname [info script]] ..]]
set run_dir $::env(FLOW_RUN_DIR)
set_thread_count 8

proc open_stage {database {timing 1}} {
  if {$timing} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach lib $::env(LIB_FILES) {
      read_liberty $lib
    }
  }
  if {![file exists $database]} {
    set database $::run_dir/$database
  }
  read_db $database
  if {$timing} {
    read_sdc $::project_root/constraints/func.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
