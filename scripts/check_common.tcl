# RESULT
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc finish {name} {
  if {$::failures > 0} {
    puts "CHECK $name FAIL ($::failures)"
    exit 1
  }
  puts "CHECK $name PASS"
  exit 0
}

proc um {dbu} { expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]} }

# DATABASE
# A check that cannot read its database fails.
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "FAIL no database to check (CHECK_DB)"
  puts "CHECK input FAIL"
  exit 1
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set design [$block getName]

# The nearest other engine east or north of an engine that faces it across
# the gap, or "" where there is none
proc engine_neighbour {engine engines direction} {
  set box [$engine getBBox]
  set found ""
  set found_gap ""
  foreach other $engines {
    if {$other eq $engine} continue
    set near [$other getBBox]
    if {$direction eq "east"} {
      if {[$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin] || [$near xMin] < [$box xMax]} continue
      set gap [expr {[$near xMin] - [$box xMax]}]
    } else {
      if {[$near xMin] >= [$box xMax] || [$near xMax] <= [$box xMin] || [$near yMin] < [$box yMax]} continue
      set gap [expr {[$near yMin] - [$box yMax]}]
    }
    if {$found eq "" || $gap < $found_gap} {
      set found $other
      set found_gap $gap
    }
  }
  return $found
}

proc is_filler {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}
