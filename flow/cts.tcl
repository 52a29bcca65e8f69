source [file join [file dirname [info script]] open.tcl]
open_stage 3_3_placed.odb 1 {slow fast}
set block [ord::get_db_block]

# macro clock pins off the net
# The tree builder would put the SRAMs on a macro tree of their own, far from
# the flops' arrival. Their clock pins are taken off before the tree is built
# and each macro gets a leaf buffer of its own afterwards.
set macro_pins [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      dict lappend macro_pins [$inst getName] $iterm
      $iterm disconnect
    }
  }
}
puts "clock pins of [dict size $macro_pins] macros taken off the clock net"

# buffers on the clock ports' nets
# Electrical repair in placement buffers the long clock nets as if they were
# data, which adds about 120 ps ahead of the tree's root. They are taken out so
# that the tree starts at the pin.
foreach port {core_clk hclk} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set buffer $inst
      }
    }
    if {$buffer eq "NULL"} { break }
    set output [[$buffer findITerm Y] getNet]
    puts "buffer [$buffer getName] taken off $port"
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# clock gates at the leaves
# A gate that clocks registers spread over the core gets a tree of its own,
# which starts at the top tree's sinks and so ends late and unbalanced against
# the free leaves (up to 400 ps of setup skew on an enable). Each gate is
# cloned instead, one copy for each group of at most 12 loads within 30 um,
# placed at the group's centre, so that every gated leaf hangs on the top tree
# like a free one. The copies share the gate's enable, test enable and clock.
# The tree builder gets the root nets only, so it builds no tree below a copy.
# The timer's clock skew report crashed on such a tree after global route
# (trial c3), so the later stages leave it out and clock_report.tcl reads the
# arrivals instead.
proc split_loads {loads limit span} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] <= $limit && $width + $height <= $span} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_loads [lrange $sorted $half end] $limit $span]]
}

set micron [$block getDbUnitsPerMicron]
set gate_copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} { continue }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set box [[$iterm getInst] getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] < 2} { continue }
  set groups [split_loads $loads 12 [expr {30 * $micron}]]
  set number 0
  foreach group $groups {
    set xs [lmap load $group { lindex $load 1 }]
    set ys [lmap load $group { lindex $load 2 }]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    if {$number == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_leaf$number"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_leaf$number"]
      $net setSigType CLOCK
      [$copy findITerm GCLK] connect $net
      foreach load $group {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $net
      }
      incr gate_copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
  }
}
puts "$gate_copies clock gate copies at the leaves"

# Each gate drives its registers directly. As ICGx1, the gates of run n1 took
# 67 ps on average from CLK to their registers at the slow corner, with
# register clock slews up to 184 ps; as ICGx3, 42 ps and 66 ps on the same
# routes, which brings the gated registers nearer the free ones and keeps
# their slew at the typical corner under the clock slew limit.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]
set resized_gates 0
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [$gate getMaster] ne $gate_master} {
    $gate swapMaster $gate_master
    incr resized_gates
  }
}
puts "$resized_gates clock gates resized to [$gate_master getName]"
detailed_placement

# clock trees
# M5 carries the trunks, whose resistance the platform's default overstates.
# Leaf clusters of at most 12 sinks within 30 um keep any leaf from the load
# that made one about 100 ps slower than the rest.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -repair_clock_nets -clk_nets [list [[[$block findBTerm core_clk] getNet] getName] [[[$block findBTerm hclk] getNet] getName]]

# leaf buffers for the macros
# A clock net is gated when a clock gate drives it or any net above it. Its
# root is the clock port at the top of the tree.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc clock_source {net} {
  set name [$net getName]
  if {[dict exists $::clock_sources $name]} {
    return [dict get $::clock_sources $name]
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set result {0 none}
    foreach bterm [$net getBTerms] {
      set result [list 0 [$bterm getName]]
    }
  } else {
    set inst [$driver getInst]
    set gate [string match ICG* [[$inst getMaster] getName]]
    set result {0 none}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
      if {$gate && [[$iterm getMTerm] getName] ne "CLK"} { continue }
      set result [clock_source [$iterm getNet]]
    }
    if {$gate} {
      lset result 0 1
    }
  }
  dict set ::clock_sources $name $result
  return $result
}

set ::clock_sources [dict create]
set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [clock_source $net] ne {0 core_clk}} { continue }
  set box [$inst getBBox]
  lappend registers [list [$box xMin] [$box yMin] $inst $net]
}
puts "[llength $registers] core_clk registers on ungated leaves"

# Each macro's buffer copies the leaf buffer that clocks most of the 32
# ungated registers nearest its clock pin, and hangs on that buffer's input
# net, so the macro is clocked at the level of its neighbours' leaves.
set macro_leaves {}
dict for {name iterms} $macro_pins {
  set inst [$block findInst $name]
  set pin_box [[lindex $iterms 0] getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set near {}
  foreach register $registers {
    lassign $register x y
    lappend near [list [expr {abs($x - $px) + abs($y - $py)}] {*}$register]
  }
  set near [lrange [lsort -integer -index 0 $near] 0 31]
  set votes [dict create]
  foreach register $near {
    dict incr votes [[lindex $register 4] getName]
  }
  set leaf_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set leaf [[driver_of [$block findNet $leaf_net]] getInst]
  set input_net NULL
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
  }
  set buffer_name "clkbuf_macro_[string map {. _} $name]"
  set buffer [odb::dbInst_create $block [$leaf getMaster] $buffer_name]
  set output_net [odb::dbNet_create $block "${buffer_name}_clk"]
  $output_net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  foreach iterm $iterms {
    $iterm connect $output_net
  }
  # beside the pin, in the channel or band next to the macro's west or east edge
  set macro_box [$inst getBBox]
  set micron [$block getDbUnitsPerMicron]
  if {$px <= [$macro_box xMin] + $micron} {
    set bx [expr {[$macro_box xMin] - 3 * $micron}]
  } else {
    set bx [expr {[$macro_box xMax] + 3 * $micron}]
  }
  $buffer setLocation $bx $py
  $buffer setPlacementStatus PLACED
  lappend macro_leaves [list $name [$leaf getName] [lmap register $near { [lindex $register 3] getName }]]
}

# registers on branch nets
# The tree builder leaves the odd register on a net that also drives clock
# buffers, up to 90 um from its driver, where its clock slew at the typical
# corner went over the limit in trial t1 (66.6 ps). Each such register moves
# to the nearest leaf net of its own clock, one whose buffer drives only
# registers and gates. Dummy loads, whose outputs drive nothing, count as
# neither.
proc drives_buffer {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} { return 1 }
  }
  return 0
}
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set driver [driver_of $net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { continue }
  if {[drives_buffer $net]} { continue }
  set macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set macro 1 }
  }
  if {$macro} { continue }
  set box [[$driver getInst] getBBox]
  lappend leaf_nets [list $net [lindex [clock_source $net] 1] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set moved_registers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![drives_buffer $net]} { continue }
  set root [lindex [clock_source $net] 1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { continue }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    foreach entry $leaf_nets {
      lassign $entry leaf leaf_root lx ly
      if {$leaf_root ne $root} { continue }
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} { continue }
    $iterm disconnect
    $iterm connect $best
    incr moved_registers
  }
}
puts "$moved_registers registers moved from branch nets to leaf nets"

# scan chains by clock leaf
# Chains were stitched by clock gate at placement, before gate copies and
# leaf clusters existed, so most neighbours in a chain now sit on different
# leaves whose arrivals differ by more than a shift path's delay (5,006 of
# the 9,563 hold buffers of run n1 ended on scan inputs). Each chain keeps
# its flops, first and last, and now visits one leaf's flops before the
# next, leaves and flops each in nearest-neighbour order.
proc scan_successor {net depth} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth < 64} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        set next [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {$next ne "NULL"} { return $next }
      }
    }
  }
  return NULL
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_order {items start} {
  # items: {name x y ...}; returns names from the one nearest to start
  lassign $start x y
  set order {}
  set left $items
  while {[llength $left]} {
    set best -1
    set best_distance 0
    for {set i 0} {$i < [llength $left]} {incr i} {
      lassign [lindex $left $i] name ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] name x y
    lappend order $name
    set left [lreplace $left $best $best]
  }
  return $order
}

set leaf_hops_before 0
set leaf_hops_after 0
set length_before 0
set length_after 0
set restitched 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set chain {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [scan_successor $net 0]] ne "NULL"} {
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength $chain] < 3} {
    utl::error FLW 62 "scan chain $index traced to [llength $chain] flops"
  }
  set first [lindex $chain 0]
  set last [lindex $chain end]
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[[[lindex $chain $i] findITerm CLK] getNet] ne [[[lindex $chain [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr leaf_hops_before
    }
    lassign [centre [lindex $chain $i]] x y
    lassign [centre [lindex $chain [expr {$i - 1}]]] px py
    incr length_before [expr {abs($x - $px) + abs($y - $py)}]
  }

  set groups [dict create]
  foreach flop [lrange $chain 1 end-1] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set first_leaf [[[$first findITerm CLK] getNet] getName]
  set last_leaf [[[$last findITerm CLK] getNet] getName]
  set centres {}
  dict for {leaf flops} $groups {
    if {$leaf in [list $first_leaf $last_leaf]} { continue }
    set sx 0
    set sy 0
    foreach flop $flops {
      lassign [centre $flop] x y
      incr sx $x
      incr sy $y
    }
    lappend centres [list $leaf [expr {$sx / [llength $flops]}] [expr {$sy / [llength $flops]}]]
  }
  set leaves [nearest_order $centres [centre $first]]
  if {[dict exists $groups $first_leaf]} { set leaves [linsert $leaves 0 $first_leaf] }
  if {$last_leaf ne $first_leaf && [dict exists $groups $last_leaf]} { lappend leaves $last_leaf }

  set order [list $first]
  foreach leaf $leaves {
    set items {}
    foreach flop [dict get $groups $leaf] {
      lappend items [list $flop {*}[centre $flop]]
    }
    lappend order {*}[nearest_order $items [centre [lindex $order end]]]
  }
  lappend order $last
  if {[llength $order] != [llength $chain] || [llength [lsort -unique $order]] != [llength $chain]} {
    utl::error FLW 63 "scan chain $index reordered to [llength $order] flops from [llength $chain]"
  }

  for {set i 1} {$i < [llength $order]} {incr i} {
    set flop [lindex $order $i]
    set previous [[[lindex $order [expr {$i - 1}]] findITerm QN] getNet]
    set si [$flop findITerm SI]
    if {[$si getNet] ne $previous} {
      $si disconnect
      $si connect $previous
      incr restitched
    }
    if {[[$flop findITerm CLK] getNet] ne [[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet]} {
      incr leaf_hops_after
    }
    lassign [centre $flop] x y
    lassign [centre [lindex $order [expr {$i - 1}]]] px py
    incr length_after [expr {abs($x - $px) + abs($y - $py)}]
  }
}
set micron [$block getDbUnitsPerMicron]
puts "scan chains by leaf: $index chains, $restitched scan inputs moved, leaf changes $leaf_hops_before before and $leaf_hops_after after"
puts [format "scan chain length %.0f um before and %.0f um after" [expr {double($length_before) / $micron}] [expr {double($length_after) / $micron}]]

# buffers left driving nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { continue }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} { continue }
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
  }
}


# legalize before the tree is timed
detailed_placement
check_placement -verbose

# constraints again, now with the tree's latencies in the port budgets
set ::clock_tree_built 1
apply_constraints
estimate_parasitics -placement
report_clock_skew

# bank to flop skew
# The macro's clock arrival against the mean arrival at the registers that
# chose its leaf.
set skew_report [open $run_dir/reports/macro_clock_skew.txt w]
puts $skew_report "macro leaf_copied macro_arrival_ps registers_mean_ps skew_ps"
foreach entry $macro_leaves {
  lassign $entry name leaf registers
  set pin [get_pins -of_objects [get_cells $name] -filter "name =~ *clk"]
  set macro_arrival [get_property [lindex $pin 0] arrival_max_rise]
  set sum 0.0
  foreach register $registers {
    set sum [expr {$sum + [get_property [get_pins $register/CLK] arrival_max_rise]}]
  }
  set mean [expr {$sum / [llength $registers]}]
  puts $skew_report [format "%s %s %.1f %.1f %.1f" $name $leaf $macro_arrival $mean [expr {$macro_arrival - $mean}]]
}
close $skew_report
puts [exec cat $run_dir/reports/macro_clock_skew.txt]

report_worst_slack -max
report_worst_slack -min
report_tns

free_scan_flops

# repair after the tree
# Setup first, on the worst 1% of failing endpoints as in placement, then hold
# at both corners.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_passes 5 -repair_tns 1
# The tree leaves registers of neighbouring leaves up to about 300 ps apart, so
# hold repair can run out of buffers. It then stops with RSZ-0060, and the
# stage goes on with what it inserted, for sign-off to judge.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies

estimate_parasitics -placement
report_design_area
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

write_db $run_dir/4_cts.odb
