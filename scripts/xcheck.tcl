source flow/common/platform.tcl

set output [lindex $argv 0]
if {$output eq ""} {
  puts stderr "usage: tclsh scripts/xcheck.tcl OUTPUT.v"
  exit 1
}
set model_dir [file join $platform_dir verilog stdcell]
set sources [lsort [glob -nocomplain -directory $model_dir asap7sc7p5t_*_RVT_*.v]]
lappend sources [file join $model_dir empty.v]
if {[llength $sources] < 6} {
  puts stderr "FAIL the kit's cell models are missing in $model_dir"
  exit 1
}

# BLOCKS
# Every model file repeats the same primitives, so only the first definition
# of each is kept.
set modules {}
set primitives [dict create]
foreach source $sources {
  set channel [open $source]
  set lines [split [read $channel] \n]
  close $channel
  set block {}
  set kind ""
  foreach line $lines {
    if {$kind eq "" && [regexp {^\s*`(timescale|celldefine|endcelldefine)} $line]} {
      lappend block $line
      continue
    }
    if {$kind eq "" && [regexp {^\s*(module|primitive)\s+(\w+)} $line -> kind name]} {
      set block [lsearch -all -inline -regexp $block {timescale}]
    }
    if {$kind eq ""} continue
    lappend block $line
    if {[regexp "^\\s*end$kind\\y" $line]} {
      if {$kind eq "primitive"} {
        if {![dict exists $primitives $name]} { dict set primitives $name [join $block \n] }
      } else {
        lappend modules [join $block \n]
      }
      set block {}
      set kind ""
    }
  }
}

# FLAVOURS
# The kit ships RVT models only, so each module is copied once for every
# flavour that the flow uses.
set out [open $output w]
dict for {name text} $primitives { puts $out $text\n }
set count 0
foreach vt $vt_list {
  set tag [dict get $vt_tag $vt]
  foreach text $modules {
    puts $out "`celldefine"
    puts $out [regsub -all {_ASAP7_75t_R\y} $text _ASAP7_75t_$tag]
    puts $out "`endcelldefine\n"
    incr count
  }
}
close $out
puts "cells: $count modules in [llength $vt_list] flavours, [dict size $primitives] primitives, $output"
