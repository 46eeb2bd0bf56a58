# SURVEY_LEVEL is csu_engine or balaton_csu, and its flow setup (with
# FLOW_BUILD and FLOW_SETTINGS) gives the build folder; SURVEY_OUT is the
# report. SURVEY_CORNER FF times hold, else SS times setup. The period is
# the constraints' (CSU_PERIOD_PS).
foreach name {SURVEY_LEVEL SURVEY_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(SURVEY_LEVEL)
set view_corner SS
if {[info exists ::env(SURVEY_CORNER)]} { set view_corner $::env(SURVEY_CORNER) }
set delay_path [expr {$view_corner eq "FF" ? "min" : "max"}]
source flow/$level/setup.tcl
foreach file [list $build_dir/final.odb $build_dir/final.spef] {
  if {![file exists $file]} {
    puts "FAIL no file $file"
    exit 1
  }
}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
set out [open $::env(SURVEY_OUT) w]
set period [get_property [get_clocks clk] period]
puts $out [format "level %s build %s corner %s check %s period_ps %.1f" $level $build_dir $view_corner \
  [expr {$delay_path eq "max" ? "setup" : "hold"}] $period]

# HOLD BUFFERS
# The repair's hold buffers are named hold*. At SS every one must keep at
# least 30 ps of setup slack through it, about one BUFx2's delay there:
# below that, the buffer sits on a segment that a setup-critical path
# shares, and its delay belongs on the hold-critical branch instead.
proc is_hold_buffer {name} {
  return [string match hold* [lindex [split $name /.] end]]
}

set hold_limit 30.0
set hold_total 0
set under {}
set lowest {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![is_hold_buffer $name]} continue
  incr hold_total
  if {$delay_path ne "max"} continue
  set output [get_pins -quiet $name/Y]
  if {![llength $output]} continue
  set slack [get_property [lindex $output 0] slack_max]
  if {$lowest eq "" || $slack < $lowest} { set lowest $slack }
  if {$slack < $hold_limit} { lappend under $name $slack }
}
puts $out "hold_buffers $hold_total"
if {$delay_path eq "max"} {
  foreach {name slack} $under {
    puts $out [format "hold_on_setup %-40s setup_slack_ps %7.1f" $name $slack]
  }
  if {$lowest eq ""} { set lowest none }
  set count [expr {[llength $under] / 2}]
  puts $out [format "hold_rule limit_ps %.0f under %d lowest_setup_ps %s" $hold_limit $count $lowest]
  puts $out "HOLD RULE [expr {$count ? {FAIL} : {PASS}}]"
}

# UNITS
# The unit of a pin is its instance's name without the last part: the RTL's
# hierarchy (u_tracker.u_solver) in a flat netlist, the instance path
# (u_engine3) at the top. Ports are their own unit.
proc unit_of {pin_name} {
  if {![string match */* $pin_name]} { return port }
  set inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  if {[regexp {^(u_engine[0-9]+)/} $pin_name -> engine]} { return $engine }
  set parts [split $inst .]
  if {[llength $parts] <= 1} { return top }
  set unit [join [lrange $parts 0 end-1] .]
  regsub {\[[0-9]+\]$} $unit {} unit
  return $unit
}

proc band_of {slack} {
  foreach {limit name} {-75 "< -75" -50 "-75..-50" -25 "-50..-25" -10 "-25..-10" 0 "-10..0" 25 "0..25" 50 "25..50" 73 "50..73"} {
    if {$slack < $limit} { return $name }
  }
  return ">= 73"
}

# ENDPOINTS
# Every endpoint with less than 73 ps of slack, the period difference
# between 943 and 870 ps.
set paths [find_timing_paths -path_delay $delay_path -group_path_count 200000 -endpoint_path_count 1 -slack_max 73]
set count 0
set failing 0
set tns 0.0
set by_unit [dict create]
set by_band [dict create]
set worst {}
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  incr count
  if {$slack < 0} {
    incr failing
    set tns [expr {$tns + $slack}]
    dict incr by_unit [unit_of $pin]
  }
  dict incr by_band [band_of $slack]
  if {$worst eq ""} { set worst $slack }
}
if {$worst eq ""} { set worst "none under 73" }
puts $out [format "endpoints_under_73ps %d failing %d tns_ps %.1f wns_ps %s" $count $failing $tns $worst]
foreach band {"< -75" "-75..-50" "-50..-25" "-25..-10" "-10..0" "0..25" "25..50" "50..73"} {
  set number [expr {[dict exists $by_band $band] ? [dict get $by_band $band] : 0}]
  puts $out [format "band %-9s %6d" $band $number]
}
foreach unit [lsort [dict keys $by_unit]] {
  puts $out [format "failing_unit %-32s %6d" $unit [dict get $by_unit $unit]]
}

# The clock arrival at a register's clock pin, from its data pin's name;
# blank for a port or a macro pin without a clock pin.
proc clock_arrival {pin_name} {
  if {![string match */* $pin_name]} { return - }
  set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
  foreach clock_pin {CLK clk} {
    set pins [get_pins -quiet $inst_name/$clock_pin]
    if {[llength $pins]} {
      set arrival [get_property [lindex $pins 0] arrival_max_rise]
      if {$::delay_path eq "min"} { set arrival [get_property [lindex $pins 0] arrival_min_rise] }
      return [format %.1f $arrival]
    }
  }
  return -
}

# THE 100 WORST PATHS
# Depth counts the cells of the data path, the launching register included.
# Hold buffers are the repair's, named hold*; their delay is the arrival
# difference across them.
proc flavour_of {master} {
  if {[regexp {_SL$} $master]} { return SLVT }
  if {[regexp {_L$} $master]} { return LVT }
  if {[regexp {_R$} $master]} { return RVT }
  return other
}

set listed 0
set totals [dict create cells 0 SLVT 0 LVT 0 RVT 0 other 0 hold 0 hold_ps 0.0 paths_with_hold 0]
set worst_paths [find_timing_paths -path_delay $delay_path -group_path_count 100 -endpoint_path_count 1]
foreach path $worst_paths {
  set points [lrange [get_property $path points] 0 end-1]
  set cells {}
  set hold 0
  set hold_ps 0.0
  set previous_inst {}
  set hold_in 0.0
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {![string match */* $name]} continue
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set is_hold [is_hold_buffer $inst_name]
    if {$inst_name ne $previous_inst} {
      set inst [[ord::get_db_block] findInst $inst_name]
      if {$inst ne "NULL"} { lappend cells [[$inst getMaster] getName] }
      if {$is_hold} {
        incr hold
        set hold_in $arrival
      }
    } elseif {$is_hold} {
      set hold_ps [expr {$hold_ps + $arrival - $hold_in}]
    }
    set previous_inst $inst_name
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set launch [clock_arrival $start]
  set capture [clock_arrival $end]
  set flavours [dict create SLVT 0 LVT 0 RVT 0 other 0]
  foreach master $cells {
    dict incr flavours [flavour_of $master]
    dict incr totals [flavour_of $master]
  }
  dict incr totals cells [llength $cells]
  dict incr totals hold $hold
  dict set totals hold_ps [expr {[dict get $totals hold_ps] + $hold_ps}]
  if {$hold} { dict incr totals paths_with_hold }
  puts $out [format "path %3d slack_ps %7.1f depth %2d slvt %2d lvt %2d hold %d hold_ps %5.1f launch_clk_ps %s capture_clk_ps %s from %s to %s" \
    $listed [get_property $path slack] [llength $cells] [dict get $flavours SLVT] [dict get $flavours LVT] \
    $hold $hold_ps $launch $capture $start $end]
  incr listed
}
puts $out [format "worst_paths %d cells %d slvt %d lvt %d hold_buffers %d hold_ps %.1f paths_with_hold %d" $listed \
  [dict get $totals cells] [dict get $totals SLVT] [dict get $totals LVT] [dict get $totals hold] \
  [dict get $totals hold_ps] [dict get $totals paths_with_hold]]

# GATED NETS
# Each register's clock pin is traced back through buffers and inverters to
# its clock gate or to the clock port. The spread of a gate's leaves is the
# difference between its latest and earliest register clock arrival.
set block [ord::get_db_block]
proc driver_inst {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}
proc gate_of {inst} {
  if {[info exists ::gate_memo($inst)]} { return $::gate_memo($inst) }
  set name port
  set current $inst
  for {set step 0} {$step < 40} {incr step} {
    set input NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {CLK A}} {
        set input $iterm
        break
      }
    }
    if {$input eq "NULL"} break
    set driver [driver_inst $input]
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set name [$driver getName]
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
    set current $driver
  }
  set ::gate_memo($inst) $name
  return $name
}
set leaves [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} continue
  set clock_pin [get_pins -quiet [$inst getName]/CLK]
  if {![llength $clock_pin]} continue
  set property [expr {$delay_path eq "min" ? "arrival_min_rise" : "arrival_max_rise"}]
  dict lappend leaves [gate_of $inst] [get_property [lindex $clock_pin 0] $property]
}
foreach gate [lsort [dict keys $leaves]] {
  set values [dict get $leaves $gate]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $out [format "gated_net %-48s registers %5d min_ps %6.1f mean_ps %6.1f max_ps %6.1f spread_ps %5.1f" $gate \
    [llength $values] $low $mean $high [expr {$high - $low}]]
}

# PORT, SRAM AND BOUNDARY PATHS
# The worst paths from the inputs and to the outputs, with the delay inside
# the level (end arrival less the start point's, which holds the port's
# delay), and those from and to the SRAMs.
proc report_group {label arguments} {
  set group [find_timing_paths -path_delay $::delay_path -group_path_count 10 -endpoint_path_count 1 {*}$arguments]
  if {![llength $group]} {
    puts $::out "$label none"
    return
  }
  foreach path $group {
    set points [get_property $path points]
    set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    puts $::out [format "%s slack_ps %7.1f inside_ps %6.1f from %s to %s" $label [get_property $path slack] $inside \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
report_group input [list -from [all_inputs]]
report_group output [list -to [all_outputs]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}
if {[llength $macros]} {
  report_group from_macro [list -from [get_cells $macros]]
  report_group to_macro [list -to [get_cells $macros]]
}

# NAMED ENDPOINTS
# With SURVEY_ENDPOINTS (glob patterns of register names), the worst slack at
# the D pins of the registers that each pattern names.
if {[info exists ::env(SURVEY_ENDPOINTS)]} {
  foreach pattern $::env(SURVEY_ENDPOINTS) {
    set worst Inf
    set count 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]] || [$inst findITerm D] eq "NULL"} continue
      set slack [get_property [sta::find_pin "[$inst getName]/D"] slack_$delay_path]
      incr count
      if {$slack < $worst} { set worst $slack }
    }
    if {$count == 0} {
      puts "FAIL no register matches $pattern"
      exit 1
    }
    puts $out [format "endpoint %-28s registers %3d worst_slack_ps %7.1f" $pattern $count $worst]
  }
}

close $out
puts "SURVEY written to $::env(SURVEY_OUT)"
