source scripts/check_common.tcl

# Every clock gate's test enable is on scan_en, so that every register and
# SRAM shifts in scan mode. Every SRAM's clock pin is driven, through clock
# buffers alone, by a gate of the SRAM's own wrapper whose enable is not
# tied, and no gate serves two SRAMs.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# The net of a pin, followed back through buffers to the first other driver
proc source_of {net} {
  for {set hops 0} {$hops < 64} {incr hops} {
    if {[llength [$net getBTerms]] > 0} { return [list port [[lindex [$net getBTerms] 0] getName]] }
    set driver [driver_of $net]
    if {$driver eq ""} { return [list none ""] }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [list inst $inst] }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return [list none ""] }
  }
  return [list none ""]
}

# TEST ENABLES
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  set test [[$inst findITerm SE] getNet]
  if {$test eq "NULL"} {
    fail "[$inst getName]: test enable unconnected"
    continue
  }
  lassign [source_of $test] kind test_source
  if {$kind ne "port" || $test_source ne "scan_en"} {
    set from [expr {$kind eq "inst" ? "[$test_source getName] ([[$test_source getMaster] getName])" : "$kind $test_source"}]
    fail "[$inst getName]: test enable driven from $from, not from scan_en"
  }
}
if {$gates == 0} { fail "no clock gate in $design" }
puts "clock gates: $gates, each test enable checked"

# SRAM GATES
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams $inst }
}
if {[llength $srams] == 0} { fail "no SRAM in $design" }

set gates_seen [dict create]
foreach sram $srams {
  set name [$sram getName]
  set wrapper [string range $name 0 [string last . $name]]
  set pin [$sram findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    fail "$name: clock pin unconnected"
    continue
  }
  lassign [source_of [$pin getNet]] kind source
  if {$kind ne "inst"} {
    fail "$name: clock pin driven from [expr {$kind eq {port} ? "port $source" : {no cell}}], not through a clock gate"
    continue
  }
  set gate_name [$source getName]
  set master [[$source getMaster] getName]
  if {![string match ICG* $master]} {
    fail "$name: clock pin driven by $gate_name ($master), not by a clock gate"
    continue
  }
  if {$wrapper eq "" || ![string match $wrapper* $gate_name]} {
    fail "$name: clock gate $gate_name lies outside its wrapper $wrapper"
  }
  if {[dict exists $gates_seen $gate_name]} {
    fail "$name: clock gate $gate_name also clocks [dict get $gates_seen $gate_name]"
  }
  dict set gates_seen $gate_name $name
  set enable [[$source findITerm ENA] getNet]
  if {$enable eq "NULL" || [$enable getSigType] in {POWER GROUND}} {
    fail "$name: the enable of $gate_name is tied"
  } else {
    lassign [source_of $enable] kind enable_source
    if {$kind eq "inst" && [regexp {^TIE} [[$enable_source getMaster] getName]]} {
      fail "$name: the enable of $gate_name is tied"
    }
  }
  puts [format "sram %-18s clock through %s (%s)" $name $gate_name $master]
}

puts "clock gates: $gates gates, [llength $srams] SRAMs checked"
finish clock_gates
