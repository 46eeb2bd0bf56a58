source flow/balaton_csu/setup.tcl
source flow/common/scan.tcl
open_stage synth
set db_block [ord::get_db_block]

# AREAS
# Top logic by column, each flop counted as its scan twin.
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
  set side west
  foreach unit $east_units {
    if {[string match $unit/* [$inst getName]] || [string match $unit.* [$inst getName]]} { set side east }
  }
  dict set column_area $side [expr {[dict get $column_area $side] + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set engine_width [um [$engine_master getWidth]]
set engine_height [um [$engine_master getHeight]]

# OUTLINE
# Two rows of four engines around the row channel, with the ingress column
# on the west and the egress column on the east, each column sized for the
# target utilization over the full core height.
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
set channel_rows [expr {int(floor($channel / $row_height))}]
set row_channel [expr {$channel_rows * $row_height}]
set core_height [expr {2 * $engine_height + $row_channel}]
foreach side {west east} {
  set width [expr {[dict get $column_area $side] / ($utilization * $core_height)}]
  dict set column_width $side [expr {ceil($width / $site_width) * $site_width}]
}
set array_width [expr {4 * $engine_width + 3 * $channel}]
set core_width [expr {[dict get $column_width west] + [dict get $column_width east] + $array_width + 2 * $column_gap}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: engines %.3f x %.3f um, columns %.3f and %.3f um wide, core %.3f x %.3f um" \
  $engine_width $engine_height [dict get $column_width west] [dict get $column_width east] $core_width $core_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set west $core_margin
set south $core_margin
set north [expr {$core_margin + $core_height}]
set array_west [expr {$west + [dict get $column_width west] + $column_gap}]
set array_east [expr {$array_west + $array_width}]
set east_column [expr {$west + $core_width - [dict get $column_width east]}]
set channel_south [expr {$south + $engine_height}]
set channel_north [expr {$channel_south + $row_channel}]

# ENGINES
# The north row is R0 and the south row MX, so that every engine's SRAM band
# and clock pin face the row channel.
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$array_west + $column * ($engine_width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name u_engine$index -orientation R0 -location [list $x $channel_north] -exact
  } else {
    place_macro -macro_name u_engine$index -orientation MX -location [list $x $south] -exact
  }
}

# ROWS
# Rows stand only where cells may: the two columns and the row channel. The
# vertical channels between engines hold no cells.
set orient_at [dict create]
foreach row [$db_block getRows] {
  dict set orient_at [lindex [$row getOrigin] 1] [$row getOrient]
  odb::dbRow_destroy $row
}
proc add_rows {name x1 y1 x2 y2} {
  set sites [expr {int(round(($x2 - $x1) / $::site_width))}]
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
add_rows row_channel $array_west $channel_south $array_east $channel_north

# SCAN
# The swap makes new instances, so it comes ahead of the fences.
swap_scan_flops

# COLUMN FENCES
# The ingress side of the top stays in the west column and the merger in the
# east column. Other cells, such as repeaters and trunk buffers, may use the
# row channel too.
foreach side {west east} {
  set region [odb::dbRegion_create $db_block ${side}_column]
  $region setRegionType INCLUSIVE
  set x1 [expr {$side eq "west" ? $west : $east_column}]
  set x2 [expr {$x1 + [dict get $column_width $side]}]
  odb::dbBox_create $region [dbu $x1] [dbu $south] [dbu $x2] [dbu $north]
  dict set groups $side [odb::dbGroup_create $region ${side}_column]
}
foreach inst [$db_block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set side west
  foreach unit $east_units {
    if {[string match $unit/* [$inst getName]] || [string match $unit.* [$inst getName]]} { set side east }
  }
  [dict get $groups $side] addInst $inst
}

# TAPS
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master

# PINS
# The candidate stream, clock, reset and scan inputs enter on the west edge,
# the hit stream and scan outputs leave on the east edge.
set_io_pin_constraint -region left:* -pin_names [port_names {clk rst_n in_* scan_en scan_in*}]
set_io_pin_constraint -region right:* -pin_names [port_names {out_* scan_out*}]
place_pins -hor_layers M4 -ver_layers M5

save_stage floorplan
