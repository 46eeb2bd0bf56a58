set block balaton_csu
set build_dir build/balaton_csu
set sdc_file constraints/balaton_csu_func.sdc

# Hardened engines, by their abstract and timing views
set block_lefs [list build/csu_engine/views/csu_engine.lef]
set block_gds [list build/csu_engine/final.gds]
set block_libs [dict create]
foreach corner {SS TT FF} {
  dict set block_libs $corner [list build/csu_engine/views/csu_engine_$corner.lib]
}

# FLOORPLAN
set utilization 0.56              ;# of the column logic inside its fence
set fence_share 0.40              ;# fence height over die height
set channel 10.0                  ;# between engines, across and along the rows
# An outline fixed in numbers sets these three instead of deriving them.
set column_channel {}             ;# between engines along a row, um
set column_widths {}              ;# west and east column, um
set fence_height {}               ;# um
set core_margin 1.08
set column_gap 1.08               ;# column edge to the engines beside it

# Units of the top by column, from the data flow: the candidate stream
# enters on the west edge and the hit stream leaves on the east edge.
set east_units {u_merger}

# POWER GRID
set strap_pitch 2.7               ;# M5, per rail, in the columns and channel
set strap_m8_pitch 2.4            ;# M8, per rail
set strap_m8_width 0.6
set middle_m8_width 0.40          ;# M8 at the engine strap middles
set middle_m8_spacing 0.04
set middle_m8_straps 10           ;# per engine row, both rails
set middle_m8_clearance 0.6       ;# to the regular M8 straps
set stack_rows 7                  ;# cut rows of the via stacks from M5 to M8
set mesh_pitch 8.0                ;# M9, per rail
set mesh_width 1.98
set bump_pitch 40.0               ;# per rail, VSS offset by half in x and y
set bump_size 16.0
set bump_origin 20.0              ;# first VDD bump centre, x and y

# PLACEMENT
set place_density 0.65
set repeater_cell BUFx8_ASAP7_75t_    ;# threshold flavour appended
set repeater_span 40.0                ;# width of each crossing's group in the row channel, um
set repeater_gap 2                    ;# free sites beside each repeater

# CLOCK
set trunk_cell BUFx12f_ASAP7_75t_   ;# threshold flavour appended
set tree_cells {BUFx4f_ASAP7_75t_ BUFx6f_ASAP7_75t_ BUFx8_ASAP7_75t_ BUFx12f_ASAP7_75t_}
set pad_cell BUFx2_ASAP7_75t_
set trunk_span 70.0               ;# longest trunk wire between buffers, um
set max_pads 60
set engine_clock_file {}          ;# the engines' mean register insertion, from their views
set hold_margin 15

# ROUTING
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set route_hold_margin 12
set hold_setup_margin 0           ;# setup slack in ps that a hold buffer must leave
set channel_cut_layers {M2 M3}        ;# no global routes along the channels
set channel_cut_margin 1.2            ;# um past each channel edge

# ANOTHER OUTLINE
# A derivative layout (such as release 1.1's compact outline) builds in a
# folder of its own, with settings files that override the values above,
# each in turn.
if {[info exists ::env(FLOW_BUILD)]} { set build_dir $::env(FLOW_BUILD) }
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings $::env(FLOW_SETTINGS) { source $settings }
}

source flow/common/setup.tcl
