# rsc_top grid: M1 and M2 rails, M5 and M6 straps in the bands, M7 straps over everything

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Both V6 joints get a cut pitch of 78 nm: pdngen's default array puts the cuts 34 nm
# apart, under the 45 nm that the rules ask for.
define_pdn_grid -name core -pins $::env(SUPPLY_PIN_LAYER)
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# The M7 pitch is a fourteenth of the slice pitch (145.152 um), and the offset puts a VSS and
# a VDD strap 0.416 um either side of each slice's centre line. Sign-off's drop analysis feeds
# each slice supply strap at its midpoint, and with the 10.8 um pitch that point sat up to
# 5 um of M6 away from the nearest V6 (3.08% drop in release_5; 0.66% in a probe of this grid).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.368 -offset 8.872
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Slices
# Their supply pins are the slice grid's M6 straps, joined by the M7 straps above.
define_pdn_grid -name slices -macro -cells rsc_slice -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
