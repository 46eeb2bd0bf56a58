set db_block [ord::get_db_block]
set lvt [dict get $vt_tag [lindex $vt_list 0]]
set repeater_master [[ord::get_db] findMaster $repeater_cell$lvt]

# CROSSINGS
# Crossings 1 to 3 are the middles of the vertical channels, where they meet
# the row channel. Crossings 0 and 4 are the gaps between the engine array
# and the west and east columns, at the ends of the row channel.
set engine_boxes {}
for {set index 0} {$index < 8} {incr index} {
  lappend engine_boxes [[find_macro u_engine$index] getBBox]
}
set west_column_east -Inf
set east_column_west Inf
foreach row [$db_block getRows] {
  set box [$row getBBox]
  if {[string match west_column_* [$row getName]]} { set west_column_east [expr {max($west_column_east, [$box xMax])}] }
  if {[string match east_column_* [$row getName]]} { set east_column_west [expr {min($east_column_west, [$box xMin])}] }
}
set crossing_x [list [expr {int($west_column_east + [[lindex $engine_boxes 0] xMin]) / 2}]]
for {set column 1} {$column < 4} {incr column} {
  set west [lindex $engine_boxes [expr {$column - 1}]]
  set east [lindex $engine_boxes $column]
  lappend crossing_x [expr {([$west xMax] + [$east xMin]) / 2}]
}
lappend crossing_x [expr {int([[lindex $engine_boxes 3] xMax] + $east_column_west) / 2}]

# CHANNEL ROWS
# The middle row of the channel and the rows on either side of it are kept
# for the clock trunk and its two column feeds. Repeaters of the north
# engines stand above them and those of the south engines below.
set channel_south [[lindex $engine_boxes 4] yMax]
set channel_north [[lindex $engine_boxes 0] yMin]
set rows {}
foreach row [$db_block getRows] {
  if {![string match row_channel_* [$row getName]]} continue
  lappend rows [list [lindex [$row getOrigin] 1] [[$row getBBox] xMin] [[$row getBBox] xMax]]
  dict set row_orient [lindex [$row getOrigin] 1] [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
  set site [$row getSite]
}
set rows [lsort -integer -index 0 $rows]
set row_height [$site getHeight]
set site_width [$site getWidth]
set channel_west [lindex $rows 0 1]
set channel_east [lindex $rows 0 2]
set trunk_y [expr {$channel_south + ($channel_north - $channel_south) / 2 / $row_height * $row_height}]
set bands [dict create north {} south {} middle {}]
foreach row $rows {
  set y [lindex $row 0]
  if {abs($y - $trunk_y) <= $row_height} continue
  dict lappend bands [expr {$y > $trunk_y ? "north" : "south"}] $y
  dict lappend bands middle $y
}
set band_y [dict create north [expr {$channel_north - $row_height}] south $channel_south middle $trunk_y]

# Cells already in the channel, by row
set busy [dict create]
foreach row $rows { dict set busy [lindex $row 0] {} }
foreach inst [$db_block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {[$box yMin] < $y + $row_height && [$box yMax] > $y} {
      dict lappend busy $y [list [$box xMin] [$box xMax]]
    }
  }
}
dict for {y taken} $busy { dict set busy $y [lsort -integer -index 0 $taken] }

# Free site nearest to x in the band's rows, with a gap of free sites on
# either side of the cell so that its pins stay reachable.
proc snap {value} {
  expr {$::channel_west + int(floor(double($value - $::channel_west) / $::site_width)) * $::site_width}
}
proc take_site {x band width} {
  set gap [expr {$::repeater_gap * $::site_width}]
  set best ""
  foreach y [dict get $::bands $band] {
    set cost_y [expr {abs($y - [dict get $::band_y $band])}]
    set start $::channel_west
    foreach taken [concat [dict get $::busy $y] [list [list [expr {$::channel_east + $gap}] 0]]] {
      set first [snap [expr {$start + $::site_width - 1}]]
      set last [snap [expr {min([lindex $taken 0] - $gap, $::channel_east) - $width}]]
      if {$first <= $last} {
        set left [expr {min(max([snap [expr {$x - $width / 2}]], $first), $last)}]
        set cost [expr {abs($left + $width / 2 - $x) + $cost_y}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left $y] }
      }
      set start [expr {max($start, [lindex $taken 1] + $gap)}]
    }
  }
  if {$best eq ""} { error "repeaters: no free site in the $band band near [um $x] um" }
  lassign $best cost left y
  dict set ::busy $y [lsort -integer -index 0 [concat [dict get $::busy $y] [list [list $left [expr {$left + $width}]]]]]
  return [list $left $y]
}

# PLAN
# A net between the top logic and the engines gets a repeater at each
# vertical channel that it crosses. It also gets one at the column gap on
# its way if it crosses a vertical channel or fans out behind the gap, as
# each record bus does into the merger. At every crossing the engine pins
# before the next one get a repeater of their own, and a trunk repeater
# takes the loads beyond. The three repeaters of a word bus bit stand side
# by side in the middle rows, so that its trunk ends in one place. The clock
# has its own trunk, and scan_en is left to repair, which builds its tree
# over the top registers too.
#
# Top cells have no place yet, so their side is that of their column fence.
proc pin_x {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return [[$iterm getBBox] xCenter] }
  set group [$inst getGroup]
  if {$group ne "NULL"} {
    return [expr {[$group getName] eq "west_column" ? -1e12 : 1e12}]
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "repeaters: [$inst getName] has no place"
  }
  return [lindex [$inst getLocation] 0]
}
proc band_of {engine} {
  expr {[[[[ord::get_db_block] findInst $engine] getBBox] yMin] >= $::channel_north ? "north" : "south"}
}

set plans {}
set group_size [dict create]
foreach net [$db_block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set engines {}
  set driver ""
  set driven_by_engine 0
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set engine [expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}]
    if {$engine ne ""} { lappend engines [list $engine [[$iterm getMTerm] getName]] }
    if {[$iterm isOutputSignal]} {
      set driver [pin_x $iterm]
      set driven_by_engine [expr {$engine ne ""}]
    } else {
      lappend loads [list $iterm [pin_x $iterm] $engine]
    }
  }
  if {[llength $engines] == 0 || [lindex $engines 0 1] in {clk scan_en}} continue
  foreach bterm [$net getBTerms] {
    set x [lindex [$bterm getFirstPinLocation] 1]
    if {[$bterm getIoType] eq "INPUT"} { set driver $x } else { lappend loads [list $bterm $x ""] }
  }
  if {$driver eq ""} { error "repeaters: [$net getName] has no driver" }

  set load_x [lmap load $loads { lindex $load 1 }]
  set west [tcl::mathfunc::min {*}$load_x]
  set east [tcl::mathfunc::max {*}$load_x]
  if {$west < $driver && $east > $driver} { error "repeaters: [$net getName] has loads on both sides of its driver" }
  set direction [expr {$east > $driver ? 1 : -1}]
  set far [expr {$direction > 0 ? $east : $west}]
  set crossings {}
  foreach crossing {0 1 2 3 4} {
    set x [lindex $crossing_x $crossing]
    if {($x - $driver) * $direction > 0 && ($far - $x) * $direction > 0} { lappend crossings $crossing }
  }
  if {[llength $crossings] == 0} continue
  if {[lsearch -regexp $crossings {[123]}] < 0} {
    set gap_x [lindex $crossing_x [lindex $crossings 0]]
    set behind 0
    foreach load $loads {
      if {([lindex $load 1] - $gap_x) * $direction > 0} { incr behind }
    }
    if {$behind < 2} continue
  }
  if {$direction < 0} { set crossings [lreverse $crossings] }

  # Stops along the way
  set stem [string map {[ _ ] ""} [lindex $engines 0 1]]
  set served [lsort -unique [lmap engine $engines { band_of [lindex $engine 0] }]]
  if {[llength $engines] == 1} { set stem [string map {u_ ""} [lindex $engines 0 0]]_$stem }
  set trunk_band [expr {[llength $served] > 1 ? "middle" : $served}]
  set stops {}
  set remaining $loads
  foreach crossing $crossings next [lrange $crossings 1 end] {
    set x [lindex $crossing_x $crossing]
    set next_x [expr {$next eq "" ? $direction * 1e13 : [lindex $crossing_x $next]}]
    set branches [dict create]
    set beyond {}
    foreach load $remaining {
      lassign $load handle load_x engine
      if {($load_x - $x) * $direction <= 0} continue
      if {$engine ne "" && ($next_x - $load_x) * $direction > 0 && [llength $engines] > 1} {
        dict lappend branches $engine $handle
      } else {
        lappend beyond $load
      }
    }
    set repeaters {}
    dict for {engine handles} $branches {
      lappend repeaters [list ${stem}_[string map {u_ ""} $engine] $trunk_band $handles 0]
    }
    if {[llength $beyond] > 0} {
      lappend repeaters [list ${stem}_crossing$crossing $trunk_band [lmap load $beyond { lindex $load 0 }] 1]
    }
    foreach repeater $repeaters { dict incr group_size $crossing,[lindex $repeater 1] }
    lappend stops [list $crossing $repeaters]
    set remaining $beyond
  }
  lappend plans [list $net $driven_by_engine $stops]
}

# REPEATERS
# Each group of a crossing and band is spread evenly over the crossing's
# span of the channel in the order of the plan, and every repeater takes
# the free site nearest to its share. They stand FIRM, so that legalizing
# leaves them where they are, and dont_touch keeps them through repair.
# Their nets, and the nets into them from engine pins, are left out of
# repair too. Any buffer that repair could add there stands in the channel
# beside a repeater, and shortens neither a drop to an engine pin nor a span
# over an engine.
set width [$repeater_master getWidth]
set span [dbu $repeater_span]
set placed [dict create]
set repeater_names {}
set repeater_nets {}
set kept_nets {}
foreach plan $plans {
  lassign $plan net driven_by_engine stops
  if {$driven_by_engine} { lappend kept_nets $net }
  foreach stop $stops {
    lassign $stop crossing repeaters
    set x [lindex $crossing_x $crossing]
    set low [expr {min(max($x - $span / 2, $channel_west), $channel_east - $span)}]
    set trunk ""
    foreach repeater $repeaters {
      lassign $repeater name band handles continues
      set count [dict get $group_size $crossing,$band]
      dict incr placed $crossing,$band
      set index [dict get $placed $crossing,$band]
      set target [expr {int($low + $span * ($index - 0.5) / $count)}]
      lassign [take_site $target $band $width] left y

      set inst [odb::dbInst_create $db_block $repeater_master ${name}_buf]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      set output [odb::dbNet_create $db_block $name]
      foreach handle $handles {
        $handle disconnect
        $handle connect $output
      }
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      lappend repeater_names ${name}_buf
      lappend repeater_nets $output
      if {$continues} { set trunk $output }
    }
    set net $trunk
  }
}
foreach net $repeater_nets {
  if {[llength [$net getBTerms]] == 0} { lappend kept_nets $net }
}

# PORT NETS
# A port that a repeater now drives keeps a net of its own name. A port on a
# net of another name is written out as an assign, which the power check's
# netlist reader turned into a loop.
foreach bterm [$db_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  set other [$db_block findNet [$bterm getName]]
  if {$other ne "NULL"} { $other rename "[$net getName]_inner" }
  $net rename [$bterm getName]
}

set_dont_touch [get_cells $repeater_names]
set_dont_touch [get_nets [lmap net $kept_nets { $net getName }]]
foreach group [lsort [dict keys $group_size]] {
  lassign [split $group ,] crossing band
  puts [format "repeaters: crossing %d %-6s %4d" $crossing $band [dict get $group_size $group]]
}
puts "repeaters: [llength $repeater_names] placed, [llength $kept_nets] nets kept from repair"
