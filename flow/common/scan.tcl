# SCAN SWAP
# SDFH is the scan twin of DFFHQN, with QN = !(SE ? SI : D), so every chain
# inverts at each stage.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_\w+)$} $master -> stem flavour]} continue
    set twin [[ord::get_db] findMaster [dict get $::scan_twin $stem]$flavour]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets { [$scan findITerm $pin] connect $net }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "swap_scan_flops: $swapped flops take their scan twins"

  # Synthesis ties the test enable of the clock gates that it infers low.
  # They take scan_en too, so that their registers shift.
  set opened 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test [$inst findITerm SE]
    if {[$test getNet] eq $scan_enable} continue
    $test disconnect
    $test connect $scan_enable
    incr opened
  }
  puts "swap_scan_flops: $opened clock gates take scan_en as test enable"
  return $swapped
}

# STITCHING
# Removes the buffers and tie cells that drove a net which no longer has a load.
proc sweep_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0 || $driver eq ""} return
    set input NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

proc is_sync_first_stage {inst} {
  regexp {(^|[./])stage1(\$|\y)} [$inst getName]
}

# Orders the scan flops into chains by location: the die is cut into one
# horizontal band a chain, and each chain runs through its band in columns,
# up and down in turn, from the west edge to the east edge.
proc stitch_scan_chains {chains column_width} {
  set count [llength $chains]
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst [um $x] [um $y]]
  }
  set flops [lsort -real -index 2 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]

  for {set index 0} {$index < $count} {incr index} {
    set chain [lindex $chains $index]
    set band [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set columns [dict create]
    foreach flop $band {
      dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set members [lsort -real -index 2 [dict get $columns $column]]
      if {!$upward} { set members [lreverse $members] }
      lappend order {*}[lmap flop $members { lindex $flop 0 }]
      set upward [expr {!$upward}]
    }

    # No chain may end on the first stage of a synchronizer.
    if {[llength $order] > 1 && [is_sync_first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    sweep_dead_driver $old
    puts "stitch_scan_chains: chain $chain holds [llength $order] flops"
  }
}

# CHAIN ORDER AFTER THE TREE
# A chain hop has no logic, so its hold slack is the launching flop's
# clock-to-output less the skew to the next flop. Once the tree is built,
# every chain is laid again leaf by leaf: the flops of one leaf net follow
# each other by distance, and the next leaf is the nearest one that the clock
# reaches no later than the leaf before, within the given tolerance. Each
# chain keeps its flops, its ports and its length.
proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# The next scan flop or the scan_out port that a chain net reaches through
# buffers and inverter pairs, which timing repair may have put on it.
proc chain_successor {net} {
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {!$inverted && [$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} { return [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {!$inverted && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
      if {[is_repeater $inst]} {
        set flips [string match INV* [[$inst getMaster] getName]]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $flips}]]
          }
        }
      }
    }
  }
  return {}
}

proc order_chains_by_clock {chains tolerance} {
  set block [ord::get_db_block]
  foreach chain $chains {
    set flops {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set next [chain_successor $net]
      if {[llength $next] == 0} { error "order_chains_by_clock: chain $chain breaks after [llength $flops] flops" }
      lassign $next kind object
      if {$kind eq "port"} break
      lappend flops $object
      set net [[$object findITerm QN] getNet]
    }
    set first_net [[[lindex $flops 0] findITerm SI] getNet]

    # Leaves and their arrival
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set arrival [dict create]
    dict for {leaf members} $leaves {
      set sum 0.0
      foreach inst $members {
        set sum [expr {$sum + [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]}]
      }
      dict set arrival $leaf [expr {$sum / [llength $members]}]
    }

    # Walk from the leaf nearest the chain's input
    lassign [[[lindex $flops 0] findITerm SI] getAvgXY] found x y
    set order {}
    set last_arrival Inf
    while {[dict size $leaves] > 0} {
      set best ""
      set best_distance Inf
      set best_late ""
      set best_late_arrival Inf
      dict for {leaf members} $leaves {
        set distance Inf
        foreach inst $members {
          lassign [$inst getLocation] fx fy
          set distance [expr {min($distance, abs($fx - $x) + abs($fy - $y))}]
        }
        if {[dict get $arrival $leaf] <= $last_arrival + $tolerance} {
          if {$distance < $best_distance} { set best $leaf; set best_distance $distance }
        } elseif {[dict get $arrival $leaf] < $best_late_arrival} {
          set best_late $leaf
          set best_late_arrival [dict get $arrival $leaf]
        }
      }
      if {$best eq ""} { set best $best_late }
      set members [dict get $leaves $best]
      dict unset leaves $best
      set last_arrival [dict get $arrival $best]
      while {[llength $members] > 0} {
        set nearest 0
        set nearest_distance Inf
        for {set index 0} {$index < [llength $members]} {incr index} {
          lassign [[lindex $members $index] getLocation] fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$distance < $nearest_distance} { set nearest $index; set nearest_distance $distance }
        }
        set inst [lindex $members $nearest]
        set members [lreplace $members $nearest $nearest]
        lappend order $inst
        lassign [$inst getLocation] x y
      }
    }
    if {[llength $order] > 1 && [is_sync_first_stage [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-2] end [lindex $order end] [lindex $order end-1]]
    }

    # Stitch again
    set old_nets {}
    foreach inst $flops {
      set si [$inst findITerm SI]
      lappend old_nets [$si getNet]
      $si disconnect
    }
    set previous $first_net
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    # The scan output follows the new last flop. Walking back from the port,
    # the repeaters that serve the port alone move with it; the first net
    # that other loads share stays, and must carry the old last flop's output
    # in its own polarity.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tail [[[lindex $flops end] findITerm QN] getNet]
    set moving $scan_out
    set net [$scan_out getNet]
    while {$net ne $tail} {
      set driver ""
      set loads [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
      }
      if {$driver eq "" || ![is_repeater $driver] || $loads != 1} break
      set moving [$driver findITerm A]
      set net [$moving getNet]
    }
    set flips 0
    set back $net
    while {$back ne $tail} {
      set driver ""
      foreach iterm [$back getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "" || ![is_repeater $driver]} {
        error "order_chains_by_clock: chain $chain, no path from its last flop to scan_out\[$chain\]"
      }
      set flips [expr {$flips ^ [string match INV* [[$driver getMaster] getName]]}]
      set back [[$driver findITerm A] getNet]
    }
    if {$flips} { error "order_chains_by_clock: chain $chain reaches scan_out\[$chain\] inverted" }
    $moving disconnect
    $moving connect $previous
    foreach net [lsort -unique $old_nets] { sweep_dead_driver $net }
    puts "order_chains_by_clock: chain $chain, [llength $order] flops on [dict size $arrival] leaves"
  }
}
