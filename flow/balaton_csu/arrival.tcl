# INSERTION DELAY
# The engines' timing views give the delay from their clock pin to their
# earliest and latest registers, as tables over the pin's slew. An engine's
# registers are taken to be reached at the arrival on its pin plus the
# middle of the two, and the top registers are brought to the mean of the
# eight engines.
proc view_table {text start kind slew} {
  set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
  if {![regexp -start $start $pattern $text -> template values]} {
    error "no $kind insertion delay of clk in the engine's view"
  }
  set values [split [string map {" " ""} $values] ,]
  if {$template eq "scalar"} { return [lindex $values 0] }
  set pattern [string map [list NAME $template] {lu_table_template\(NAME\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
  regexp $pattern $text -> index
  set index [split [string map {" " ""} $index] ,]
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $index [expr {$i + 1}]] < $slew} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set share [expr {min(1.0, max(0.0, ($slew - $x0) / ($x1 - $x0)))}]
  expr {[lindex $values $i] + $share * ([lindex $values [expr {$i + 1}]] - [lindex $values $i])}
}
proc view_insertion {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk")} $text]
  if {$start < 0} { error "no clk pin in $lib" }
  expr {([view_table $text $start min $slew] + [view_table $text $start max $slew]) / 2}
}
# With engine_clock_file set, the target is the engines' mean register
# insertion from their views stage, moved to the pin's slew by the view's
# latest path.
proc engine_insertion {lib slew} {
  if {$::engine_clock_file eq ""} { return [view_insertion $lib $slew] }
  set file [open $::engine_clock_file]
  set text [read $file]
  close $file
  if {![regexp {insertion_mean_ps\s+([-\d.]+)} $text -> mean]} { error "no mean insertion in $::engine_clock_file" }
  set file [open $lib]
  set view [read $file]
  close $file
  set start [string first {pin("clk")} $view]
  expr {$mean + [view_table $view $start max $slew] - [view_table $view $start max 0.0]}
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
  expr {$sum / [llength $pins]}
}
proc engine_arrival {} {
  set sum 0.0
  for {set index 0} {$index < 8} {incr index} {
    set sum [expr {$sum + [get_property [get_pins u_engine$index/clk] arrival_max_rise]}]
  }
  expr {$sum / 8 + $::insertion}
}

# The top registers' clock pins on each side of the trunk centre
proc registers_by_side {centre_x} {
  set registers [dict create west {} east {}]
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} continue
    set inst [[ord::get_db_block] findInst [get_property [get_property $pin instance] full_name]]
    set side [expr {[lindex [$inst getLocation] 0] < [dbu $centre_x] ? "west" : "east"}]
    dict lappend registers $side $pin
  }
  return $registers
}
