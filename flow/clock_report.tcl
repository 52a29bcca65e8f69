set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
# One corner a session, so that no latency mixes the corners.
set corner $::env(REPORT_CORNER)
open_stage $::env(REPORT_DB) 1 $corner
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
# Arrival of the rising edge at every register clock pin, by clock. Port
# registers are the flops that a port reaches through buffers only, at its
# input or its output.
proc port_flops {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      if {[[$iterm getMTerm] getName] in {D Q QN}} {
        dict set ::port_registers [$inst getName] 1
      }
    } elseif {[regexp {^(BUF|INV)} $master] && $depth < 4} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
          port_flops [$other getNet] [expr {$depth + 1}]
        }
      }
    }
  }
}
set ::port_registers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk hclk}} { continue }
  port_flops [$bterm getNet] 0
}
set arrivals [dict create]
set port_arrivals [dict create]
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} { continue }
  set clock [get_name $clocks]
  set value [get_property $pin arrival_max_rise]
  dict lappend arrivals $clock $value
  if {[dict exists $::port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    dict lappend port_arrivals $clock $value
  }
}
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  puts [format "insertion %s %s: %d registers, min %.1f mean %.1f max %.1f ps" $corner $clock \
    [llength $values] [lindex $values 0] [mean $values] [lindex $values end]]
}
dict for {clock values} $port_arrivals {
  set values [lsort -real $values]
  set average [mean $values]
  puts [format "port registers %s %s: %d, mean %.1f, spread %.1f to %.1f ps about the mean" $corner $clock \
    [llength $values] $average [expr {[lindex $values 0] - $average}] [expr {[lindex $values end] - $average}]]
}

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
