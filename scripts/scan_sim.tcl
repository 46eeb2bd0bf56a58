source flow/common/platform.tcl

# INPUTS
# With SCAN_DB the session writes that database's netlist to SCAN_NETLIST
# and its chains to SCAN_CHAINS. With SCAN_TABLES it writes the testbench
# tables from the chain lists SCAN_TOP_CHAINS and SCAN_ENGINE_CHAINS, which
# needs no database.
proc need {names} {
  foreach name $names {
    if {![info exists ::env($name)]} {
      puts "FAIL $name is not set"
      exit 1
    }
  }
}

if {[info exists ::env(SCAN_DB)]} {
  need {SCAN_NETLIST SCAN_CHAINS}
  if {![file exists $::env(SCAN_DB)]} {
    puts "FAIL no database $::env(SCAN_DB)"
    exit 1
  }
  read_db $::env(SCAN_DB)
  set block [ord::get_db_block]
  set design [$block getName]

  # NETLIST
  write_verilog -remove_cells [concat $tap_master $fill_masters] $::env(SCAN_NETLIST)

  # CHAIN TRACE
  # The next element of a chain is the one SI pin, engine scan_in pin or
  # scan_out port that a net reaches through buffers and inverters. Other
  # loads of the net are functional and are left behind.
  proc next_elements {net} {
    set found {}
    set todo [list $net 0]
    while {[llength $todo]} {
      set todo [lassign $todo net parity]
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $parity] }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          if {[regexp {^scan_in\[(\d+)\]$} $pin -> bit]} { lappend found [list engine [$inst getName] $bit $parity] }
          continue
        }
        if {$pin eq "SI" && [string match SDFH* [$master getName]]} {
          lappend found [list flop [$inst getName] $parity]
          continue
        }
        if {[regexp {^(BUF|HB)} [$master getName]]} {
          set flip 0
        } elseif {[regexp {^INV} [$master getName]]} {
          set flip 1
        } else {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet] [expr {$parity ^ $flip}]
          }
        }
      }
    }
    return $found
  }

  # Each chain is written in order from scan_in: one line per flop or engine
  # segment with the inversions on the wires in front of it, and an end line
  # with those behind the last element.
  set failures 0
  set chains {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} { lappend chains $chain }
  }
  set chains [lsort -integer $chains]
  set limit [llength [$block getInsts]]
  set listing [open $::env(SCAN_CHAINS) w]
  foreach chain $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set segments 0
    while 1 {
      if {$net eq "NULL"} {
        puts "FAIL chain $chain is open"
        incr failures
        break
      }
      set found [next_elements $net]
      if {[llength $found] != 1} {
        puts "FAIL chain $chain: net [$net getName] leads to [llength $found] chain elements: $found"
        incr failures
        break
      }
      set element [lindex $found 0]
      switch [lindex $element 0] {
        flop {
          lassign $element kind name parity
          puts $listing "flop $chain $name $parity"
          set net [[[$block findInst $name] findITerm QN] getNet]
          incr flops
        }
        engine {
          lassign $element kind name bit parity
          puts $listing "engine $chain $name $bit $parity"
          set net [[[$block findInst $name] findITerm "scan_out\[$bit\]"] getNet]
          incr segments
        }
        port {
          lassign $element kind name parity
          if {$name ne "scan_out\[$chain\]"} {
            puts "FAIL chain $chain ends at $name"
            incr failures
          }
          puts $listing "end $chain $parity"
          break
        }
      }
      if {$flops + $segments > $limit} {
        puts "FAIL chain $chain runs in a loop"
        incr failures
        break
      }
    }
    puts "$design: chain $chain holds $flops flops and $segments engine segments"
  }
  close $listing
  if {$failures > 0 || [llength $chains] == 0} {
    puts "FAIL the chains of $design cannot be listed"
    exit 1
  }
  exit 0
}

# TESTBENCH TABLES
# Each engine segment of a top chain is opened into the engine's own chain.
# For every flop the tables give its pins, the inversion from scan_in to its
# state and the inversion from its state to scan_out.
need {SCAN_TABLES SCAN_TOP_CHAINS SCAN_ENGINE_CHAINS}

proc read_chains {path} {
  set chains [dict create]
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    dict lappend chains [lindex $line 1] $line
  }
  close $channel
  return $chains
}

proc verilog_name {name} {
  set name [string map {\\[ [ \\] ]} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} { return $name }
  return "\\$name "
}

foreach name {SCAN_TOP_CHAINS SCAN_ENGINE_CHAINS} {
  if {![file exists $::env($name)]} {
    puts "FAIL no chain list $::env($name)"
    exit 1
  }
}
set engine_chains [read_chains $::env(SCAN_ENGINE_CHAINS)]
set top_chains [read_chains $::env(SCAN_TOP_CHAINS)]
set chains [lsort -integer [dict keys $top_chains]]

# Flat list of a chain: each flop's path and the wire inversions in front of
# it, and those behind the last flop.
proc flatten {chain} {
  set flops {}
  set pending 0
  foreach line [dict get $::top_chains $chain] {
    switch [lindex $line 0] {
      flop {
        lappend flops [list [verilog_name [lindex $line 2]] [expr {$pending ^ [lindex $line 3]}]]
        set pending 0
      }
      engine {
        lassign $line kind number instance bit parity
        set pending [expr {$pending ^ $parity}]
        foreach inner [dict get $::engine_chains $bit] {
          if {[lindex $inner 0] eq "flop"} {
            lappend flops [list "[verilog_name $instance].[verilog_name [lindex $inner 2]]" [expr {$pending ^ [lindex $inner 3]}]]
            set pending 0
          } else {
            set pending [lindex $inner 2]
          }
        }
      }
      end {
        set pending [expr {$pending ^ [lindex $line 2]}]
      }
    }
  }
  return [list $flops $pending]
}

set longest 0
foreach chain $chains {
  dict set flat $chain [flatten $chain]
  set length [llength [lindex [dict get $flat $chain] 0]]
  dict set lengths $chain $length
  if {$length > $longest} { set longest $length }
}

# A package holds the sizes and inversions, and a module the pins, which it
# reaches from the testbench top.
set tables [open $::env(SCAN_TABLES) w]
puts $tables "package scan_chain_pkg;"
puts $tables "  localparam int CHAINS = [llength $chains];"
puts $tables "  localparam int LONGEST = $longest;"
puts $tables "  localparam int CHAIN_LENGTH \[CHAINS\] = '{[join [lmap chain $chains { dict get $lengths $chain }] {, }]};"
set inward_rows {}
set outward_rows {}
foreach chain $chains {
  lassign [dict get $flat $chain] flops tail
  set length [llength $flops]

  # Every SDFH flop inverts once, from SI to QN.
  set inward {}
  set running 0
  set first 1
  foreach flop $flops {
    if {!$first} { set running [expr {$running ^ 1}] }
    set running [expr {$running ^ [lindex $flop 1]}]
    lappend inward $running
    set first 0
  }
  set outward {}
  set running [expr {1 ^ $tail}]
  for {set index [expr {$length - 1}]} {$index >= 0} {incr index -1} {
    set outward [linsert $outward 0 $running]
    set running [expr {$running ^ 1 ^ [lindex $flops $index 1]}]
  }
  lappend inward_rows "    $longest'b[join [lreverse $inward] {}]"
  lappend outward_rows "    $longest'b[join [lreverse $outward] {}]"
}
puts $tables "  localparam logic \[LONGEST-1:0\] IN_PARITY \[CHAINS\] = '\{\n[join $inward_rows ,\n]\n  \};"
puts $tables "  localparam logic \[LONGEST-1:0\] OUT_PARITY \[CHAINS\] = '\{\n[join $outward_rows ,\n]\n  \};"
puts $tables "endpackage\n"

puts $tables "module scan_chain_pins;"
puts $tables "  import scan_chain_pkg::*;"
puts $tables "  wire \[LONGEST-1:0\] state \[CHAINS\];"
puts $tables "  wire \[LONGEST-1:0\] data \[CHAINS\];"
puts $tables "  wire \[LONGEST-1:0\] clock \[CHAINS\];"
foreach chain $chains {
  set index 0
  foreach flop [lindex [dict get $flat $chain] 0] {
    set path "scan_tb.dut.[lindex $flop 0]"
    puts $tables "  assign state\[$chain\]\[$index\] = ~$path.QN;"
    puts $tables "  assign data\[$chain\]\[$index\] = $path.D;"
    puts $tables "  assign clock\[$chain\]\[$index\] = $path.CLK;"
    incr index
  }
}
puts $tables "endmodule"
close $tables
puts "testbench tables for [llength $chains] chains, the longest $longest flops"
