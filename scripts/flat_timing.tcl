source flow/common/platform.tcl
if {![info exists check_name]} { set check_name "FLAT TIMING" }

proc stop {message} {
  puts "FAIL $message"
  puts "$::check_name FAIL"
  exit 1
}

# PARASITICS OF ONE LEVEL
# With FLAT_EXPORT set, the session only writes the parasitics of that
# level's database to FLAT_SPEF. A routed database is extracted. A placed one
# is estimated, and FLAT_SPEF.kind says so, which the flat run reports.
if {[info exists ::env(FLAT_EXPORT)]} {
  if {![file exists $::env(FLAT_EXPORT)]} { stop "no database $::env(FLAT_EXPORT)" }
  read_db $::env(FLAT_EXPORT)
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set kind [open $::env(FLAT_SPEF).kind w]
  if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
    puts $kind extracted
  } else {
    foreach lib [concat [corner_libs $slow_corner] $macro_libs] { read_liberty $lib }
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
    puts $kind estimated
  }
  close $kind
  puts "parasitics of [[ord::get_db_block] getName]: [expr {$routed ? {extracted} : {estimated from the placement}}]"
  exit 0
}

# INPUTS
# One mode and one corner a session, because a pin's arrival and slew
# properties take the worst of the corners loaded.
foreach name {FLAT_MODE FLAT_CORNER FLAT_ENGINE_NETLIST FLAT_TOP_NETLIST FLAT_ENGINE_SPEF FLAT_TOP_SPEF} {
  if {![info exists ::env($name)]} { stop "$name is not set" }
}
foreach name {FLAT_ENGINE_NETLIST FLAT_TOP_NETLIST FLAT_ENGINE_SPEF FLAT_TOP_SPEF} {
  if {![file exists $::env($name)]} { stop "$name: no file $::env($name)" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
if {$corner ni $corners} { stop "no corner $corner" }
set sdc constraints/balaton_csu_$mode.sdc
if {![file exists $sdc]} { stop "no constraints for mode $mode" }

set estimated {}
foreach name {FLAT_ENGINE_SPEF FLAT_TOP_SPEF} {
  set kind_file $::env($name).kind
  if {![file exists $kind_file]} { stop "$::env($name) does not say how it was made" }
  set channel [open $kind_file]
  if {[string trim [read $channel]] ne "extracted"} { lappend estimated $::env($name) }
  close $channel
}
set allow_estimate [expr {[info exists ::env(FLAT_ALLOW_ESTIMATE)] && $::env(FLAT_ALLOW_ESTIMATE) eq "1"}]

# LIBRARIES
foreach lib [concat [corner_libs $corner] $macro_libs] { read_liberty $lib }

# DESIGN
# Both levels link from Liberty alone, so each engine is its own netlist
# and not its timing view.
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design balaton_csu

# CONSTRAINTS
# The clock trees of both levels are built, so the port budgets count from
# the mean arrival at the registers of the whole unit.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The SRAMs have typical views only. Their 10% derate stands in the
# engine's constraints, which the flat run does not read, so it is set here.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# PARASITICS
read_spef $::env(FLAT_TOP_SPEF)
set engines [lsort [lmap cell [get_cells u_engine*] { get_full_name $cell }]]
if {[llength $engines] != 8} { stop "[llength $engines] engine instances, the unit has 8" }
foreach engine $engines {
  read_spef -path $engine $::env(FLAT_ENGINE_SPEF)
}

# Drivers without parasitics count only where their net has a load, so the
# unused outputs of adders and SRAMs are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set sections 0
set listed {}
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) (partially )?unannotated drivers} $line]} {
    incr sections
  } elseif {$sections > 0 && [regexp {^\s+(\S+)\s*$} $line -> pin]} {
    lappend listed $pin
  }
}
if {$sections != 2} { stop "the annotation report could not be read" }
set unannotated {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
      [get_ports -quiet -of_objects $net -filter "direction==output"]]
    if {[llength $loads] == 0} continue
  }
  lappend unannotated $name
}
puts "parasitics: [llength $listed] drivers without them, [llength $unannotated] of them with loads"
foreach name [lrange $unannotated 0 19] { puts "  unannotated $name" }

if {[info exists flat_load_only]} return

# SLACK
# A session that times no path, such as one whose clock is missing, fails.
set failures 0
if {[llength [all_clocks]] == 0} { stop "no clock in $sdc" }
set setup [worst_slack -max]
set hold [worst_slack -min]
if {abs($setup) > 1e6 || abs($hold) > 1e6} { stop "no timed paths in $mode at $corner" }
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
  if {$slack < 0} {
    puts [format "FAIL %s slack %.1f ps in %s at %s" $check $slack $mode $corner]
    incr failures
  }
}
set reports $::env(FLAT_REPORTS)
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/$mode.$corner.hold.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/$mode.$corner.setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/$mode.$corner.hold_ends.rpt

# CLOCK ACROSS BOTH LEVELS
# Insertion delay is the clock arrival at the register clock pins, for the
# top's own registers and for each engine's, and the spread is taken over
# all of them.
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
set groups [dict create top {}]
foreach engine $engines { dict set groups $engine {} }
foreach pin [all_registers -clock_pins] {
  set group top
  regexp {^(u_engine[0-7])/} [get_full_name $pin] -> group
  dict lappend groups $group [get_property $pin arrival_max_rise]
}
puts [format "clock: %-10s %9s %12s %12s %12s" group registers "least (ps)" "mean (ps)" "most (ps)"]
set all {}
dict for {group arrivals} $groups {
  if {[llength $arrivals] == 0} { stop "no register clock pins in $group" }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock: %-10s %9d %12.1f %12.1f %12.1f" $group [llength $arrivals] [lindex $sorted 0] $mean [lindex $sorted end]]
  lappend all {*}$arrivals
}
set all [lsort -real $all]

# VERDICT
# Estimated parasitics serve a trial on placed layouts only, and never pass
# the check unless FLAT_ALLOW_ESTIMATE is 1.
puts [format "%-6s %-3s setup %8.1f ps (TNS %10.1f)  hold %8.1f ps (TNS %10.1f)  clock arrival %.1f to %.1f ps" \
  $mode $corner $setup $setup_tns $hold $hold_tns [lindex $all 0] [lindex $all end]]
if {[llength $unannotated] > 0} {
  puts "FAIL [llength $unannotated] loaded nets without full parasitics"
  incr failures
}
set label "$check_name $mode $corner"
if {[llength $estimated] > 0} {
  puts "parasitics estimated, not extracted: $estimated"
  if {!$allow_estimate} { incr failures }
  append label " ESTIMATED"
}
puts "$label [expr {$failures ? {FAIL} : {PASS}}]"
exit [expr {$failures > 0}]
