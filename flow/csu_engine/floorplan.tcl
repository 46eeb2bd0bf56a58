source flow/csu_engine/setup.tcl
source flow/common/scan.tcl
open_stage synth
set db_block [ord::get_db_block]

# AREAS
# Each plain flop counts as its scan twin, which replaces it below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$db_block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx[0-9])(_ASAP7_75t_\w+)$} [$master getName] -> stem flavour]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $stem]$flavour]
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# OUTLINE
# The core holds the macros and the cells at the target utilization, in whole
# sites and rows, or is fixed in sites and rows by the settings.
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} break
}
set site_width [um [$site_object getWidth]]
set row_height [um [$site_object getHeight]]
if {$core_sites ne "" && $core_rows ne ""} {
  set core_width [expr {$core_sites * $site_width}]
  set core_height [expr {$core_rows * $row_height}]
} else {
  set core_target [expr {$macro_area + $cell_area / $utilization}]
  set core_width [expr {ceil(sqrt($core_target / $aspect) / $site_width) * $site_width}]
  set core_height [expr {ceil($core_target / $core_width / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "outline: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set west $core_margin
set south $core_margin
set east [expr {$core_margin + $core_width}]
set north [expr {$core_margin + $core_height}]

# MACROS
# The template copies sit in the south corners with their pin edges facing
# each other across the correlator, the norm table above copy B faces the
# solver, and the map buffer on the north edge faces ingest and projection.
set tmpl_a [find_macro u_tmpl_a]
set tmpl_b [find_macro u_tmpl_b]
set norm [find_macro u_norm]
set map [find_macro u_map]
set sram_width [um [[$tmpl_a getMaster] getWidth]]
set sram_height [um [[$tmpl_a getMaster] getHeight]]
set norm_height [um [[$norm getMaster] getHeight]]

place_macro -macro_name [$tmpl_a getName] -orientation MY -location [list $west $south]
place_macro -macro_name [$tmpl_b getName] -orientation R0 -location [list [expr {$east - $sram_width}] $south]
# The norm table stands a little above copy B: abutted, its lowest pin breaks
# the M4 spacing to copy B's obstruction.
place_macro -macro_name [$norm getName] -orientation R0 \
  -location [list [expr {$east - $sram_width}] [expr {$south + $sram_height + $macro_gap}]]
# place_macro rounds the location up to its grid, so the map buffer is asked
# one grid step lower to keep its top edge inside the core.
place_macro -macro_name [$map getName] -orientation R0 \
  -location [list [expr {$west + $core_width / 2 - $sram_width}] [expr {$north - $sram_height - 0.048}]]

# Soft blockages along each pin edge keep the placer's logic back, so that
# hold buffers on the SRAM inputs find room next to the pins.
foreach inst [list $tmpl_a $tmpl_b $norm $map] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [$box xMax]
    set x2 [expr {[$box xMax] + [dbu $pin_halo]}]
  } else {
    set x1 [expr {[$box xMin] - [dbu $pin_halo]}]
    set x2 [$box xMin]
  }
  set blockage [odb::dbBlockage_create $db_block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

# ROWS AND TAPS
# Every macro lies on a core edge, and the gap above copy B is cut by the
# halo, so no short row piece is left beside a macro.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.0 -halo_width_y 1.0

# PINS
# Inputs on the west edge above copy A, outputs on the east edge above the
# norm table, and the clock in the middle of the south edge between the
# template copies.
set pin_gap 2.0
set west_low [expr {$south + $sram_height + $pin_gap}]
set east_low [expr {$south + $sram_height + $macro_gap + $norm_height + $pin_gap}]
set high [expr {$north - $pin_gap}]
if {$pin_table eq ""} {
  set_io_pin_constraint -region left:$west_low-$high \
    -pin_names [port_names {dist_* cfg_* rst_n scan_en scan_in*}]
  set_io_pin_constraint -region right:$east_low-$high \
    -pin_names [port_names {res_* scan_out*}]
  place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2}] 0] -force_to_die_boundary
  place_pins -hor_layers M4 -ver_layers M5
} else {
  # A derivative that keeps another release's pins takes each pin's layer
  # and rectangle from the table of that release's abstract.
  set placed 0
  set channel [open $pin_table]
  foreach line [split [read $channel] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name direction layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] \
      -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]] -force_to_die_boundary
    incr placed
  }
  close $channel
  set ports [llength [get_ports *]]
  if {$placed != $ports} { error "pin table $pin_table places $placed pins of $ports ports" }
  puts "pins: $placed placed from $pin_table"
}

# SCAN
swap_scan_flops

save_stage floorplan
