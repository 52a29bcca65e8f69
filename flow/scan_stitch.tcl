source [file join [file dirname [info script]] open.tcl]
open_stage 3_1_global_place.odb 0

set block [ord::get_db_block]

# clock root of a flop, through clock gates and buffers
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# remove a net that drives nothing, with the ties and buffers that fed only it
proc prune {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { return }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} { return }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
  }
  foreach inst $drivers { odb::dbInst_destroy $inst }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { prune $input }
}

# A chain's last flop drives scan_out in every mode, so it must capture
# nothing from another domain: neither a synchronizer's first stage nor the
# capture flop of a qualified crossing. Its D pin's sources are the
# registers, macros and ports that the combinational fan-in cone reaches.
proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

proc domain_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

proc port_domain {name} {
  switch -glob -- $name {
    rx* - tx* - ft_* { return core_clk }
    ahb_* - hresetn { return hclk }
    scan_en - test_mode - scan_in* { return test }
    default { return async }
  }
}

# 1 when every source of the flop's D pin lies in its own domain or is a
# test pin; 0 when one does not, or the cone is too large to trace.
proc captures_own_domain {inst domain} {
  set seen {}
  set pending [list [[$inst findITerm D] getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    if {[dict size $seen] > 5000} { return 0 }
    foreach bterm [$net getBTerms] {
      if {[port_domain [$bterm getName]] ni [list $domain test]} { return 0 }
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set source [$driver getInst]
      if {[sequential $source]} {
        if {[domain_of $source] ne $domain} { return 0 }
        continue
      }
      foreach input [$source getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return 1
}

# scan flops by domain
set flops [dict create core_clk {} hclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    utl::error FLW 30 "[$inst getName] is clocked from '$root', not from core_clk or hclk"
  }
  set box [$inst getBBox]
  dict lappend flops $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock gate or clock port nearest above a flop's clock pin
proc clock_branch {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A strip's flops in one serpentine: north up the west half, south down the
# east half, so both ends lie near the south edge.
proc serpentine {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  return [concat $up $down]
}

# Chains 0 to 14 take the core flops and chain 15 the fabric flops, each
# domain balanced to within one flop. The domain is cut into strips of equal
# count from west to east, and each strip is one chain.
# Within a strip the chain visits the flops of one clock branch (a clock gate,
# or the ungated tree) before the next, branches in the order of their mean x,
# each in a serpentine of its own. Each branch gets a balanced subtree of its
# own, and branches arrive up to a few hundred picoseconds apart. In run f1,
# whose chains ran through the strip in one serpentine across branches, 3,993
# of the 5,659 endpoints that missed hold at global route were scan inputs,
# and the worst hold miss after routing was a scan input between two ingress
# units' gather buffers; a hop between branches now comes once per branch.
set chains {}
foreach {domain first count} {core_clk 0 15 hclk 15 1} {
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set total [llength $members]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $members [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set branches [dict create]
    foreach member $strip {
      dict lappend branches [clock_branch [[[lindex $member 0] findITerm CLK] getNet]] $member
    }
    # The scan ports lie on the south edge, and a chain's first and last
    # flops are timed against them at the core clock. So the branch whose
    # flops lie furthest south comes first and the next one last; in between,
    # branches follow their mean x. (With branches in order of mean x alone, a
    # chain began in the north band, and scan_in[4] missed setup by 354 ps on
    # the wire to it after the tree.)
    set ranked {}
    dict for {branch group} $branches {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      lappend ranked [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}] $branch]
    }
    set by_y [lsort -integer -index 1 $ranked]
    set first_branch [lindex $by_y 0 2]
    set last_branch [expr {[llength $by_y] > 1 ? [lindex $by_y 1 2] : ""}]
    set middle {}
    foreach entry [lsort -integer -index 0 $ranked] {
      if {[lindex $entry 2] ni [list $first_branch $last_branch]} { lappend middle [lindex $entry 2] }
    }
    set order {}
    foreach branch [concat [list $first_branch] $middle [expr {$last_branch eq "" ? {} : [list $last_branch]}]] {
      foreach member [serpentine [dict get $branches $branch]] {
        lappend order [lindex $member 0]
      }
    }
    puts "chain [expr {$first + $c}]: [dict size $branches] clock branches"

    # The last flop drives scan_out in every mode, so it must not be the
    # first stage of a synchronizer, whose output can be metastable, nor take
    # anything else from another domain.
    set last [expr {[llength $order] - 1}]
    for {set j $last} {$j >= 0} {incr j -1} {
      set candidate [lindex $order $j]
      if {[regexp {(^|\.)stage1(\\|\[|\$|$)} [$candidate getName]]} { continue }
      if {[captures_own_domain $candidate $domain]} { break }
    }
    if {$j < 0} { utl::error FLW 31 "chain [expr {$first + $c}] has no flop that captures only its own domain" }
    set keep [lindex $order $j]
    lset order $j [lindex $order $last]
    lset order $last $keep

    dict set chains [expr {$first + $c}] $order
  }
}

# stitch
dict for {index order} $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${index}_[llength $order]_[$inst getId]"]
      $output connect $previous
    }
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  prune $tied
  puts "chain $index: [llength $order] flops, last [[lindex $order end] getName]"
}

write_db $run_dir/3_2_scan_stitch.odb
