# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the block pins
# that the top joins from M7. The M5 straps keep clear of the macro pin edges.
namespace eval ::siu {}
source $::env(SIU_FLOW)/lib/pdn.tcl
set m5_offset [::siu::strap_offset {fakeram7_64x256 fakeregfile_32x46} 5.4 0.12 0.072 0.048]
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The RAM and the register files bring their supplies on M4, under the M5 straps.
set halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram7_64x256 -halo $halo
add_pdn_connect -grid memories -layers {M4 M5}

# A register file is 6.08 um wide, so the core pitch leaves one M5 pair over
# it, and the static drop at its supply pins read 2.26% against the
# partition's 2.0%. Each file gets M5 pairs of its own every 1.35 um, the
# first 0.64 um clear of its pin edge.
define_pdn_grid -name files -voltage_domains CORE -macro -cells fakeregfile_32x46 -halo $halo
add_pdn_stripe -grid files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.7
add_pdn_connect -grid files -layers {M4 M5}
add_pdn_connect -grid files -layers {M5 M6}
