set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
# One corner a session, so that no latency mixes the corners.
set corner $::env(REPORT_CORNER)
if {$corner eq "typical"} {
  # sign-off judges clock slew at the typical corner, whose views the flow
  # does not otherwise load
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib $::env(LIB_FILES) {
    read_liberty [string map {_SS_ _TT_} $lib]
  }
  open_stage $::env(REPORT_DB) 0
  apply_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  open_stage $::env(REPORT_DB) 1 $corner
}
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
report_worst_slack -max

proc mean {values} {
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [expr {$sum / [llength $values]}]
}

# insertion delay
# Port registers are those that a data input reaches, or that reach an
# output, through any logic. Sign-off holds each within 5% of the period of
# the mean arrival at all the clock's registers. Counting only the flops that
# a port reaches through buffers found 20 of them, against sign-off's 3,046.
set inputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"
      && [$bterm getName] ni {core_clk hclk core_rst_n hresetn scan_en test_mode}} {
    lappend inputs [$bterm getNet]
  }
}
set outputs {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} { lappend outputs [$bterm getNet] }
}
proc register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}
set ::port_registers [dict create]
set front $inputs
set seen [dict create]
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} { continue }
      if {[register $inst]} {
        if {[[$iterm getMTerm] getName] in {D SI}} { dict set ::port_registers [$inst getName] 1 }
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} { lappend next [$other getNet] }
      }
    }
  }
  set front $next
}
set front $outputs
set seen [dict create]
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock]} { continue }
      if {[register $inst]} {
        dict set ::port_registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
          lappend next [$other getNet]
        }
      }
    }
  }
  set front $next
}

# arrivals by clock
# Names from the timer carry escapes that the database's do not, so each
# register is looked up by its database instance.
set arrivals [dict create]
set port_arrivals [dict create]
set slew_limit 60.0
set slow_pins 0
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { continue }
  set clock [get_name $clocks]
  set value [get_property $pin arrival_max_rise]
  dict lappend arrivals $clock $value
  if {[dict exists $::port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
    dict lappend port_arrivals $clock $value
  }
  set slew [get_property $pin slew_max_rise]
  if {$slew > $slew_limit} { incr slow_pins }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  puts [format "insertion %s %s: %d registers, min %.1f mean %.1f max %.1f ps" $corner $clock \
    [llength $values] [lindex $values 0] [mean $values] [lindex $values end]]
}
dict for {clock values} $port_arrivals {
  set average [mean [dict get $arrivals $clock]]
  set bound [expr {0.05 * [get_property [get_clocks $clock] period]}]
  set beyond 0
  set values [lsort -real $values]
  foreach value $values {
    if {abs($value - $average) > $bound} { incr beyond }
  }
  puts [format "port registers %s %s: %d, %.1f to %.1f ps about the mean of all registers, %d beyond %.2f ps" \
    $corner $clock [llength $values] [expr {[lindex $values 0] - $average}] \
    [expr {[lindex $values end] - $average}] $beyond $bound]
}
puts [format "register clock slew %s: worst %.1f ps at %s, %d pins over %.0f ps" $corner $worst_slew \
  $worst_slew_pin $slow_pins $slew_limit]

# hold buffers in the channels
# A channel lies between the two banks of a pair, over the bank row's height.
set banks {}
foreach inst [$block getInsts] {
  if {[string match *u_bank*.u_macro [$inst getName]]} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set banks [lsort -integer -index 0 $banks]
set channels {}
for {set pair 0} {$pair < 4} {incr pair} {
  lassign [lindex $banks [expr {2 * $pair}]] -> west_edge bottom top
  lassign [lindex $banks [expr {2 * $pair + 1}]] east_edge
  lappend channels [list $west_edge $east_edge $bottom $top]
}
set hold_total 0
set hold_counts {0 0 0 0}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} { continue }
  incr hold_total
  lassign [$inst getLocation] x y
  for {set channel 0} {$channel < 4} {incr channel} {
    lassign [lindex $channels $channel] x0 x1 y0 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lset hold_counts $channel [expr {[lindex $hold_counts $channel] + 1}]
    }
  }
}
puts "hold buffers: $hold_total in all, by channel 0 to 3: $hold_counts"
