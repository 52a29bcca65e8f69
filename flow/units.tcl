# Synthesis is flat, so only flops, clock gates and macros keep the name of
# their block. Every other cell takes the block of the nearest named cell
# that it drives, counted in logic levels, and a cell that drives none takes
# the block of the nearest named cell that drives it.
set unit_patterns {
  ingress {u_ingress[0-9]}
  lookup {u_lookup}
  arbiter {u_bufmgr.u_arb[0-9]}
  buffer {u_bufmgr}
  queue {u_qmgr}
  scheduler {u_sched[0-9]}
  egress {u_egress[0-9]}
  feedthrough {u_ft}
  ahb {u_ahb}
}

proc block_of_name {name} {
  if {[regexp {^(u_bufmgr\.u_arb[0-9])\.} $name -> block]} {
    return $block
  }
  if {[regexp {^(u_[^.]+)\.} $name -> block]} {
    return $block
  }
  return ""
}

proc unit_of_block {block} {
  foreach {unit pattern} $::unit_patterns {
    if {[string match $pattern $block]} {
      return $unit
    }
  }
  return other
}

# The cells that drive a bank's address and enables are its arbiter's. Every
# other input counts for the block of the cell or macro that it enters.
proc input_block {inst iterm name} {
  if {[regexp {^u_bufmgr\.u_bank([0-9])\.} [$inst getName] -> k] &&
      [regexp {^(addr_in|ce_in|we_in)} [[$iterm getMTerm] getName]]} {
    return u_bufmgr.u_arb$k
  }
  return $name
}

# Returns a dict from instance to block, such as u_ingress3 or
# u_bufmgr.u_arb5. Cells without signal pins (taps) are left out.
proc label_blocks {block} {
  set named {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![info exists signal($master)]} {
      set signal($master) 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal($master) 1
          break
        }
      }
    }
    if {!$signal($master)} { continue }
    set name [block_of_name [$inst getName]]
    if {$name ne ""} {
      set label($inst) $name
      lappend named $inst
    } else {
      set open($inst) 1
    }
  }

  # towards the drivers
  set reached $named
  set next_queue $named
  while {[llength $next_queue] > 0} {
    set front $next_queue
    set next_queue {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { continue }
        set source [$driver getInst]
        if {[info exists open($source)]} {
          unset open($source)
          set label($source) [input_block $inst $iterm $label($inst)]
          lappend next_queue $source
          lappend reached $source
        }
      }
    }
  }

  # towards the loads, for cells that drive no named cell
  set next_queue $reached
  while {[llength $next_queue] > 0 && [array size open] > 0} {
    set front $next_queue
    set next_queue {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach load [$net getITerms] {
          set sink [$load getInst]
          if {[info exists open($sink)]} {
            unset open($sink)
            set label($sink) $label($inst)
            lappend next_queue $sink
          }
        }
      }
    }
  }

  foreach inst [array names open] {
    set label($inst) none
  }
  return [array get label]
}

# Regions of the floorplan in database units, each a list of boxes, found
# from the core and the bank row. The north band lies above the banks, the
# south band below them, and the side columns beside B0 and B7.
proc plan_regions {block} {
  set core [$block getCoreArea]
  set core_xl [$core xMin]
  set core_yl [$core yMin]
  set core_xh [$core xMax]
  set core_yh [$core yMax]
  set width [expr {$core_xh - $core_xl}]

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      lappend banks [list [[$inst getBBox] xMin] $inst]
    }
  }
  if {[llength $banks] != 8} {
    utl::error FLW 70 "expected 8 banks, found [llength $banks]"
  }
  set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
  set bank_yl [[[lindex $banks 0] getBBox] yMin]
  set bank_yh [[[lindex $banks 0] getBBox] yMax]

  set channels {}
  foreach {west east} $banks {
    lappend channels [list [[$west getBBox] xMax] $bank_yl [[$east getBBox] xMin] $bank_yh]
  }
  set west_column [list $core_xl $bank_yl [[[lindex $banks 0] getBBox] xMin] $bank_yh]
  set east_column [list [[[lindex $banks end] getBBox] xMax] $bank_yl $core_xh $bank_yh]
  set quarter [expr {$core_xl + $width / 4}]
  set middle [expr {$core_xl + $width / 2}]
  set three_quarters [expr {$core_xl + 3 * $width / 4}]

  # channel columns, for the write muxes above and the read muxes below
  set columns {}
  foreach channel $channels {
    lassign $channel xl yl xh yh
    lappend columns [list $xl $core_yl $xh $core_yh]
  }

  set row [lindex [$block getRows] 0]
  set strip [expr {8 * ([[$row getBBox] yMax] - [[$row getBBox] yMin])}]

  dict set regions ingress [list [list $core_xl $bank_yh $middle $core_yh] $west_column]
  dict set regions lookup [list [list $core_xl $bank_yh $middle $core_yh]]
  dict set regions arbiter $channels
  for {set k 0} {$k < 8} {incr k} {
    dict set regions u_bufmgr.u_arb$k [list [lindex $channels [expr {$k / 2}]]]
  }
  dict set regions buffer $columns
  dict set regions queue [list [list $core_xl $bank_yh $core_xh $core_yh] [list $core_xl $core_yl $three_quarters $bank_yl]]
  dict set regions scheduler [list [list $middle $core_yl $core_xh $bank_yl]]
  dict set regions egress [list [list $middle $core_yl $core_xh $bank_yl] $east_column]
  dict set regions feedthrough [list [list $core_xl [expr {$core_yh - $strip}] $core_xh $core_yh] \
    [list $core_xl $core_yl $core_xh [expr {$core_yl + $strip}]]]
  dict set regions ahb [list [list $core_xl $core_yl $quarter $bank_yl]]
  return $regions
}

proc inside {boxes x y} {
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} {
      return 1
    }
  }
  return 0
}
