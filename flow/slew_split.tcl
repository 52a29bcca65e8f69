# Electrical repair judges a net by its own Steiner estimate, so a routed
# net whose extracted wire is far longer keeps its slew miss (326 pins in
# r6). Each such net gets a buffer halfway between its driver and the loads
# over the limit, and the buffer drives those loads.

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return "" }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_slow_nets {small_buffer large_buffer} {
  set block [ord::get_db_block]
  set microns [[$block getTech] getDbUnitsPerMicron]
  capture report { report_check_types -max_slew -violators }
  set loads [dict create]
  set skipped {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} { continue }
    set pin [sta::find_pin $name]
    if {$pin in {"" NULL} || [get_property $pin direction] ne "input"
        || [llength [get_property $pin clocks]] > 0} {
      lappend skipped $name
      continue
    }
    dict lappend loads [get_nets -of_objects $pin] $pin
  }

  set added 0
  dict for {net pins} $loads {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1 || [set from [pin_location $driver]] eq ""} {
      lappend skipped {*}[lmap pin $pins { get_full_name $pin }]
      continue
    }
    set x 0
    set y 0
    foreach pin $pins {
      lassign [pin_location $pin] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    set x [expr {($x / [llength $pins] + [lindex $from 0]) / 2.0 / $microns}]
    set y [expr {($y / [llength $pins] + [lindex $from 1]) / 2.0 / $microns}]
    set buffer_cell [expr {[llength $pins] > 8 ? $large_buffer : $small_buffer}]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins \
      -location [list $x $y] -buffer_name slew_split_$added -net_name slew_split_net_$added
    incr added
  }
  puts "slew split: $added buffers on nets over the slew limit, [llength $skipped] pins left alone"
  foreach name [lrange $skipped 0 19] { puts "  left alone: $name" }
  return $added
}
