source scripts/check_common.tcl

# Orientation, place and pin side of every macro, and the edge of every port.
set tolerance 0.5                 ;# um of snapping allowed at an edge
set die [$block getDieArea]
set core [$block getCoreArea]

proc find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [$::block getInsts] { $inst getName }] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern"
    return ""
  }
  return [$::block findInst [lindex $found 0]]
}

# The edge of the instance's bounding box that its signal pins lie on.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr count
    set pin [$iterm getBBox]
    if {abs([$pin xMin] - [$box xMin]) < 100} { dict incr sides west }
    if {abs([$pin xMax] - [$box xMax]) < 100} { dict incr sides east }
    if {abs([$pin yMin] - [$box yMin]) < 100} { dict incr sides south }
    if {abs([$pin yMax] - [$box yMax]) < 100} { dict incr sides north }
  }
  foreach side {west east south north} {
    if {[dict exists $sides $side] && [dict get $sides $side] * 2 > $count} { return $side }
  }
  return none
}

proc expect_macro {inst orient side} {
  if {$inst eq ""} return
  set name [$inst getName]
  if {[$inst getOrient] ne $orient} { fail "$name is [$inst getOrient], not $orient" }
  if {$side eq ""} return
  set found [pin_side $inst]
  if {$found ne $side} { fail "$name has its pins on the $found edge, not $side" }
}

proc near {a b} { expr {abs([um $a] - [um $b]) <= $::tolerance} }

# The edge that a port's pin lies on.
proc port_side {bterm} {
  set box [$bterm getBBox]
  if {[near [$box xMin] [$::die xMin]]} { return west }
  if {[near [$box xMax] [$::die xMax]]} { return east }
  if {[near [$box yMin] [$::die yMin]]} { return south }
  if {[near [$box yMax] [$::die yMax]]} { return north }
  return inside
}

proc expect_ports {pattern side {above ""}} {
  set found 0
  foreach bterm [$::block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr found
    set where [port_side $bterm]
    if {$where ne $side} { fail "port [$bterm getName] is on the $where edge, not $side" }
    if {$above ne "" && [[$bterm getBBox] yMin] < $above} {
      fail "port [$bterm getName] lies below [um $above] um"
    }
  }
  if {$found == 0} { fail "no port matches $pattern" }
}

if {$design eq "csu_engine"} {
  set tmpl_a [find_inst u_tmpl_a*u_macro]
  set tmpl_b [find_inst u_tmpl_b*u_macro]
  set norm [find_inst u_norm*u_macro]
  set map [find_inst u_map*u_macro]
  expect_macro $tmpl_a MY east
  expect_macro $tmpl_b R0 west
  expect_macro $norm R0 west
  expect_macro $map R0 west

  # Places: the template copies in the south corners, the norm table on copy
  # B, the map buffer on the north edge in the west half.
  if {$tmpl_a ne "" && !([near [[$tmpl_a getBBox] xMin] [$core xMin]] && [near [[$tmpl_a getBBox] yMin] [$core yMin]])} {
    fail "u_tmpl_a is not in the south-west corner"
  }
  if {$tmpl_b ne "" && !([near [[$tmpl_b getBBox] xMax] [$core xMax]] && [near [[$tmpl_b getBBox] yMin] [$core yMin]])} {
    fail "u_tmpl_b is not in the south-east corner"
  }
  # The norm table stands at most 2 um above copy B.
  if {$norm ne "" && $tmpl_b ne ""} {
    set gap [um [expr {[[$norm getBBox] yMin] - [[$tmpl_b getBBox] yMax]}]]
    if {$gap < 0 || $gap > 2.0 || ![near [[$norm getBBox] xMin] [[$tmpl_b getBBox] xMin]]} {
      fail "u_norm does not sit on u_tmpl_b"
    }
  }
  if {$map ne "" && !([near [[$map getBBox] yMax] [$core yMax]] && [[$map getBBox] xMax] <= ([$core xMin] + [$core xMax]) / 2 + 1000)} {
    fail "u_map is not on the north edge in the west half"
  }

  # Ports
  if {$tmpl_a ne "" && $norm ne ""} {
    foreach pattern {dist_* cfg_* rst_n scan_en scan_in*} { expect_ports $pattern west [[$tmpl_a getBBox] yMax] }
    foreach pattern {res_* scan_out*} { expect_ports $pattern east [[$norm getBBox] yMax] }
  }
  expect_ports clk south
  set clk [[$block findBTerm clk] getBBox]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  if {abs([um [$clk xCenter]] - [um $middle]) > 0.05 * [um [$die dx]]} {
    fail "clk is not in the middle of the south edge"
  }
} else {
  # The north row is R0 and the south row MX, so that every engine's clock
  # pin faces the row channel; each row runs from engine 0 or 4 westward.
  set north {}
  set south {}
  for {set index 0} {$index < 8} {incr index} {
    set engine [find_inst u_engine$index]
    if {$engine eq ""} continue
    if {$index < 4} {
      expect_macro $engine R0 ""
      lappend north $engine
    } else {
      expect_macro $engine MX ""
      lappend south $engine
    }
    set clk [$engine findITerm clk]
    set box [$engine getBBox]
    set pin [$clk getBBox]
    set facing [expr {$index < 4 ? abs([$pin yMin] - [$box yMin]) : abs([$pin yMax] - [$box yMax])}]
    if {$facing > 1000} { fail "the clock pin of u_engine$index does not face the row channel" }
  }
  foreach row [list $north $south] {
    for {set index 1} {$index < [llength $row]} {incr index} {
      if {[[[lindex $row $index] getBBox] xMin] <= [[[lindex $row $index-1] getBBox] xMin]} {
        fail "[[lindex $row $index] getName] is not east of [[lindex $row $index-1] getName]"
      }
    }
  }
  if {[llength $north] == 4 && [llength $south] == 4 && [[[lindex $south 0] getBBox] yMax] >= [[[lindex $north 0] getBBox] yMin]} {
    fail "the south row is not below the north row"
  }
  foreach pattern {clk rst_n in_* scan_en scan_in*} { expect_ports $pattern west }
  foreach pattern {out_* scan_out*} { expect_ports $pattern east }
}

finish macros
