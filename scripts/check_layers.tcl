source scripts/check_common.tcl

# Engine signals and supplies stay on M1 to M5. Top signals stay on M1 to
# M7, and its supplies may also use M8 and M9. Pins, supply wires and the
# router's layer setting of the flow are held to it. Routed signal wires are
# held to the same layers by the sign-off routing check.
if {$design eq "csu_engine"} {
  set top_signal M5
  set top_supply M5
  set setup flow/csu_engine/setup.tcl
} else {
  set top_signal M7
  set top_supply M9
  set setup flow/balaton_csu/setup.tcl
}
set tech [ord::get_db_tech]
set signal_level [[$tech findLayer $top_signal] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply] getRoutingLevel]

# Flow setting
set text [read [open $setup]]
if {![regexp {set signal_layers M\d+-(M\d+)} $text -> highest]} {
  fail "$setup sets no signal_layers"
} elseif {[[$tech findLayer $highest] getRoutingLevel] > $signal_level} {
  fail "$setup routes signals up to $highest"
}

# Pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
      if {[$layer getRoutingLevel] > $limit} {
        fail "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}

# Supply wires
foreach net [$block getNets] {
  set limit [expr {[$net getSigType] in {POWER GROUND} ? $supply_level : $signal_level}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        fail "special wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

finish layers
