# HOLD_LEVEL (csu_engine or balaton_csu), HOLD_SDC and HOLD_SPEF name the
# level, its constraints and the parasitics of its final database.
foreach name {HOLD_LEVEL HOLD_SDC HOLD_SPEF} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(HOLD_LEVEL)
set view_corner FF
source flow/$level/setup.tcl
read_db $build_dir/final.odb
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HOLD_SPEF)

# REGISTER ENDPOINTS UNDER 30 PS
set paths [find_timing_paths -path_delay min -group_path_count 40000 -endpoint_path_count 1 -slack_max 30]
set counts [dict create]
set listed 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  if {![string match */* $start]} continue
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[regexp {/SI$} $pin]} {
    set kind scan_SI
  } elseif {[regexp {u_macro/} $pin]} {
    set kind sram
  } elseif {[regexp {^u_engine[0-9]/} $pin]} {
    set kind engine_pin
  } else {
    set kind reg_D
  }
  dict incr counts "$kind [expr {int(floor($slack / 5.0)) * 5}]"
  if {$listed < 20} {
    puts [format "HOLD %3d %8.2f ps %-10s %s  from %s" $listed $slack $kind $pin $start]
  }
  incr listed
}
foreach key [lsort -dictionary [dict keys $counts]] {
  puts "BIN $key [dict get $counts $key]"
}
puts "TOTAL $listed register endpoints under 30 ps"
