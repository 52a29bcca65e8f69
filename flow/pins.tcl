source [file join [file dirname [info script]] open.tcl]
open_stage 2_2_macros.odb 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set die_ux [expr {double([$die xMax]) / $dbu}]
set die_uy [expr {double([$die yMax]) / $dbu}]

# Pins sit on the tracks of their layer: M4 across the west and east edges,
# M5 across the north and south edges.
set track_offset 0.012
set track_pitch 0.048

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Place the pins in order from the first coordinate towards the second,
# evenly spaced and on track. Pins of one edge never share a track.
proc place_edge {side pins from to} {
  global track_offset track_pitch die_ux die_uy
  set count [llength $pins]
  set step [expr {$count > 1 ? ($to - $from) / ($count - 1) : 0}]
  set previous ""
  set i 0
  foreach pin $pins {
    set along [expr {$from + $i * $step}]
    set track [expr {round(($along - $track_offset) / $track_pitch)}]
    if {$previous ne "" && $track == $previous} {
      utl::error FLW 10 "pins on the $side edge closer than one track"
    }
    set previous $track
    set along [expr {$track_offset + $track * $track_pitch}]
    # the location is the pin's centre, half its length inside the die
    switch $side {
      west  { place_pin -pin_name $pin -layer M4 -location [list 0.12 $along] -pin_size {0.24 0.024} }
      east  { place_pin -pin_name $pin -layer M4 -location [list [expr {$die_ux - 0.12}] $along] -pin_size {0.24 0.024} }
      south { place_pin -pin_name $pin -layer M5 -location [list $along 0.12] -pin_size {0.024 0.24} }
      north { place_pin -pin_name $pin -layer M5 -location [list $along [expr {$die_uy - 0.12}]] -pin_size {0.024 0.24} }
    }
    incr i
  }
}

proc link_pins {prefix k} {
  return [concat [bus ${prefix}${k}_tdata 64] [bus ${prefix}${k}_tkeep 8] \
    ${prefix}${k}_tlast [bus ${prefix}${k}_tuser 5] ${prefix}${k}_tvalid ${prefix}${k}_tready]
}

# ingress west, link 0 northmost, clock and reset at mid height
set middle [expr {($core_ly + $core_uy) / 2}]
set north_links {}
set south_links {}
foreach k {0 1 2} { set north_links [concat $north_links [link_pins rx $k]] }
foreach k {3 4 5} { set south_links [concat $south_links [link_pins rx $k]] }
place_edge west $north_links [expr {$core_uy - 1}] [expr {$middle + 2}]
place_edge west {core_clk core_rst_n} [expr {$middle + 0.5}] [expr {$middle - 0.5}]
place_edge west $south_links [expr {$middle - 2}] [expr {$core_ly + 1}]

# egress east, link 0 northmost
set egress {}
foreach k {0 1 2 3 4 5} { set egress [concat $egress [link_pins tx $k]] }
place_edge east $egress [expr {$core_uy - 1}] [expr {$core_ly + 1}]

# south edge from west: ahb-lite group, feedthrough out, test group
set ahb [concat hclk hresetn ahb_hsel [bus ahb_haddr 16] [bus ahb_htrans 2] ahb_hwrite \
  [bus ahb_hsize 3] [bus ahb_hwdata 32] ahb_hready [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp ahb_irq]
set test [concat scan_en test_mode [bus scan_in 16] [bus scan_out 16]]
set group_pitch [expr {4 * $track_pitch}]
set ahb_from [expr {$core_lx + 1}]
set ahb_to [expr {$ahb_from + ([llength $ahb] - 1) * $group_pitch}]
set test_to [expr {$core_ux - 1}]
set test_from [expr {$test_to - ([llength $test] - 1) * $group_pitch}]
place_edge south $ahb $ahb_from $ahb_to
place_edge south $test $test_from $test_to

# feedthrough: bit i at one x on both edges, bit 0 westmost, valid last
set ft_from [expr {$ahb_to + 4}]
set ft_to [expr {$test_from - 4}]
place_edge north [concat [bus ft_in_data 512] ft_in_valid] $ft_from $ft_to
place_edge south [concat [bus ft_out_data 512] ft_out_valid] $ft_from $ft_to

# every signal port placed
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 11 "port [$bterm getName] has no pin"
  }
}

write_db $run_dir/2_3_pins.odb
