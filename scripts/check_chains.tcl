source scripts/check_common.tcl

# Every flop is a scan flop on exactly one chain. Chain i runs from port
# scan_in[i] to port scan_out[i] through SI and QN, buffers and inverter
# pairs alone, holds no other register, and does not end on the first stage
# of a synchronizer.
if {$design eq "csu_engine"} {
  set chains {0 1}
} else {
  set chains {16 17}
}

set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} { dict set scan_flops [$inst getName] 0 }
  if {[regexp {^(DFF|SDFL|DFFL)} $master]} { fail "[$inst getName] is a $master, not a scan flop" }
}

# The SI pins and ports that a net reaches, through the buffers and inverter
# pairs that repair may have put in. An odd number of inverters does not count.
proc reach {net} {
  set pins {}
  set ports {}
  set todo [list $net 0]
  while {[llength $todo]} {
    set todo [lassign $todo net inverted]
    if {!$inverted} { lappend ports {*}[lmap bterm [$net getBTerms] { $bterm getName }] }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {!$inverted} { lappend pins $inst }
        continue
      }
      if {[regexp {^(BUF|HB)} $cell]} {
        set flip 0
      } elseif {[regexp {^INV} $cell]} {
        set flip 1
      } else {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend todo [$out getNet] [expr {$inverted ^ $flip}]
        }
      }
    }
  }
  list $pins $ports
}

foreach chain $chains {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "scan_in\[$chain\] drives nothing"; continue }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    lassign [reach $net] pins ports
    if {[llength $pins] > 1} { fail "net [$net getName] feeds [llength $pins] SI pins" }
    if {[llength $pins] == 0} break
    set next [lindex $pins 0]
    set name [$next getName]
    if {![dict exists $scan_flops $name]} { fail "$name on chain $chain is no scan flop"; break }
    if {[dict get $scan_flops $name]} { fail "$name is on two chains or a loop"; break }
    dict set scan_flops $name 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
    if {$net eq "NULL"} { fail "$name ends chain $chain with an open QN"; break }
  }
  if {"scan_out\[$chain\]" ni $ports} { fail "chain $chain does not reach scan_out\[$chain\]" }
  if {$last ne "" && [regexp {(^|[./])stage1(\$|\y)} [$last getName]]} {
    fail "chain $chain ends on [$last getName], the first stage of a synchronizer"
  }
  puts "$design: chain $chain holds $length flops"
}

set loose [llength [lmap {name on} $scan_flops { if {$on} continue; set name }]]
if {$loose > 0} { fail "$loose scan flops are on no chain" }

finish chains
