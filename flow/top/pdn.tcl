add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M9 and M8 from the bumps, at the widest strap and narrowest spacing the
# rules allow (2.0 um wide, 1.0 um apart, the two nets alternating), since
# the banks draw 0.83 W of the unit's 0.89 W through them; M7 over
# everything, at a pitch that leaves most of its tracks to the wires that
# cross banks 0 and 1; M5 and M6 over the top's rows
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.2
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# banks 2 and 3: no top signal crosses them, so their supply pins take
# M7 straps at twice the density, in a grid of their own that replaces the
# core's M7 over them
define_pdn_grid -name south_bank -macro -instances {u_bank2 u_bank3} -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid south_bank -layer M7 -width 0.544 -spacing 0.544 -pitch 2.7 -offset 0.3
add_pdn_connect -grid south_bank -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid south_bank -layers {M7 M8}

# banks 0 and 1: their M6 supply pins take the core's M7 straps that cross
# them, since M7 over them also carries the wires to the south row
define_pdn_grid -name bank -macro -cells salu_bank -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# program table: its M4 rails take the M5 straps that cross them
define_pdn_grid -name program -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid program -layers {M4 M5}
