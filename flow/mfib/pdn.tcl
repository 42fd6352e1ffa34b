# Power grid of mfib: M1 and M2 followpins in the top's rows, M7 straps over everything that reach
# down to the rows and to each partition's M6 straps, M8 and M9 from the bumps

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The first M7 pair lies inside the narrow west column, whose rows reach no other strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch $::env(PDN_M7_PITCH) -offset 0.1
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
# The M6 to M7 cuts of these stacks need the wider pitch, as in the macro grids below: at the
# default pitch they stand 0.034 um apart, under the cut spacing of V6.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: the core's M7 straps down to their M6 straps
define_pdn_grid -name parts -voltage_domains CORE -macro -cells mfib_part
add_pdn_connect -grid parts -layers {M6 M7} -cut_pitch {0.078 0.078}

# punt memories: M5 over their M4 supply stripes and M6 across them, up to the core's M7
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
