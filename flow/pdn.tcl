# Ainslie-L2 power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, sparse M7 straps shared with signals
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0

# Power-only M8 and M9 under the 50 um bump grid, at the deck's 2 um width limit and 6 um pitch, because the
# drop from each bump to the cells between bumps runs mostly along these straps
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the vias above M6 apart, because the default arrays break the kit's via spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tag macros: M5 straps down to their M4 supply pins, and up to the core's M6.
# Each grid's halo is half the rows' keep-out, so the core straps still reach every rail beside a macro.
define_pdn_grid -name tag_macros -voltage_domains CORE -macro -cells {fakeram_256x128} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid tag_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid tag_macros -layers {M4 M5}
add_pdn_connect -grid tag_macros -layers {M5 M6}

# Register files: a stack of their own from M4 to M8. Each draws about twice a tag macro's power on a fifth of
# its area, and the core grid leaves one M7 strap of each net and few M6 vias over it. M5 at half the tag pitch
# doubles the taps on each M4 pin, and the own M6 and M7 straps multiply the vias from M5 up to M8.
# The halo is the rows' whole keep-out here, because with half of it the core's M6 and M7 straps were cut to
# stubs in the 4.3 um gaps of the columns, whose vias broke the V6 cut spacing.
define_pdn_grid -name register_files -voltage_domains CORE -macro -cells {fakeregfile_128x64 fakeregfile_64x64} \
  -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid register_files -layer M7 -width 0.544 -spacing 0.64 -pitch 3.6 -offset 0.6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid register_files -layers {M7 M8} -cut_pitch 0.114
