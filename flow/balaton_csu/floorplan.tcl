source flow/balaton_csu/setup.tcl
source flow/common/scan.tcl
open_stage synth
set db_block [ord::get_db_block]

# AREAS
# Top logic by column, each flop counted as its scan twin.
proc column_of {inst} {
  foreach unit $::east_units {
    if {[string match $unit/* [$inst getName]] || [string match $unit.* [$inst getName]]} { return east }
  }
  return west
}
set column_area [dict create west 0.0 east 0.0]
set engine_master ""
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set engine_master $master
    continue
  }
  if {[regexp {^(DFFHQNx[0-9])(_ASAP7_75t_\w+)$} [$master getName] -> stem flavour]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $stem]$flavour]
  }
  set side [column_of $inst]
  dict set column_area $side [expr {[dict get $column_area $side] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set engine_width [um [$engine_master getWidth]]
set engine_height [um [$engine_master getHeight]]

# GRIDS
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# The engines' edge pins lie on their own M4 and M5 tracks of 48 nm, which
# start 12 nm from their origin as the top's do. An R0 copy is on the top's
# tracks when its origin is on the 48 nm grid, and an MX copy when its top
# edge is 24 nm off it. Both also keep the rows around them whole.
set track_pitch 0.048
proc on_track {value} {
  set steps [expr {$value / $::track_pitch}]
  expr {abs($steps - round($steps)) < 1e-3}
}

# OUTLINE
# Two rows of four engines around the row channel, with the ingress column
# on the west and the merger column on the east. Each column's logic is held
# in a fence centred on the row channel at a share of the die height, and the
# column is as wide as that logic needs at the target utilization.
set west $core_margin
set south $core_margin
set engine_south $south
while {![on_track [expr {$engine_south + $engine_height - 0.024}]]} {
  set engine_south [expr {$engine_south + $row_height}]
}
set channel_north [expr {$engine_south + $engine_height + [snap_down $channel $row_height]}]
while {![on_track $channel_north]} {
  set channel_north [expr {$channel_north - $row_height}]
}
set channel_south [expr {$engine_south + $engine_height}]
set row_channel [expr {$channel_north - $channel_south}]
if {$column_channel eq ""} {
  set column_channel [expr {[snap_down [expr {$engine_width + $channel}] $track_pitch] - $engine_width}]
}
set core_height [expr {$channel_north + $engine_height - $south}]
set die_height [expr {$core_height + 2 * $core_margin}]

if {$fence_height eq ""} {
  set fence_height [snap_down [expr {$fence_share * $die_height}] $row_height]
}
set channel_middle [expr {$channel_south + $row_channel / 2}]
set fence_south [expr {$south + round(($channel_middle - $fence_height / 2 - $south) / $row_height) * $row_height}]
set fence_north [expr {$fence_south + $fence_height}]
foreach side {west east} {
  if {$column_widths ne ""} {
    dict set column_width $side [dict get $column_widths $side]
  } else {
    set width [expr {[dict get $column_area $side] / ($utilization * $fence_height)}]
    dict set column_width $side [snap_up $width $site_width]
  }
}

set array_west [snap_up [expr {$west + [dict get $column_width west] + $column_gap}] [expr {9 * $track_pitch}]]   ;# on tracks and sites
set array_width [expr {4 * $engine_width + 3 * $column_channel}]
set array_east [expr {$array_west + $array_width}]
set east_column [snap_up [expr {$array_east + $column_gap}] $site_width]
set core_width [expr {$east_column + [dict get $column_width east] - $west}]
set die_width [expr {$core_width + 2 * $core_margin}]
set north [expr {$south + $core_height}]
puts [format "outline: engines %.3f x %.3f um, channels %.3f and %.3f um, fences %.3f um high from %.3f to %.3f um" \
  $engine_width $engine_height $column_channel $row_channel $fence_height $fence_south $fence_north]
puts [format "outline: columns %.3f and %.3f um wide for %.1f and %.1f um2, die %.3f x %.3f um" \
  [dict get $column_width west] [dict get $column_width east] \
  [dict get $column_area west] [dict get $column_area east] $die_width $die_height]
foreach side {west east} {
  puts [format "outline: %s fence utilization %.2f%%" $side \
    [expr {100 * [dict get $column_area $side] / ([dict get $column_width $side] * $fence_height)}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] $north]
source $platform_dir/openRoad/make_tracks.tcl

# ENGINES
# The north row is R0 and the south row MX, so that every engine's SRAM band
# and clock pin face the row channel.
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$array_west + $column * ($engine_width + $column_channel)}]
  if {$index < 4} {
    place_macro -macro_name u_engine$index -orientation R0 -location [list $x $channel_north] -exact
  } else {
    place_macro -macro_name u_engine$index -orientation MX -location [list $x $engine_south] -exact
  }
}

# ROWS
# Rows stand only where cells may: the two columns over the full core height
# and the row channel. The vertical channels between engines hold no cells.
set orient_at [dict create]
foreach row [$db_block getRows] {
  dict set orient_at [lindex [$row getOrigin] 1] [$row getOrient]
  odb::dbRow_destroy $row
}
proc add_rows {name x1 y1 x2 y2} {
  set sites [expr {int(floor(($x2 - $x1) / $::site_width + 1e-6))}]
  set first [expr {int(round(($y1 - $::south) / $::row_height))}]
  set last [expr {int(round(($y2 - $::south) / $::row_height))}]
  for {set row $first} {$row < $last} {incr row} {
    set y [dbu [expr {$::south + $row * $::row_height}]]
    odb::dbRow_create $::db_block ${name}_$row $::site_object [dbu $x1] $y \
      [dict get $::orient_at $y] HORIZONTAL $sites [$::site_object getWidth]
  }
}
add_rows west_column $west $south [expr {$west + [dict get $column_width west]}] $north
add_rows east_column $east_column $south [expr {$east_column + [dict get $column_width east]}] $north
# The row channel leaves out its first and last row: their rails would lie
# on the engines' edges and touch the engines' obstructions.
add_rows row_channel $array_west [expr {$channel_south + $row_height}] $array_east [expr {$channel_north - $row_height}]

# SCAN
# The swap makes new instances, so it comes ahead of the fences.
swap_scan_flops

# COLUMN FENCES
# The ingress side of the top stays in the west fence and the merger in the
# east fence. The rest of each column and the row channel take taps, fill,
# the clock trunk and the repeaters that repair adds.
foreach side {west east} {
  set region [odb::dbRegion_create $db_block ${side}_column]
  $region setRegionType INCLUSIVE
  set x1 [expr {$side eq "west" ? $west : $east_column}]
  set x2 [expr {$x1 + [dict get $column_width $side]}]
  odb::dbBox_create $region [dbu $x1] [dbu $fence_south] [dbu $x2] [dbu $fence_north]
  dict set groups $side [odb::dbGroup_create $region ${side}_column]
}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  [dict get $groups [column_of $inst]] addInst $inst
}

# TAPS
# No halo: the rows already keep their distance from the engines.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 0 -halo_width_y 0

# PINS
# The candidate stream, reset and scan inputs enter on the west edge and the
# hit stream and scan outputs leave on the east edge, all within the height
# of the fences. The clock enters at the row channel, where the trunk runs.
set pin_span $fence_south-$fence_north
set_io_pin_constraint -region left:$pin_span -pin_names [port_names {rst_n in_* scan_en scan_in*}]
set_io_pin_constraint -region right:$pin_span -pin_names [port_names {out_* scan_out*}]
place_pin -pin_name clk -layer M4 -location [list 0 $channel_middle] -force_to_die_boundary
place_pins -hor_layers M4 -ver_layers M5

save_stage floorplan
