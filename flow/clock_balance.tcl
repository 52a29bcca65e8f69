# Late clock branches on faster cells
#
# The tree builder balances the gates' own tree against the registers' tree
# on average (both groups of registers arrived at 428 ps mean at the slow
# corner in trial t1), but the gates' tree reaches the south edge through
# long leaf wires: there the gates' clock pins arrived 60 ps after the gates'
# mean, and the 32 feedthrough output registers behind them 56 ps after the
# mean of all registers, against sign-off's port skew bound of 5% of the
# period (47.15 ps).
#
# Registers that arrive more than `threshold` ps after the mean of the
# clock's registers get their clock path sped up from the leaf upwards: in
# each round, the lowest cell of each late register's path that is not yet
# SLVT, and whose registers are all late, is swapped to its SLVT twin, which
# has the same footprint and pins, so that nothing moves. One level a round
# keeps a register near the threshold from ending far ahead of the mean: in
# trial t1, swapping every such level at once took port registers from
# +56.1 ps to -51.6 ps about the mean. A cell above a register that is not
# late keeps its flavor. Arrivals are the slow corner's on the parasitics
# loaded at the call.

proc clock_root_port {iterm} {
  # the clock port above a register's clock pin, through buffers,
  # inverters and gates; the path's cells go into the caller's `path`
  upvar path path
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return "" }
    set bterms [$net getBTerms]
    if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
    lappend path $inst
  }
  return ""
}

proc slvt_twin {master_name} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem]} { return "" }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} { return "" }
  return $twin
}

proc clock_offsets {clock} {
  # each register's arrival about the mean, and its clock path
  set block [ord::get_db_block]
  set arrivals {}
  set paths {}
  foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} { continue }
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} { continue }
    if {[clock_root_port $iterm] ne $clock} { continue }
    set pin [get_pins "[$inst getName]/CLK"]
    lappend arrivals [get_property $pin arrival_max_rise]
    lappend paths $path
  }
  set count [llength $arrivals]
  if {$count == 0} {
    utl::error FLW 70 "no register found below clock port $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double($count)}]
  set offsets [lmap arrival $arrivals { expr {$arrival - $mean} }]
  return [list $mean $offsets $paths]
}

proc balance_late_clocks {clock threshold {rounds 8}} {
  set block [ord::get_db_block]
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [clock_offsets $clock] mean offsets paths
    # the earliest register below each cell
    set earliest [dict create]
    foreach offset $offsets path $paths {
      foreach inst $path {
        if {![dict exists $earliest $inst] || [dict get $earliest $inst] > $offset} {
          dict set earliest $inst $offset
        }
      }
    }
    set chosen [dict create]
    set beyond 0
    foreach offset $offsets path $paths {
      if {$offset <= $threshold} { continue }
      incr beyond
      foreach inst $path {
        if {[dict get $earliest $inst] <= $threshold} { break }
        if {[slvt_twin [[$inst getMaster] getName]] ne ""} {
          dict set chosen $inst 1
          break
        }
      }
    }
    puts [format "clock %s round %d: mean arrival %.1f ps, %+.1f to %+.1f ps about it, %d registers beyond %+.1f ps, %d cells to swap"       $clock $round $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $beyond $threshold [dict size $chosen]]
    if {[dict size $chosen] == 0} { break }
    foreach inst [dict keys $chosen] {
      $inst swapMaster [slvt_twin [[$inst getMaster] getName]]
      incr swapped
    }
  }
  puts "clock $clock: $swapped cells above late registers only swapped to SLVT"
  return $swapped
}
