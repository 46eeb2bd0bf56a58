source flow/balaton_csu/setup.tcl
open_stage floorplan
set db_block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# MESH GEOMETRY
# Each rail's M9 straps repeat at the mesh pitch, with the other rail's
# straps half a pitch away. The bumps sit on a grid of five mesh pitches per
# rail, so every 16 um pad lies over two straps of its own rail.
#
# M8 runs in narrow straps at a close pitch. An M6 shape may be no taller than
# 640 nm, so a via stack from M5 can have no more cuts than a 0.6 um M8 strap
# holds, and the close pitch gives each engine strap a stack every 2.4 um per
# rail. A closer pitch lowers the drop to the engine pins further, but its
# stacks leave too few M6 tracks for the buses over the engines. A VDD strap
# is centred on the row channel, so that the trunk and repeater rows there
# reach the mesh.
set core [$db_block getCoreArea]
set core_west [um [$core xMin]]
set core_south [um [$core yMin]]
set channel_south [um [[[find_macro u_engine4] getBBox] yMax]]
set channel_north [um [[[find_macro u_engine0] getBBox] yMin]]
set channel_middle [expr {($channel_south + $channel_north) / 2}]
set half_pitch [expr {$mesh_pitch / 2}]
set vdd_x [expr {$bump_origin + $half_pitch}]
set m9_offset [expr {fmod($vdd_x - $core_west, $mesh_pitch)}]
set vdd_y $channel_middle
set m8_offset [expr {fmod($vdd_y - $core_south, $strap_m8_pitch)}]
set m8_spacing [expr {$strap_m8_pitch / 2 - $strap_m8_width}]
set mesh_spacing [expr {$half_pitch - $mesh_width}]

# TOP GRID
# Followpins and M5 straps serve the columns and the row channel. The M5
# straps stand at half the engines' pitch, because the thin rails drop most
# of a column's voltage on the way to them. The M8 and M9 mesh spans the die
# and is fed at the bumps on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid top -layer M8 -width $strap_m8_width -spacing $m8_spacing -pitch $strap_m8_pitch \
  -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The default cut pitch on V6 leaves 34 nm between cuts where the rules ask
# for 45, and on V8 breaks the via rules of the GDS, so both are widened.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ENGINE GRID
# Via stacks from the M8 straps land on each engine's M5 supply straps. The
# halo keeps the top's M5 straps clear of the engine edges in the vertical
# channels, and is zero across the row channel so that its straps reach
# every rail there.
define_pdn_grid -name engines -voltage_domains CORE -macro -cells csu_engine -halo {1.0 0 1.0 0}
add_pdn_connect -grid engines -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
