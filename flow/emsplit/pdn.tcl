add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over the centre column, and the grid on M8 and M9, whose M9 straps are the pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 12.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# via stacks from M8 down to the tiles' M5 straps. a stack holds at most seven rows of cuts, because
# pads as tall as the M8 strap (1.54 um) break M6's width limit of 0.64 um
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells $::env(TOP_TILE) -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7

# memories: their M4 straps up to the M5 straps that cross them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo {2 2 2 2}
add_pdn_connect -grid memories -layers {M4 M5}
