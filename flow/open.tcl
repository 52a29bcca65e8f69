set project_root [file normalize [file join [file dirname [info script]] ..]]
set run_dir $::env(FLOW_RUN_DIR)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

proc open_stage {database {timing 1} {corners slow}} {
  if {$timing} {
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    read_corners $corners
  }
  if {![file exists $database]} {
    set database $::run_dir/$database
  }
  read_db $database
  if {$timing} {
    apply_constraints
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
    check_constrained
  }
}

# The fast corner takes the kit's FF views of the same cells. The macros have
# a typical view only, which serves both corners under the SDC's derates.
proc read_corners {corners} {
  if {[llength $corners] == 1} {
    foreach lib $::env(LIB_FILES) {
      read_liberty [expr {$corners eq "fast" ? [string map {_SS_ _FF_} $lib] : $lib}]
    }
    return
  }
  define_corners {*}$corners
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
    read_liberty -corner fast [string map {_SS_ _FF_} $lib]
  }
}

proc apply_constraints {} {
  read_constraints $::project_root/constraints/func.sdc
  # Sign-off holds the test pins by case analysis in each mode. The flow
  # leaves them free, so scan_en gets a buffer tree and shift paths are
  # repaired too. They switch only in shift, whose clocks run at 10 ns, so
  # here they get a bound of ten core periods, which also overrides the
  # crossing bound on the way to hclk flops.
  # Like every port budget, their arrival counts from the mean clock arrival
  # at the registers once the tree is built.
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  set_input_delay 0 {*}[at_mean_arrival core_clk] $test_pins
  set_max_delay 9430 -from $test_pins

  # The timer applies the resets' set_max_delay only from a port that has
  # an arrival, so the flow gives both an arrival of 0.
  set_input_delay 0 {*}[at_mean_arrival core_clk] [get_ports core_rst_n]
  set_input_delay 0 {*}[at_mean_arrival hclk] [get_ports hresetn]
}

# Run a script and keep its messages for a check. Unlike
# with_output_to_variable, this passes an error on.
proc capture {variable script} {
  upvar 1 $variable messages
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result options]
  set messages [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $messages
    return -options $options $result
  }
  return $result
}

# The timer only warns about a name that matches nothing, and then drops the
# constraint. Every warning while the SDC is read stops the stage.
proc read_constraints {sdc} {
  capture messages { read_sdc $sdc }
  puts -nonewline $messages
  set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $messages]
  if {$warnings > 0} {
    utl::error FLW 40 "$warnings warnings while reading [file tail $sdc]"
  }
}

# Scan inputs stay open from the flop swap until the chains are stitched
# after global placement. Only those may be untimed.
proc check_constrained {} {
  capture report { check_setup -verbose -unconstrained_endpoints -no_clock }
  set untimed {}
  set open_scan 0
  foreach line [split $report \n] {
    if {![regexp {^  (\S+)$} $line -> name]} { continue }
    if {[string match */SI $name] && [[sta::find_pin $name] net] eq "NULL"} {
      incr open_scan
      continue
    }
    lappend untimed $name
  }
  if {[llength $untimed] > 0} {
    puts [string trimright $report]
    utl::error FLW 41 "[llength $untimed] endpoints or register clocks untimed: [lrange $untimed 0 4]"
  }
  puts "every endpoint constrained, $open_scan scan inputs not yet stitched"
}

# every supply pin on a net
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 42 "[llength $open] supply pins unconnected: [lrange $open 0 4]"
  }
  puts "every supply pin connected"
}

# SDF* is barred so that synthesis maps no scan flop. Once the flops are
# swapped, timing repair may size them and swap their Vt. Electrical repair
# after placement keeps them barred: with them free it took 42 minutes
# instead of about 2 (run n1).
proc free_scan_flops {} {
  unset_dont_use [get_lib_cells */SDFHx*]
}
