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
    # Sign-off holds the test pins by case analysis in each mode. The flow
    # leaves them free, so scan_en gets a buffer tree and shift paths are
    # repaired too.
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
  }
}
