# usage: IN=DATABASE.odb OUT=COPY.odb openroad -exit -no_init tests/cases/checks/sync_last.tcl
# Writes a copy of a database in which chain 15 ends on the first stage of the
# acknowledge synchronizer. Its last flop and that stage trade places in the
# chain, so the chain stays whole and only its end is wrong.
read_db $::env(IN)
set block [ord::get_db_block]

proc scan_input_net {inst} { return [[$inst findITerm SI] getNet] }
proc scan_output_net {inst} { return [[$inst findITerm QN] getNet] }
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
  }
  return ""
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# last flop of chain 15, behind any port buffers
set port [$block findBTerm {scan_out[15]}]
set end_net [$port getNet]
set end_load $port
set output [driver $end_net]
while {$output ne "" && [string match BUF* [[[$output getInst] getMaster] getName]]} {
  set end_load [[$output getInst] findITerm A]
  set end_net [$end_load getNet]
  set output [driver $end_net]
}
set last [expr {$output eq "" ? "" : [$output getInst]}]
set stage [$block findInst {u_ahb.u_sync_ack.stage1$_SDFF_PP0_}]
if {$last eq "" || $stage eq "NULL"} {
  puts "no last flop or no synchronizer stage found"
  exit 1
}
set next [scan_successor [scan_output_net $stage]]

set stage_in [scan_input_net $stage]
set stage_out [scan_output_net $stage]
set last_in [scan_input_net $last]
foreach iterm [list [$stage findITerm SI] [$last findITerm SI] [$next findITerm SI]] {
  $iterm disconnect
}
[$last findITerm SI] connect $stage_in
[$next findITerm SI] connect $end_net
[$stage findITerm SI] connect $last_in
$end_load disconnect
$end_load connect $stage_out
puts "chain 15 now ends on [$stage getName], [$last getName] took its place"
write_db $::env(OUT)
