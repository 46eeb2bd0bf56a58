source flow/csu_engine/setup.tcl
open_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins on M1 and M2 and vertical M5 straps, which are also the
# engine's supply pins for the top grid's via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ROW ENDS BESIDE THE SRAMS
# A row cut by an SRAM ends at the SRAM's halo and is fed from one side
# only, and the strong SRAM clock buffers stand at these ends. Where no
# strap of either rail reaches the rows within a micron of such an end, a
# pair of its own runs over it, the full core height.
if {$row_end_straps} {
  set core [[ord::get_db_block] getCoreArea]
  set core_west [um [$core xMin]]
  set core_east [um [$core xMax]]
  set pair [expr {2 * $strap_width + $strap_spacing}]
  set row_halo 1.0
  set boxes {}
  foreach path {u_tmpl_a u_tmpl_b u_norm u_map} {
    set box [[find_macro $path] getBBox]
    lappend boxes [list $path [um [$box xMin]] [um [$box xMax]]]
  }

  # Core-relative centres of the grid's straps that no SRAM or halo covers
  proc reaching_straps {rail_shift} {
    set found {}
    for {set x [expr {$::strap_offset + $rail_shift}]} {$x < $::core_east - $::core_west} {set x [expr {$x + $::strap_pitch}]} {
      set covered 0
      foreach entry $::boxes {
        lassign $entry path x1 x2
        set x1 [expr {$x1 - $::row_halo - $::core_west}]
        set x2 [expr {$x2 + $::row_halo - $::core_west}]
        if {$x > $x1 && $x < $x2} { set covered 1 }
      }
      if {!$covered} { lappend found $x }
    }
    return $found
  }
  set rails [list [reaching_straps 0.0] [reaching_straps [expr {$strap_width + $strap_spacing}]]]

  set added {}
  foreach entry $boxes {
    lassign $entry path x1 x2
    foreach side {west east} {
      if {$side eq "west" && $x1 - $core_west < 0.1 || $side eq "east" && $core_east - $x2 < 0.1} continue
      set row_end [expr {($side eq "east" ? $x2 + $row_halo : $x1 - $row_halo) - $core_west}]
      set distance 0.0
      foreach straps $rails {
        set nearest Inf
        foreach x $straps {
          if {$side eq "east" && $x >= $row_end || $side eq "west" && $x <= $row_end} {
            set nearest [expr {min($nearest, abs($x - $row_end))}]
          }
        }
        set distance [expr {max($distance, $nearest)}]
      }
      if {$distance <= 1.0} {
        puts [format "pdn: row ends %s of %s fed by the grid (%.3f um away)" $side $path $distance]
        continue
      }
      if {$side eq "east"} {
        set first [expr {$row_end + 0.2 + $strap_width / 2}]
      } else {
        set first [expr {$row_end - 0.2 - $pair + $strap_width / 2}]
      }
      set first [expr {round($first / 0.048) * 0.048}]
      if {[lsearch -real $added $first] >= 0} {
        puts "pdn: row ends $side of $path share a pair added before"
        continue
      }
      lappend added $first
      add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
        -offset $first -number_of_straps 1
      puts [format "pdn: row ends %s of %s get a pair at %.3f um from the core edge (the grid's is %.3f um away)" \
        $side $path $first $distance]
    }
  }
}

# SRAM GRID
# The M5 straps run on over the SRAMs and join their M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
