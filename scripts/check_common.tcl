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

proc is_filler {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}
