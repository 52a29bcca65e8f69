# usage: IN=DATABASE.odb OUT=COPY.odb openroad -exit -no_init tests/cases/checks/cross_domain.tcl
# Writes a copy of a database in which the 50th flop of chain 15 (hclk) and
# the 1000th flop of chain 3 (core_clk) trade places, so both chains cross
# domains while every chain stays whole.
read_db $::env(IN)
set block [ord::get_db_block]

# next flop on a scan net, through port and repair buffers
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

proc successor {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  return ""
}

proc nth_flop {chain count} {
  set inst [scan_load [[[ord::get_db_block] findBTerm "scan_in\[$chain\]"] getNet]]
  for {set i 1} {$i < $count && $inst ne ""} {incr i} { set inst [scan_load [[$inst findITerm QN] getNet]] }
  return $inst
}

set first [nth_flop 15 50]
set second [nth_flop 3 1000]
set first_next [successor $first]
set second_next [successor $second]
if {$first_next eq "" || $second_next eq ""} {
  puts "a chosen flop drives no scan input directly"
  exit 1
}
set first_in [[$first findITerm SI] getNet]
set second_in [[$second findITerm SI] getNet]
set first_out [[$first findITerm QN] getNet]
set second_out [[$second findITerm QN] getNet]
foreach inst [list $first $second $first_next $second_next] {
  [$inst findITerm SI] disconnect
}
[$first findITerm SI] connect $second_in
[$second findITerm SI] connect $first_in
[$first_next findITerm SI] connect $second_out
[$second_next findITerm SI] connect $first_out
puts "[$first getName] is now in chain 3 and [$second getName] in chain 15"
write_db $::env(OUT)
