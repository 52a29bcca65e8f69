# usage: IN=DATABASE.odb OUT=COPY.odb openroad -exit -no_init tests/cases/checks/swap_slvt.tcl
# Writes a copy of a database with every second standard cell swapped to its
# SLVT twin, far over the 25% that checks/layout_targets.sh allows.
read_db $::env(IN)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(R|L)$} $name -> base vt] || [string match TAPCELL* $base]} { continue }
  if {[incr count] % 2 == 0} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    incr swapped
  }
}
puts "swapped $swapped of $count cells to SLVT"
write_db $::env(OUT)
