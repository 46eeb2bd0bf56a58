source flow/$::env(GATE_BLOCK)/setup.tcl

set gate_db [expr {[info exists ::env(GATE_DB)] ? $::env(GATE_DB) : "$build_dir/place.odb"}]
set gate_sdc [expr {[info exists ::env(GATE_SDC)] ? $::env(GATE_SDC) : $sdc_file}]
set faults 0

proc fault {message} {
  puts "GATE FAIL $message"
  incr ::faults
}

read_db $gate_db
source $platform_dir/setRC.tcl

# CONSTRAINTS
# The read is logged on its own, so that a name the SDC does not find fails
# here instead of passing as a warning.
set sdc_log $build_dir/gate.read_sdc.log
sta::redirect_file_begin $sdc_log
read_sdc $gate_sdc
sta::redirect_file_end
set log [open $sdc_log]
foreach line [split [read $log] "\n"] {
  if {[regexp {STA-0\d+\].*(not found|does nothing|is empty)} $line]} { fault "constraint: $line" }
}
close $log

set setup_report $build_dir/gate.check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $setup_report
set report [open $setup_report]
set text [string trim [read $report]]
close $report
if {$text ne ""} { fault "check_setup reports gaps, see $setup_report" }

# MACROS
# Every macro lies inside the core, is fixed, and overlaps no other macro.
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
check_placement

# SUPPLIES
# Every supply pin of every instance sits on a supply net, and each net is in
# one piece.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} { fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
    }
  }
}
if {$open_pins > 10} { fault "[expr {$open_pins - 10}] more supply pins are unconnected" }
foreach net {VDD VSS} { check_power_grid -net $net }

if {$faults > 0} {
  puts "GATE [$block getName] FAIL ($faults)"
  exit 1
}
puts "GATE [$block getName] PASS"
