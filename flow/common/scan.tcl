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
