foreach name {BUDGET_BLOCK BUDGET_DEF BUDGET_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set block $::env(BUDGET_BLOCK)
set def_file $::env(BUDGET_DEF)
set out_dir $::env(BUDGET_OUT)
set modes {}
foreach sdc [lsort [glob -nocomplain constraints/${block}_*.sdc]] {
  regexp "^${block}_(.*)\\.sdc$" [file tail $sdc] -> mode
  lappend modes $mode $sdc
}
if {![llength $modes]} {
  puts "FAIL no constraints/${block}_MODE.sdc"
  exit 1
}

# PLACED PINS
# Each pin of the DEF's PINS section: direction, use, layers, placed origin.
proc read_pins {path} {
  set channel [open $path]
  set scale 1000.0
  set die {}
  set pins {}
  set statement {}
  set inside 0
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {!$inside} {
      if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} { set scale [expr {double($units)}] }
      if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set die [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / $scale} }]
      }
      if {[string match "PINS *" $line]} { set inside 1 }
      continue
    }
    if {$line eq "END PINS"} break
    append statement " $line"
    if {[string index $line end] ne ";"} continue
    lappend pins [parse_pin [string map {\\ ""} $statement] $scale]
    set statement {}
  }
  close $channel
  if {![llength $die] || ![llength $pins]} {
    error "$path holds no die area or no pins"
  }
  return [list $die $pins]
}

proc parse_pin {statement scale} {
  set tokens [regexp -all -inline {\S+} $statement]
  set pin [dict create name [lindex $tokens 1] direction INPUT use SIGNAL layers {} shapes {} origins {}]
  set shapes {}
  for {set index 2} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    switch -- $token {
      DIRECTION { dict set pin direction [lindex $tokens [incr index]] }
      USE { dict set pin use [lindex $tokens [incr index]] }
      LAYER {
        set layer [lindex $tokens [incr index]]
        while {[lindex $tokens $index] ne "("} { incr index }
        lassign [lrange $tokens $index [expr {$index + 7}]] - x0 y0 - - x1 y1 -
        incr index 7
        if {$layer ni [dict get $pin layers]} { dict lappend pin layers $layer }
        lappend shapes [list $layer [expr {$x0 / $scale}] [expr {$y0 / $scale}] [expr {$x1 / $scale}] [expr {$y1 / $scale}]]
      }
      PLACED - FIXED - COVER {
        set x [expr {[lindex $tokens $index+2] / $scale}]
        set y [expr {[lindex $tokens $index+3] / $scale}]
        incr index 5
        dict lappend pin origins [list $x $y]
        foreach shape $shapes {
          lassign $shape layer x0 y0 x1 y1
          dict lappend pin shapes [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
        set shapes {}
      }
    }
  }
  return $pin
}

proc pin_edge {die origin} {
  lassign $die x0 y0 x1 y1
  lassign $origin x y
  set gaps [list west [expr {$x - $x0}] east [expr {$x1 - $x}] south [expr {$y - $y0}] north [expr {$y1 - $y}]]
  set edge west
  dict for {side gap} $gaps {
    if {$gap < [dict get $gaps $edge]} { set edge $side }
  }
  return $edge
}

if {[catch {read_pins $def_file} result]} {
  puts "FAIL $result"
  exit 1
}
lassign $result die pins
set ports {}
set supplies {}
foreach pin $pins {
  set name [dict get $pin name]
  if {[dict get $pin use] in {POWER GROUND}} {
    dict set supplies $name $pin
    continue
  }
  set origin [lindex [dict get $pin origins] 0]
  if {![llength $origin]} {
    puts "FAIL pin $name is not placed in $def_file"
    exit 1
  }
  dict set pin edge [pin_edge $die $origin]
  dict set pin x [lindex $origin 0]
  dict set pin y [lindex $origin 1]
  dict set ports $name $pin
}

# CONSTRAINTS
# Each mode's SDC runs in an interpreter of its own, in which the SDC
# commands only note what they set on each port. A command that is not
# known here stops the script, so that no constraint is passed over.
proc sdc_pattern {pattern} {
  set expression ^
  foreach char [split $pattern ""] {
    switch -- $char {
      * { append expression .* }
      ? { append expression . }
      default {
        if {[string is alnum $char] || $char eq "_"} { append expression $char } else { append expression \\$char }
      }
    }
  }
  return "$expression\$"
}

proc find_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set expression [sdc_pattern $pattern]
    set matched 0
    foreach name [dict keys $::ports] {
      regsub {\[\d+\]$} $name {} base
      if {[regexp $expression $name] || [regexp $expression $base]} {
        lappend found $name
        set matched 1
      }
    }
    if {!$matched} { error "get_ports $pattern matches no pin of $::def_file" }
  }
  return $found
}

proc ports_of_direction {direction} {
  set found {}
  dict for {name pin} $::ports {
    if {[dict get $pin direction] eq $direction} { lappend found $name }
  }
  return $found
}

proc note {port key value} {
  dict set ::constraints $::mode $port $key $value
}

proc split_options {arguments flags} {
  set options {}
  set rest {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    if {[string index $argument 0] eq "-" && ![string is double $argument]} {
      if {$argument in $flags} {
        dict set options $argument 1
      } else {
        dict set options $argument [lindex $arguments [incr index]]
      }
    } else {
      lappend rest $argument
    }
  }
  return [list $options $rest]
}

proc port_delay {kind arguments} {
  lassign [split_options $arguments {-max -min -add_delay -clock_fall -rise -fall -network_latency_included -source_latency_included}] options rest
  lassign $rest value targets
  set sides {}
  if {[dict exists $options -max]} { lappend sides max }
  if {[dict exists $options -min]} { lappend sides min }
  if {![llength $sides]} { set sides {max min} }
  foreach port $targets {
    foreach side $sides { note $port ${kind}_$side $value }
    if {[dict exists $options -clock]} { note $port clock [dict get $options -clock] }
    if {[dict exists $options -reference_pin]} { note $port reference [dict get $options -reference_pin] }
  }
}

proc path_exception {kind arguments} {
  lassign [split_options $arguments {-setup -hold -rise -fall -ignore_clock_latency -start -end}] options rest
  foreach end {-from -to -through} {
    if {![dict exists $options $end]} continue
    foreach port [dict get $options $end] {
      if {![dict exists $::ports $port]} continue
      switch $kind {
        max_delay { note $port max_delay [lindex $rest 0] }
        min_delay { note $port min_delay [lindex $rest 0] }
        false_path {
          set check [expr {[dict exists $options -hold] ? "hold" : [dict exists $options -setup] ? "setup" : "all"}]
          note $port false_path $check
        }
        multicycle { note $port multicycle [lindex $rest 0] }
      }
    }
  }
}

proc sdc_command {name args} {
  switch -- $name {
    get_ports { return [find_ports [lindex [split_options $args {-quiet -regexp -nocase}] 1 0]] }
    all_inputs { return [ports_of_direction INPUT] }
    all_outputs { return [ports_of_direction OUTPUT] }
    get_clocks - get_lib_cells - get_cells - get_pins - get_nets { return [lindex [split_options $args {-quiet}] 1 0] }
    all_clocks { return [dict keys [dict get $::clocks $::mode]] }
    create_clock {
      lassign [split_options $args {-add}] options rest
      foreach port [lindex $rest 0] {
        set clock [expr {[dict exists $options -name] ? [dict get $options -name] : $port}]
        note $port period [dict get $options -period]
        dict set ::clocks $::mode $clock [dict get $options -period]
      }
    }
    set_case_analysis { foreach port [lindex $args 1] { note $port case [lindex $args 0] } }
    set_driving_cell {
      lassign [split_options $args {}] options rest
      foreach port [lindex $rest 0] { note $port driver [dict get $options -lib_cell] }
    }
    set_load {
      lassign [split_options $args {-subtract_pin_load -pin_load -wire_load}] options rest
      foreach port [lindex $rest 1] { note $port load [lindex $rest 0] }
    }
    set_input_delay { port_delay input $args }
    set_output_delay { port_delay output $args }
    set_max_delay { path_exception max_delay $args }
    set_min_delay { path_exception min_delay $args }
    set_false_path { path_exception false_path $args }
    set_multicycle_path { path_exception multicycle $args }
    at_mean_arrival { return [list -clock [lindex $args 0] -reference_pin mean_arrival] }
    set_clock_uncertainty - set_timing_derate - set_propagated_clock - set_clock_transition -
    set_clock_latency - set_max_transition - set_max_capacitance - set_max_fanout -
    set_disable_timing - set_clock_groups - set_input_transition {}
    source {
      # Files from outside the project (the sign-off's at_mean_arrival)
      # are stood in for here.
      set path [file normalize [lindex $args end]]
      if {[string first [pwd]/ $path] == 0} { sdc_interp invokehidden source $path }
    }
  }
  return ""
}

set sdc_commands {
  get_ports all_inputs all_outputs get_clocks get_lib_cells get_cells get_pins get_nets all_clocks
  create_clock set_case_analysis set_driving_cell set_load set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path at_mean_arrival
  set_clock_uncertainty set_timing_derate set_propagated_clock set_clock_transition set_clock_latency
  set_max_transition set_max_capacitance set_max_fanout set_disable_timing set_clock_groups
  set_input_transition source
}
set constraints {}
set clocks {}
foreach {mode sdc} $modes {
  dict set clocks $mode {}
  interp create sdc_interp
  interp hide sdc_interp source
  catch {interp hide sdc_interp unknown}
  foreach name $sdc_commands {
    interp alias sdc_interp $name {} sdc_command $name
  }
  if {[catch {sdc_interp invokehidden source $sdc} message]} {
    puts "FAIL $sdc: $message"
    exit 1
  }
  interp delete sdc_interp
}

# TABLES
proc number {value} {
  if {![string is double -strict $value]} { return $value }
  set text [format %.1f $value]
  regsub {\.0$} $text {} text
  return $text
}

proc constraint {mode port key} {
  if {[dict exists $::constraints $mode $port $key]} { return [dict get $::constraints $mode $port $key] }
  return ""
}

# The budget of a port in one mode, as the table shows it.
proc budget_text {mode port} {
  set direction [dict get $::ports $port direction]
  set kind [expr {$direction eq "OUTPUT" ? "output" : "input"}]
  if {[set period [constraint $mode $port period]] ne ""} { return "clock, [number $period] ps period" }
  if {[set case [constraint $mode $port case]] ne ""} { return "held at $case" }
  set max [constraint $mode $port ${kind}_max]
  set min [constraint $mode $port ${kind}_min]
  set parts {}
  if {$max ne ""} { lappend parts "max [number $max]" }
  if {$min ne ""} { lappend parts "min [number $min]" }
  if {[set limit [constraint $mode $port max_delay]] ne ""} { lappend parts "path at most [number $limit]" }
  switch [constraint $mode $port false_path] {
    hold { lappend parts "no hold check" }
    setup { lappend parts "no setup check" }
    all { lappend parts "not timed" }
  }
  if {![llength $parts]} { return "none" }
  return [join $parts ", "]
}

proc joined {values} {
  set unique {}
  foreach value $values {
    if {$value ne "" && $value ni $unique} { lappend unique $value }
  }
  if {![llength $unique]} { return "" }
  return [join $unique " / "]
}

# One row a port or bus, with its bits in falling order.
set groups {}
foreach name [dict keys $ports] {
  set base $name
  set bit -1
  regexp {^(.*)\[(\d+)\]$} $name -> base bit
  dict lappend groups $base [list $bit $name]
}

set mode_names [dict keys $modes]
set rows {}
foreach base [lsort -dictionary [dict keys $groups]] {
  set bits [lsort -integer -decreasing -index 0 [dict get $groups $base]]
  set names [lmap bit $bits { lindex $bit 1 }]
  set first [dict get $ports [lindex $names 0]]
  set label $base
  if {[lindex $bits 0 0] >= 0} { set label "$base\[[lindex $bits 0 0]:[lindex $bits end 0]\]" }
  set row [list port $label direction [string tolower [dict get $first direction]] width [llength $names]]
  dict set row edge [joined [lmap name $names { dict get $ports $name edge }]]
  dict set row layer [joined [lsort [concat {*}[lmap name $names { dict get $ports $name layers }]]]]
  foreach mode $mode_names {
    dict set row $mode [joined [lmap name $names { budget_text $mode $name }]]
  }
  dict set row driver [joined [concat {*}[lmap mode $mode_names { lmap name $names { constraint $mode $name driver } }]]]
  dict set row load [joined [concat {*}[lmap mode $mode_names { lmap name $names { number [constraint $mode $name load] } }]]]
  lappend rows $row
}

# Pins by edge and layer, with their extent along the edge.
set placement {}
dict for {name pin} $ports {
  set key [list [dict get $pin edge] [join [dict get $pin layers] " "]]
  set along [expr {[dict get $pin edge] in {west east} ? [dict get $pin y] : [dict get $pin x]}]
  dict lappend placement $key $along
}

# SUPPLIES
# Stripes of each supply pin: layer, count, width and the step between them.
set supply_rows {}
dict for {name pin} $supplies {
  set stripes {}
  foreach shape [dict get $pin shapes] {
    lassign $shape layer x0 y0 x1 y1
    set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
    dict lappend stripes [list $layer $vertical] [list [expr {$vertical ? $x1 - $x0 : $y1 - $y0}] [expr {$vertical ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]]
  }
  dict for {key list} $stripes {
    lassign $key layer vertical
    set centres [lsort -real [lmap stripe $list { lindex $stripe 1 }]]
    set steps {}
    for {set index 1} {$index < [llength $centres]} {incr index} {
      lappend steps [format %.3f [expr {[lindex $centres $index] - [lindex $centres $index-1]}]]
    }
    set pitch ""
    if {[llength $steps]} { set pitch [lindex [lsort -real $steps] [expr {[llength $steps] / 2}]] }
    lappend supply_rows [list $name $layer [expr {$vertical ? "vertical" : "horizontal"}] [llength $list] \
      [format %.3f [lindex $list 0 0]] $pitch]
  }
}

# OUTPUT
file mkdir $out_dir
set csv [open $out_dir/${block}_ports.csv w]
set header {port direction edge layer x_um y_um}
foreach mode $mode_names { lappend header ${mode}_max_ps ${mode}_min_ps ${mode}_note }
lappend header driver load_ff
puts $csv [join $header ,]
foreach name [lsort -dictionary [dict keys $ports]] {
  set pin [dict get $ports $name]
  set kind [expr {[dict get $pin direction] eq "OUTPUT" ? "output" : "input"}]
  set line [list $name [string tolower [dict get $pin direction]] [dict get $pin edge] [join [dict get $pin layers] " "] \
    [format %.3f [dict get $pin x]] [format %.3f [dict get $pin y]]]
  foreach mode $mode_names {
    set notes {}
    if {[set period [constraint $mode $name period]] ne ""} { lappend notes "clock period [number $period]" }
    if {[set case [constraint $mode $name case]] ne ""} { lappend notes "case $case" }
    if {[set limit [constraint $mode $name max_delay]] ne ""} { lappend notes "max delay [number $limit]" }
    if {[set check [constraint $mode $name false_path]] ne ""} { lappend notes "false path $check" }
    lappend line [number [constraint $mode $name ${kind}_max]] [number [constraint $mode $name ${kind}_min]] [join $notes "; "]
  }
  lappend line [constraint [lindex $mode_names 0] $name driver] [number [constraint [lindex $mode_names 0] $name load]]
  puts $csv [join $line ,]
}
close $csv

proc list_table {channel header rows} {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  foreach row [concat [list $header] $rows] {
    set prefix "   * - "
    foreach cell $row {
      puts $channel [string trimright "$prefix$cell"]
      set prefix "     - "
    }
  }
  puts $channel ""
}

set references [lsort -unique [concat {*}[lmap mode $mode_names {
  concat {*}[lmap port [dict keys [dict get $constraints $mode]] { constraint $mode $port reference }]
}]]]

set rst [open $out_dir/${block}_ports.rst w]
set title "Ports of $block"
puts $rst $title
puts $rst [string repeat = [string length $title]]
puts $rst ""
puts $rst "Generated from [file tail $def_file] and the SDC of each mode ([join [lmap {mode sdc} $modes { file tail $sdc }] {, }])."
puts $rst "The die is [format %.3f [expr {[lindex $die 2] - [lindex $die 0]}]] x [format %.3f [expr {[lindex $die 3] - [lindex $die 1]}]] um."
puts $rst ""
puts $rst "Pins by edge and layer"
puts $rst "----------------------"
puts $rst ""
set placement_rows {}
foreach key [lsort [dict keys $placement]] {
  set along [lsort -real [dict get $placement $key]]
  lappend placement_rows [list {*}$key [llength $along] "[format %.3f [lindex $along 0]] to [format %.3f [lindex $along end]]"]
}
list_table $rst {Edge Layer Pins {Extent along the edge (um)}} $placement_rows
if {[llength $supply_rows]} {
  list_table $rst {Supply Layer Direction Stripes {Width (um)} {Pitch (um)}} $supply_rows
}
puts $rst "Port budgets"
puts $rst "------------"
puts $rst ""
if {$references eq "mean_arrival"} {
  puts $rst "Delays are in ps outside the block, counted from the mean clock arrival at its registers."
} else {
  puts $rst "Delays are in ps outside the block."
}
puts $rst "Inputs carry an input delay and outputs an output delay."
puts $rst ""
set header [list Port Dir Width Edge Layer]
foreach mode $mode_names { lappend header "``$mode``" }
lappend header Driver {Load (fF)}
set table {}
foreach row $rows {
  set cells [list "``[dict get $row port]``" [dict get $row direction] [dict get $row width] [dict get $row edge] [dict get $row layer]]
  foreach mode $mode_names { lappend cells [dict get $row $mode] }
  lappend cells [dict get $row driver] [dict get $row load]
  lappend table $cells
}
list_table $rst $header $table
close $rst

puts "BUDGETS $block: [dict size $ports] ports in [llength $rows] rows, modes [join $mode_names {, }], supplies [join [dict keys $supplies] {, }]"
