source flow/balaton_csu/setup.tcl
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Followpins and M5 straps serve the columns and the row channel. The M8 and
# M9 mesh spans the die and is fed at the bumps on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8}
# Closer cuts between M8 and M9 break the kit's rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
# Via stacks from the M8 straps land on each engine's M5 supply straps.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells csu_engine -halo {0 0 0 0}
add_pdn_connect -grid engines -layers {M5 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
