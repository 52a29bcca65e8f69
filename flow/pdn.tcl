source [file join [file dirname [info script]] open.tcl]
open_stage 2_3_pins.odb 0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDDPE$}
add_global_connection -net VDD -pin_pattern {^VDDCE$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 and M2 rails, an M5 and M6 mesh, and M7 straps that are the block's
# supply pins. Nothing above M7 is used.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 array breaks the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# macro grid
# The SRAMs' supply pins are M4 straps across the macro. The M5 straps of the
# mesh pass over them and drop a via onto each crossing.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

# A via that pdngen cannot fit is only a warning, and the strap then misses
# that macro or row.
capture messages { pdngen }
puts -nonewline $messages
set dropped [regexp -all -line {^\[WARNING PDN-0110\]} $messages]
if {$dropped > 0} {
  utl::error FLW 43 "$dropped power vias not inserted"
}

# grid connectivity
# Only the macros and the straps exist yet, so the cells are left out.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
check_supplies

write_db $run_dir/2_4_pdn.odb
