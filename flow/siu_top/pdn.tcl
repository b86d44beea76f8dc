# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 serve the strip. M7 straps run
# over everything and carry the supply pins. The M5 straps keep clear of the
# register files' pin edges.
# Sign-off draws each partition's current at one node near its centre, and in
# top run 10 the drop there grew with that node's distance from the nearest
# M7 strap of its net (3.6 mV at 0.4 um to 8.3 mV at 3.0 um, against 7 mV).
# The M7 pitch therefore divides the partitions' pitch, with a pair centred
# on every partition. At 10.656 um (top run 12) the VDD straps passed either
# side of register file 4 and its current ran along M6 (8.93 mV), so the
# pitch is halved. M7 carried 0.24% of the signal demand there.
namespace eval ::siu {}
source $::env(SIU_FLOW)/lib/pdn.tcl
set m5_offset [::siu::strap_offset {fakeregfile_64x64} 5.4 0.12 0.072 0.048]
set m7 [::siu::partition_strap_pitch siu_lane 5.4 0.544 0.48]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset

# Rails that start beside a register file are fed from one end. In the drop
# estimate of top run 18 the sample-order logic placed against file 3 read
# 17 mV on a rail 5.5 um from its first pair, against 6 mV elsewhere.
foreach extra [::siu::rail_end_offsets {fakeregfile_64x64} 5.4 $m5_offset 0.12 0.072 1.08 2.0] {
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $extra -number_of_straps 1
}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch [lindex $m7 0] -offset [lindex $m7 1]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen spaces its V6 cuts 34 nm apart where the rules want 45, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARTITIONS
# Each partition brings its grid up to M6, joined here from the M7 straps.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells siu_lane
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# REGISTER FILES
# With one M5 pair of the core grid over each 8.36 um file, sign-off read
# 20 mV (2.86%) at the files' supply pins in top run 10. Each file gets M5
# pairs of its own every 1.35 um, at least 0.6 um clear of its pin edge on
# either side, so that mirrored files are served alike.
# The straps stop 1.08 um from a file, a row short of the rows' 1.35 um, so
# that no rail ends on the edge of their halo.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.7
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
