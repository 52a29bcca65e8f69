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

# Chains 0 to 14 take the core flops and chain 15 the fabric flops, each
# domain balanced to within one flop. The domain is cut into strips of equal
# count from west to east. A chain runs north up the west half of its strip
# and back south down the east half, so both its ends lie near the south edge.
set chains {}
foreach {domain first count} {core_clk 0 15 hclk 15 1} {
  set members [lsort -integer -index 1 [dict get $flops $domain]]
  set total [llength $members]
  for {set c 0} {$c < $count} {incr c} {
    set strip [lrange $members [expr {$c * $total / $count}] [expr {($c + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach member [concat $up $down] { lappend order [lindex $member 0] }

    # The last flop drives scan_out in every mode, so it must not be the
    # first stage of a synchronizer, whose output can be metastable.
    set last [expr {[llength $order] - 1}]
    for {set j $last} {$j >= 0} {incr j -1} {
      if {![regexp {(^|\.)stage1(\\|\[|\$|$)} [[lindex $order $j] getName]]} { break }
    }
    if {$j < 0} { utl::error FLW 31 "chain [expr {$first + $c}] holds only synchronizer stages" }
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
