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

# SRAM CLOCK BUFFERS
# The clock stage puts a strong buffer beside each SRAM's clock pin, where
# the rows end at the SRAM and are fed from one side only. Where no strap
# pair of the grid lies within a micron of that buffer, a pair of its own
# runs over it.
if {$sram_clock_straps} {
  set core_west [um [[[ord::get_db_block] getCoreArea] xMin]]
  set pair [expr {2 * $strap_width + $strap_spacing}]
  set added {}
  foreach path {u_tmpl_a u_tmpl_b u_norm u_map} {
    set sram [find_macro $path]
    lassign [[$sram findITerm clk] getAvgXY] found pin_x
    set pin_x [um $pin_x]
    # Core-relative centre of the first strap of the pair over the buffer
    if {[$sram getOrient] eq "MY"} {
      set first [expr {$pin_x + $sram_buffer_gap + 0.2 + $strap_width / 2 - $core_west}]
    } else {
      set first [expr {$pin_x - $sram_buffer_gap - 0.2 - $pair + $strap_width / 2 - $core_west}]
    }
    set first [expr {round($first / 0.048) * 0.048}]
    set from_grid [expr {fmod($first - $strap_offset, $strap_pitch)}]
    set from_grid [expr {min($from_grid, $strap_pitch - $from_grid)}]
    if {[lsearch -real $added $first] >= 0} {
      puts "pdn: $path clock buffer shares a pair added before"
      continue
    }
    if {$from_grid < 1.0} {
      puts [format "pdn: %s clock buffer served by the grid (%.3f um away)" $path $from_grid]
      continue
    }
    lappend added $first
    add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
      -offset $first -number_of_straps 1
    puts [format "pdn: %s clock buffer gets a pair at %.3f um from the core edge" $path $first]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The M5 straps run on over the SRAMs and join their M4 supply stripes.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
