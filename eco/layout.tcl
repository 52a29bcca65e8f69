set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow open.tcl]
open_stage $::env(ECO_BASE_DB) 1 {slow fast}
set block [ord::get_db_block]
file mkdir $run_dir/reports

# base state
set base_locations [dict create]
foreach inst [$block getInsts] {
  dict set base_locations [$inst getName] [$inst getLocation]
}

# The final stage fills the rows again.
remove_fillers

# The saved guides are loaded into the global router first, so that the
# changed nets are routed around the demand of the others. The database's
# gcells are kept for the detailed route, since -end_incremental puts the
# global router's own back.
set grid [$block getGCellGrid]
set route_grid_x [$grid getGridX]
set route_grid_y [$grid getGridY]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
if {![grt::have_routes]} {
  utl::error FLW 81 "the base database has no global routes to start from"
}
global_route -start_incremental

# arbiter timing before the change, from each write_cycle flop
proc report_arbiters {} {
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach k {0 1 2 3 4 5 6 7} {
    report_checks -path_delay max -from [get_cells u_bufmgr.u_arb$k.write_cycle\$*] -format end
  }
}
if {$::env(ECO_DETAILED_ROUTE) != 1} {
  report_arbiters
}

set added {}
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc master {name} {
  set cell [[ord::get_db] findMaster $name]
  if {$cell eq "NULL"} {
    utl::error FLW 70 "no cell $name in the libraries"
  }
  return $cell
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 71 "[$inst getName]/$pin is open"
  }
  return $net
}

# A new net of the given name and the cell that drives it. The cell's name
# ends in _gate, since Verilator stops on a cell and a net of one name.
proc add_gate {name cell inputs {output Y}} {
  if {[$::block findInst ${name}_gate] ne "NULL" || [$::block findNet $name] ne "NULL"} {
    utl::error FLW 72 "$name exists already, so the base database is not the base revision"
  }
  set inst [odb::dbInst_create $::block [master $cell] ${name}_gate]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
    touch $net
  }
  set net [odb::dbNet_create $::block $name]
  [$inst findITerm $output] connect $net
  touch $net
  lappend ::added $inst
  return $net
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc is_scan_input {iterm} {
  return [expr {[string match SDF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"}]
}

# 1 when the net reaches one of the kept cells or a scan input through buffers
proc holds_kept {net kept} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    if {[is_scan_input $iterm] || [lsearch -exact $kept $inst] >= 0} { return 1 }
    if {[is_buffer $inst] && [holds_kept [pin_net $inst Y] $kept]} { return 1 }
  }
  return 0
}

# registers by their RTL name, without the synthesis suffix and escapes
proc rtl_name {inst} {
  return [string map {\\ {}} [regsub {\$.*$} [$inst getName] {}]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set registers [rtl_name $inst] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 73 "no register $name in the base database"
  }
  return [dict get $::registers $name]
}

# the register that drives a net through buffers, and 1 if the path inverts
proc driving_register {net} {
  set parity 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} {
      utl::error FLW 83 "[$net getName] has no driving cell"
    }
    if {![is_buffer $driver]} {
      if {![regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
        utl::error FLW 84 "[$net getName] comes from [$driver getName], not from a register"
      }
      return [list $driver $parity]
    }
    set parity [expr {$parity ^ [is_inverter $driver]}]
    set net [pin_net $driver A]
  }
}

# The scan flops have QN alone, so every register is read inverted.
proc inverted {name} {
  return [pin_net [register $name] QN]
}

# A register's true output, taken from an inverter that its QN net already
# feeds through buffers, else from a new one.
proc true_output {name new_name} {
  set pending [list [inverted $name]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[is_inverter $inst]} {
        return [pin_net $inst Y]
      }
      if {[is_buffer $inst]} {
        lappend pending [pin_net $inst Y]
      }
    }
  }
  return [add_gate $new_name INVx1_ASAP7_75t_R [list A [inverted $name]]]
}

# scan chains
# Each chain is followed from its scan_in through buffers, SI and QN. The
# scan input that follows each flop is kept with the chain's index.
set chain_of [dict create]
set next_input [dict create]
set chain_length [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous ""
  set length 0
  while {1} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[is_scan_input $iterm]} {
          lappend found $iterm
        } elseif {[is_buffer [$iterm getInst]]} {
          lappend pending [pin_net [$iterm getInst] Y]
        }
      }
    }
    if {[llength $found] == 0} { break }
    if {[llength $found] > 1} {
      utl::error FLW 74 "chain $chain forks after $length flops"
    }
    set iterm [lindex $found 0]
    set inst [$iterm getInst]
    if {$previous ne ""} {
      dict set next_input [$previous getName] $iterm
    }
    dict set chain_of [$inst getName] $chain
    incr length
    set previous $inst
    set net [pin_net $inst QN]
  }
  dict set chain_length $chain $length
}
puts "scan chains of [lsort -integer [dict values $chain_length]] flops"

# decoded read requests
# A drain read for bank k is rd_req, rd_drain and rd_bank == k of one link.
# Each link's request and drain mark are decoded once with the top bank bit,
# for banks 0 to 3 and for banks 4 to 7; each arbiter adds the two lower bits.
# The gates of the drain take are SLVT and of the larger sizes, since they now
# come ahead of the whole grant logic, which read a flop output before.
for {set i 0} {$i < 6} {incr i} {
  set request [inverted u_sched$i.rd_req]
  set drain [inverted u_sched$i.rd_drain]
  for {set bit 0} {$bit < 3} {incr bit} {
    set bank_low($i,$bit) [inverted "u_sched$i.rd_bank\[$bit\]"]
    set bank_high($i,$bit) [true_output "u_sched$i.rd_bank\[$bit\]" u_bufmgr.read_bank${i}_bit$bit]
  }
  set drain_read($i,0) [add_gate u_bufmgr.drain_read${i}_lower NOR3x2_ASAP7_75t_SL \
    [list A $request B $drain C $bank_high($i,2)]]
  set drain_read($i,1) [add_gate u_bufmgr.drain_read${i}_upper NOR3x2_ASAP7_75t_SL \
    [list A $request B $drain C $bank_low($i,2)]]
}

# bank arbiters
set new_flops {}
for {set k 0} {$k < 8} {incr k} {
  set prefix u_bufmgr.u_arb$k
  set cycle_flop [register $prefix.write_cycle]
  set cycle_n [pin_net $cycle_flop QN]

  # the write_cycle tree
  # The flop's QN net reaches the arbiter through buffers and inverters. The
  # gate that feeds its own D pin is the toggle and stays on the tree.
  set toggle ""
  foreach iterm [[pin_net $cycle_flop D] getITerms] {
    if {[$iterm isOutputSignal]} { set toggle [$iterm getInst] }
  }
  if {$toggle eq "" || [is_buffer $toggle]} {
    utl::error FLW 76 "$prefix.write_cycle has no toggle gate at its D pin"
  }
  set tree [dict create [$cycle_n getName] 0]
  set pending [list $cycle_n 0]
  set cycle_true ""
  set true_inverter ""
  while {[llength $pending] > 0} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_buffer [$iterm getInst]]} { continue }
      set inst [$iterm getInst]
      set out [pin_net $inst Y]
      set out_parity [expr {$parity ^ [is_inverter $inst]}]
      dict set tree [$out getName] $out_parity
      lappend pending $out $out_parity
      if {$out_parity == 1 && $cycle_true eq ""} {
        set cycle_true $out
        set true_inverter $inst
      }
    }
  }
  if {$cycle_true eq ""} {
    set cycle_true [add_gate $prefix.write_cycle_true INVx1_ASAP7_75t_R [list A $cycle_n]]
  }
  set reset_n ""
  foreach iterm [$toggle getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $tree [[$iterm getNet] getName]]} {
      set reset_n [$iterm getNet]
    }
  }
  if {$reset_n eq ""} {
    utl::error FLW 75 "the toggle of $prefix.write_cycle has no reset input"
  }

  # reset of the new flop
  # Its reset gate shares the toggle's reset input, so that input has to be
  # the arbiter's reset copy inverted, as the AND2 below expects.
  lassign [driving_register $reset_n] reset_flop reset_parity
  if {[rtl_name $reset_flop] ne "u_bufmgr.g_reset\[0\].copy" || $reset_parity != 0} {
    utl::error FLW 82 "the toggle of $prefix.write_cycle does not read the inverted arbiter reset"
  }

  # drain take
  # drain_takes_n is low when a drain read for this bank waits, at most one
  # writer waits, that writer is below the urgent mark and the last write
  # cycle was not taken. The write cycle itself enters through the effective
  # write cycle and the write_taken gates, which also keeps it off this path.
  set terms {}
  for {set i 0} {$i < 6} {incr i} {
    set bits {}
    foreach bit {0 1} {
      lappend bits [expr {($k >> $bit) & 1 ? $bank_high($i,$bit) : $bank_low($i,$bit)}]
    }
    lappend terms $drain_read($i,[expr {$k >> 2}]) {*}$bits
  }
  set drain_lower [add_gate $prefix.drain_lower AO333x2_ASAP7_75t_SL \
    [list A1 [lindex $terms 0] A2 [lindex $terms 1] A3 [lindex $terms 2] \
      B1 [lindex $terms 3] B2 [lindex $terms 4] B3 [lindex $terms 5] \
      C1 [lindex $terms 6] C2 [lindex $terms 7] C3 [lindex $terms 8]]]
  set drain_upper [add_gate $prefix.drain_upper AO333x2_ASAP7_75t_SL \
    [list A1 [lindex $terms 9] A2 [lindex $terms 10] A3 [lindex $terms 11] \
      B1 [lindex $terms 12] B2 [lindex $terms 13] B3 [lindex $terms 14] \
      C1 [lindex $terms 15] C2 [lindex $terms 16] C3 [lindex $terms 17]]]

  # waiting writers
  # Links 0 to 2 and 3 to 5 are taken in halves. A half is calm when none of
  # its writers is urgent and single when at most one of them waits, which is
  # the majority of the inverted requests. Both halves single and one of them
  # idle leave at most one writer on the bank.
  set idle {}
  foreach {half first} {lower 0 upper 3} {
    set waiting {}
    set calm_inputs {}
    foreach pin {A B C} i [list $first [expr {$first + 1}] [expr {$first + 2}]] {
      set request_n [inverted "u_ingress$i.wr_bank_req\[$k\]"]
      lappend waiting $request_n
      lappend calm_inputs ${pin}1 $request_n ${pin}2 [inverted "u_ingress$i.wr_bank_urgent\[$k\]"]
    }
    set calm($half) [add_gate $prefix.calm_$half OA222x2_ASAP7_75t_SL $calm_inputs]
    set single($half) [add_gate $prefix.single_$half MAJx2_ASAP7_75t_SL \
      [list A [lindex $waiting 0] B [lindex $waiting 1] C [lindex $waiting 2]]]
    lappend idle {*}$waiting
  }
  set half_idle [add_gate $prefix.half_idle AO33x2_ASAP7_75t_SL \
    [list A1 [lindex $idle 0] A2 [lindex $idle 1] A3 [lindex $idle 2] \
      B1 [lindex $idle 3] B2 [lindex $idle 4] B3 [lindex $idle 5]]]
  set lone_writer [add_gate $prefix.lone_writer AND3x2_ASAP7_75t_SL \
    [list A $single(lower) B $single(upper) C $half_idle]]

  set taken_flop_name "$prefix.write_taken\$_SDFFE_PP0P_"
  set taken_n [odb::dbNet_create $block $prefix.write_taken_n]
  touch $taken_n
  set take_enable [add_gate $prefix.take_enable AND4x2_ASAP7_75t_SL \
    [list A $taken_n B $calm(lower) C $calm(upper) D $lone_writer]]
  set drain_takes_n [add_gate $prefix.drain_takes_n OAI21x1_ASAP7_75t_SL \
    [list A1 $drain_lower A2 $drain_upper B $take_enable]]

  # write_taken flop
  # It loads the drain take in a write cycle and holds in a read cycle, reset low.
  set taken_hold [add_gate $prefix.write_taken_next AOI22x1_ASAP7_75t_R \
    [list A1 $cycle_true A2 $drain_takes_n B1 $cycle_n B2 $taken_n]]
  set taken_d [add_gate $prefix.write_taken_reset AND2x2_ASAP7_75t_R \
    [list A $reset_n B $taken_hold]]
  set taken_flop [odb::dbInst_create $block [master SDFHx1_ASAP7_75t_L] $taken_flop_name]
  lappend added $taken_flop
  [$taken_flop findITerm D] connect $taken_d
  [$taken_flop findITerm QN] connect $taken_n
  foreach pin {CLK SE} {
    set net [pin_net $cycle_flop $pin]
    [$taken_flop findITerm $pin] connect $net
    touch $net
  }
  lappend new_flops $k $taken_flop $cycle_flop

  # effective write cycle
  # The arbiter's grant and bank-pin logic reads the write cycle through
  # these two nets instead of the flop. Only its toggle, the inverter that
  # gives the true write cycle to the gates above, and scan inputs stay on
  # the tree.
  set cycle_n_effective [odb::dbNet_create $block $prefix.write_cycle_effective_n]
  set cycle_effective [odb::dbNet_create $block $prefix.write_cycle_effective]
  set targets [list $cycle_n_effective $cycle_effective]
  set kept [list $toggle]
  if {$true_inverter ne ""} { lappend kept $true_inverter }
  set moved 0
  set pending [list $cycle_n 0]
  while {[llength $pending] > 0} {
    lassign $pending net parity
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [is_scan_input $iterm]} { continue }
      set inst [$iterm getInst]
      if {[lsearch -exact $added $inst] >= 0} { continue }
      if {[is_buffer $inst] && ([lsearch -exact $kept $inst] >= 0 || [holds_kept [pin_net $inst Y] $kept])} {
        lappend pending [pin_net $inst Y] [expr {$parity ^ [is_inverter $inst]}]
        continue
      }
      if {[lsearch -exact $kept $inst] >= 0} { continue }
      touch $net
      $iterm disconnect
      $iterm connect [lindex $targets $parity]
      incr moved
    }
  }
  foreach {net cell parity} [list $cycle_n_effective NAND2x2_ASAP7_75t_SL 0 $cycle_effective AND2x4_ASAP7_75t_SL 1] {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set name [$net getName]
    set inst [odb::dbInst_create $block [master $cell] ${name}_gate]
    [$inst findITerm A] connect $cycle_true
    [$inst findITerm B] connect $drain_takes_n
    [$inst findITerm Y] connect $net
    lappend added $inst
    touch $net
  }
  puts "$prefix: $moved loads of write_cycle moved to the effective write cycle"
}

# scan and clock
# Each write_taken flop takes the clock leaf of its arbiter's write_cycle flop,
# and enters the chain after a flop of that leaf, on the shortest chain that
# passes there, to keep the chains as even as the leaf allows.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

foreach {k taken_flop cycle_flop} $new_flops {
  set leaf [pin_net $cycle_flop CLK]
  set best ""
  foreach iterm [$leaf getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![dict exists $next_input $name] || [lsearch -exact $added $inst] >= 0} { continue }
    set length [dict get $chain_length [dict get $chain_of $name]]
    set gap [distance $inst $cycle_flop]
    if {$best eq "" || $length < $best_length || ($length == $best_length && $gap < $best_gap)} {
      set best $inst
      set best_length $length
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 77 "no chained flop on the clock leaf [$leaf getName] of u_bufmgr.u_arb$k"
  }
  set chain [dict get $chain_of [$best getName]]
  set successor [dict get $next_input [$best getName]]
  set net [$successor getNet]
  touch $net
  $successor disconnect
  [$taken_flop findITerm SI] connect $net
  $successor connect [pin_net $taken_flop QN]
  dict set next_input [$taken_flop getName] $successor
  dict set next_input [$best getName] [$taken_flop findITerm SI]
  dict set chain_of [$taken_flop getName] $chain
  dict incr chain_length $chain
  puts "[$taken_flop getName]: clock leaf [$leaf getName], chain $chain after [$best getName]"
}
puts "scan chains of [lsort -integer [dict values $chain_length]] flops"

# placement
# Each new cell starts at the centre of the cells that it connects to, and each
# flop at its write_cycle flop. The legalizer then moves new cells alone.
# A flop's reset gate starts at the flop too, since the many pins of the reset
# net would pull it tens of microns away.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set start [dict create]
foreach {k taken_flop cycle_flop} $new_flops {
  dict set start $taken_flop [centre $cycle_flop]
  dict set start [$block findInst u_bufmgr.u_arb$k.write_taken_reset_gate] [centre $cycle_flop]
}
set anchored [dict keys $start]
foreach pass {1 2} {
  foreach inst $added {
    if {[lsearch -exact $anchored $inst] >= 0} { continue }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} { continue }
        if {[lsearch -exact $added $neighbour] >= 0} {
          if {![dict exists $start $neighbour]} { continue }
          lassign [dict get $start $neighbour] x y
        } else {
          lassign [centre $neighbour] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      dict set start $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $added {
  if {![dict exists $start $inst]} {
    utl::error FLW 78 "[$inst getName] connects to no placed cell"
  }
  lassign [dict get $start $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_locations $name] && [dict get $base_locations $name] ne [$inst getLocation]} {
    incr moved
  }
}
set report [open $run_dir/reports/eco_cells.txt w]
set displacement 0
foreach inst $added {
  lassign [dict get $start $inst] x y
  lassign [centre $inst] cx cy
  set shift [expr {abs($cx - $x) + abs($cy - $y)}]
  set displacement [expr {max($displacement, $shift)}]
  puts $report [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
}
close $report
puts "[llength $added] cells added, $moved base cells moved, largest legalizer shift [expr {$displacement / 1000.0}] um"
if {$moved > 0} {
  utl::error FLW 79 "$moved base cells moved in legalization"
}

# route the changed nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set list [open $run_dir/reports/eco_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts "[dict size $touched] nets to route again"

global_route -end_incremental -verbose \
  -congestion_report_file $run_dir/reports/eco_congestion.rpt

if {$::env(ECO_DETAILED_ROUTE) != 1} {
  # timing on the global routes, over the whole block and through the new gates
  report_arbiters
  foreach k {0 1 2 3 4 5 6 7} {
    foreach net [list u_bufmgr.u_arb$k.drain_takes_n u_bufmgr.u_arb$k.write_taken_n] {
      report_checks -path_delay max -through [get_nets $net] -format end
      report_checks -path_delay min -through [get_nets $net] -format end
    }
  }
  report_checks -path_delay max -through [get_nets u_bufmgr.u_arb*.drain_takes_n] -fields {slew cap fanout}
  write_db $run_dir/5_1_eco_grt.odb
  puts "detailed route left out; the patched database after the incremental global route is 5_1_eco_grt.odb"
  exit 0
}

# detailed route
$grid resetGrid
$grid addGridPatternX [lindex $route_grid_x 0] [llength $route_grid_x] \
  [expr {[lindex $route_grid_x 1] - [lindex $route_grid_x 0]}]
$grid addGridPatternY [lindex $route_grid_y 0] [llength $route_grid_y] \
  [expr {[lindex $route_grid_y 1] - [lindex $route_grid_y 0]}]

# A pin of an untouched net can lose its access point beside a new cell, and
# the router then stops with DRT-1231. The nets named there lose their wires
# too and the route runs again, at most twice.
for {set round 1} {1} {incr round} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $run_dir/reports/eco_drc.rpt -verbose 1 \
      -droute_end_iter 12 -drc_report_iter_step 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} { break }
  if {$round > 2 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set nets {}
  foreach line [split $log \n] {
    if {![string match *DRT-1231* $line]} { continue }
    foreach word [regexp -all -inline {[^\s(),']+} $line] {
      set word [string trimright $word .]
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      } elseif {[set net [$block findNet $word]] ne "NULL"} {
        lappend nets $net
      }
    }
  }
  if {[llength $nets] == 0} {
    utl::error FLW 80 "DRT-1231 names no pin or net of this block"
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "DRT-1231 on [llength [lsort -unique $nets]] nets, their wires dropped, route again"
}
check_antennas

set violations 0
if {[file exists $run_dir/reports/eco_drc.rpt]} {
  set violations [regexp -all -line {^violation type} [exec cat $run_dir/reports/eco_drc.rpt]]
}
puts "detailed routing of the ECO leaves $violations violations"
report_design_area
write_db $run_dir/5_2_route.odb
