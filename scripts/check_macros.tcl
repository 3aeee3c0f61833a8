# MACRO PLACES
# Every block instance (SRAMs, and partitions at the top) of the ECO's database must stand where
# it stood in the start database, with the same master and orientation.
proc macros_of {file} {
  if {![file exists $file]} {
    puts "FAIL  no database $file"
    puts "check_macros: FAIL"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set macros {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict set macros [$inst getName] [list [$master getName] [join [$inst getOrigin]] [$inst getOrient]]
    }
  }
  return $macros
}

set start_file $::env(CHECK_START_ODB)
set eco_file $::env(CHECK_ODB)
set start [macros_of $start_file]
set eco [macros_of $eco_file]
puts "start $start_file"
puts "ECO   $eco_file"
puts "macros compared by instance name: master, origin (dbu) and orientation"
puts ""

set failures 0
if {![dict size $start]} {
  puts "FAIL  the start database holds no macro"
  incr failures
}
dict for {name place} $start {
  if {![dict exists $eco $name]} {
    puts "FAIL  $name is missing from the ECO's database"
    incr failures
  } elseif {[dict get $eco $name] ne $place} {
    puts "FAIL  $name was {$place}, is {[dict get $eco $name]}"
    incr failures
  } else {
    puts "pass  $name $place"
  }
}
dict for {name place} $eco {
  if {![dict exists $start $name]} {
    puts "FAIL  $name {$place} is not in the start database"
    incr failures
  }
}

if {$failures} {
  puts "check_macros: FAIL, $failures failure(s) in $eco_file"
  exit 1
}
puts "check_macros: PASS, [dict size $start] macros in place in $eco_file"
