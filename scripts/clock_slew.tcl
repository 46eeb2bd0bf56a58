# The flat session of one mode and corner
set check_name "CLOCK SLEW"
set flat_load_only 1
source scripts/flat_timing.tcl

# LIMITS
# A clock-path limit in the mode's constraints holds at every corner. The
# specification's 60 ps holds at the typical corner in any case, and at the
# corners that SLEW_LIMIT_CORNERS adds (the compact release builds its trees
# for it at SS too).
set limit ""
set channel [open $sdc]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*set_max_transition\s+(.*)$} $line -> words] || "-clock_path" ni $words} continue
  foreach word $words {
    if {[string is double -strict $word]} { set limit $word }
  }
}
close $channel
set typical_limit 60.0
set limit_corners TT
if {[info exists ::env(SLEW_LIMIT_CORNERS)]} { lappend limit_corners {*}$::env(SLEW_LIMIT_CORNERS) }
if {$corner in $limit_corners && ($limit eq "" || $limit > $typical_limit)} { set limit $typical_limit }

# CLOCK TREE PINS
# Every pin that the clock reaches through buffers, inverters, clock gates
# and muxes, up to and including the clock pins of registers and SRAMs. The
# walk stops at the engine boundary, so each engine's tree is walked from its
# own clock pin.
set tree {}
foreach pin [get_fanout -from [concat [get_ports clk] [get_pins u_engine*/clk]] -trace_arcs all] {
  if {![get_property $pin is_hierarchical]} { lappend tree $pin }
}
set reached [dict create]
foreach pin $tree { dict set reached [get_full_name $pin] 1 }
set missing 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $reached [get_full_name $pin]]} { incr missing }
}
if {[llength [all_registers -clock_pins]] == 0} { stop "no register clock pins" }
if {$missing > 0} { stop "$missing register clock pins lie outside the traced tree" }

# CLOCK GATE OUTPUTS
# Every clock gate's output is a tree pin, and each is listed.
set gate_outputs [get_pins -hierarchical */GCLK]
set outside 0
foreach pin $gate_outputs {
  if {![dict exists $reached [get_full_name $pin]]} { incr outside }
}
if {$outside > 0} { stop "$outside clock gate outputs lie outside the traced tree" }

# SLEWS
# The worst pin of the top's own tree and of each engine's.
set worst [dict create]
set over {}
foreach pin $tree {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  set group top
  regexp {^(u_engine[0-7])/} $name -> group
  if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $slew $name]
  }
  if {$limit ne "" && $slew > $limit} { lappend over [list $slew $name] }
}
set over [lsort -real -decreasing -index 0 $over]
puts [format "clock slew in %s at %s over %d tree pins, limit %s" \
  $mode $corner [llength $tree] [expr {$limit eq "" ? "none" : "$limit ps"}]]
set gate_slews [lsort -real -decreasing -index 0 [lmap pin $gate_outputs {
  list [get_property $pin slew_max] [get_full_name $pin]
}]]
if {[llength $gate_slews] > 0} {
  puts [format "slew: gates      worst %7.1f ps at %s, over %d gate outputs" {*}[lindex $gate_slews 0] [llength $gate_slews]]
}
set gate_list [open $::env(FLAT_REPORTS)/slew_gates_${mode}_$corner.txt w]
foreach entry $gate_slews { puts $gate_list [format "%7.1f %s" {*}$entry] }
close $gate_list
foreach group [lsort [dict keys $worst]] {
  puts [format "slew: %-10s worst %7.1f ps at %s" $group {*}[dict get $worst $group]]
}

# SRAM GATE INPUTS
# The clock input of each SRAM's gate, the worst of the eight engines.
set sram_gates [dict create]
foreach pin $tree {
  set name [get_full_name $pin]
  if {![regexp {^u_engine[0-7]/(u_\w+)\.u_clock_gate\.u_icg/CLK$} $name -> sram]} continue
  set slew [get_property $pin slew_max]
  if {![dict exists $sram_gates $sram] || $slew > [lindex [dict get $sram_gates $sram] 0]} {
    dict set sram_gates $sram [list $slew $name]
  }
}
foreach sram [lsort [dict keys $sram_gates]] {
  puts [format "slew: gate input %-8s %7.1f ps at %s" $sram {*}[dict get $sram_gates $sram]]
}
foreach entry [lrange $over 0 19] {
  puts [format "FAIL %.1f ps at %s" {*}$entry]
}
set failed [expr {[llength $over] > 0}]
set label "CLOCK SLEW $mode $corner"
if {[llength $estimated] > 0} {
  puts "parasitics estimated, not extracted: $estimated"
  if {!$allow_estimate} { set failed 1 }
  append label " ESTIMATED"
}
puts "$label [expr {$failed ? {FAIL} : {PASS}}]"
exit $failed
