source [file join [file dirname [info script]] open.tcl]
open_stage 2_5_taps.odb 0

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# swap every flop for its scan twin
# scan_replace fails on ASAP7, so each DFFHQN is rebuilt here as the SDFH of
# the same drive and Vt, under the same name and on the same nets. SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFASRHQN|DFFHQx4|DFFLQx4|DFFLQN|DHL|DLL)} $master]} {
    utl::error FLW 20 "[$inst getName] is a $master, which has no scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
check_supplies
puts "swapped $swapped flops to SDFH"

write_db $run_dir/2_6_scan.odb
