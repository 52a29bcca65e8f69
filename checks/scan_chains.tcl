set input $::env(CHECK_INPUT)
set out $::env(CHECK_OUT)
set lef_dir $::env(PLATFORM_DIR)/lef

if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
  }
  read_verilog $input
  link_design hornbill_bap
}
set block [ord::get_db_block]
set failed 0

proc fail {message} {
  global failed
  incr failed
  puts "FAIL $message"
}

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL)} [$master getName]]}]
}

# clock root of a clock pin, through clock gates, buffers and inverters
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

proc domain {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(CLK|clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      return [clock_root [$iterm getNet]]
    }
  }
  return ""
}

# domain of each input port as a source of data
proc port_domain {name} {
  switch -glob -- $name {
    rx* - tx* - ft_* { return core_clk }
    ahb_* - hresetn { return hclk }
    scan_en - test_mode - scan_in* { return test }
    default { return async }
  }
}

# Sources of a D pin: the registers, macros and ports that its combinational
# fan-in cone reaches.
proc sources {iterm} {
  set found {}
  set seen {}
  set pending [list [$iterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} { continue }
    dict set seen $net 1
    if {[dict size $seen] > 20000} {
      return -code error "fan-in cone of [[$iterm getInst] getName] too large to trace"
    }
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set inst [$driver getInst]
      if {[sequential $inst]} {
        lappend found [list cell $inst]
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} { lappend pending [$input getNet] }
      }
    }
  }
  return $found
}

# Scan inputs that a net reaches, through buffers and inverters. Each entry is
# {port name inversions} or {flop inst inversions}.
proc scan_loads {net inversions} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName] $inversions] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set found [concat $found [scan_loads [[$inst findITerm Y] getNet] $inversions]]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set found [concat $found [scan_loads [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]]
    }
  }
  return $found
}

# trace every chain from scan_in to scan_out
set table [open $out/chains.txt w]
set chained 0
for {set index 0} {$index < 16} {incr index} {
  set want [expr {$index < 15 ? "core_clk" : "hclk"}]
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $index: scan_in\[$index\] missing or open"
    puts $table "$index 0 0"
    continue
  }
  set net [$port getNet]
  set length 0
  set inversions 0
  set domains {}
  set last ""
  set broken ""
  set visited {}
  while {1} {
    set loads [scan_loads $net 0]
    set flops [lsearch -all -inline -exact -index 0 $loads flop]
    set ends [lsearch -all -inline -exact -index 1 $loads "scan_out\[$index\]"]
    if {[llength $flops] == 0 && [llength $ends] == 1} {
      incr inversions [lindex $ends 0 2]
      break
    }
    if {[llength $flops] != 1 || [llength $ends] != 0} {
      set broken "broken after $length flops ([llength $flops] scan inputs and [llength $ends] scan_out\[$index\] reached)"
      break
    }
    set last [lindex $flops 0 1]
    if {[dict exists $visited $last]} {
      set broken "loops back to [$last getName]"
      break
    }
    dict set visited $last 1
    incr length
    # QN inverts at every flop
    incr inversions [expr {[lindex $flops 0 2] + 1}]
    dict set domains [domain $last] 1
    set net [[$last findITerm QN] getNet]
    if {$net eq "NULL"} {
      set broken "ends at the open QN of [$last getName]"
      break
    }
  }
  if {$broken ne ""} {
    fail "chain $index: $broken"
    puts $table "$index 0 0"
    continue
  }
  incr chained $length
  puts $table "$index $length [expr {$inversions % 2}]"

  set domains [dict keys $domains]
  if {$domains ne [list $want]} {
    fail "chain $index: clocked from '$domains', not $want alone"
  }

  # the last flop drives scan_out in every mode, so it must not capture a crossing
  set crossings {}
  if {[catch {sources [$last findITerm D]} found]} {
    fail "chain $index: $found"
  } else {
    foreach source $found {
      lassign $source kind item
      if {$kind eq "port"} {
        set from [port_domain $item]
        set name $item
      } else {
        set from [domain $item]
        set name [$item getName]
      }
      if {$from ni [list $want test]} { lappend crossings "$name ($from)" }
    }
  }
  if {[llength $crossings] > 0} {
    fail "chain $index: ends on [$last getName], which takes [lrange [lsort -unique $crossings] 0 2] from another domain"
  }
  if {[regexp {sync[^.]*\.stage1(\[|\$|$)} [$last getName]]} {
    fail "chain $index: ends on the first stage of a synchronizer, [$last getName]"
  }
  puts [format "chain %2d: %5d flops on %s, %s at scan_out, last %s" $index $length $want \
    [expr {$inversions % 2 ? "inverted" : "true"}] [$last getName]]
}
close $table

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops on the chains"
} else {
  puts "every one of $scan_flops scan flops on a chain"
}

if {[string match *.odb $input]} {
  write_verilog $out/netlist.v
}

puts "structure: $failed failures"
if {$failed > 0} {
  exit 1
}
