# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M1 and M2 rails, M5 and M6 straps over cells and macros, M8 and M9 mesh
# with block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default cut arrays from M6 upward stand 34 nm apart, below the
# design rules' via spacing (45 nm on V6 and V7, 57 nm on V8), so these
# connects get a cut pitch of 0.114 um, which clears all three.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
# M6 and M8 both run east, so the mesh comes down where M9 crosses M6.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}

# macros: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
