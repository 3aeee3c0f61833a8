set hold_limit_percent 6.0 ;# hold buffer area, share of the standard-cell area, must stay under
if {[info exists ::env(CHECK_HOLD_LIMIT)]} {
  # B0 allows 8%.
  set hold_limit_percent $::env(CHECK_HOLD_LIMIT)
  if {![string is double -strict $hold_limit_percent] || $hold_limit_percent <= 0} {
    puts "FAIL  CHECK_HOLD_LIMIT is no positive number: $hold_limit_percent"
    puts "check_cells: FAIL"
    exit 1
  }
}
set slvt_limit_percent 28.0 ;# SLVT cells, share of the standard cells, at most
set odb_file $::env(CHECK_ODB)
if {![file exists $odb_file]} {
  puts "FAIL  no database $odb_file"
  puts "check_cells: FAIL"
  exit 1
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL MIX
# Standard cells are the placed cells other than macros and the physical-only tap, fill and
# decap cells. Hold buffers are the cells that hold repair inserted, which it names hold<N>.
set cells 0
set area 0.0
set hold_cells 0
set hold_area 0.0
set unknown {}
foreach flavour {L R SL} {
  set counts($flavour) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $cell_area}]
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    incr counts($flavour)
  } else {
    dict incr unknown $name
  }
}

puts "database $odb_file"
puts "standard cells: every placed cell except macros and TAPCELL, FILLER and DECAP cells"
puts "hold buffers: cells named hold<N>, as hold repair names the buffers it inserts"
puts "SLVT share: SLVT cells (masters *_ASAP7_75t_SL) over the count of standard cells"
puts "hold share: area of the hold buffers over the area of the standard cells"
puts ""
puts [format "standard cells %d, %.1f um2" $cells $area]
foreach flavour {L R SL} {
  puts [format "  %-5s %7d  %5.2f%%" ${flavour}VT $counts($flavour) [expr {100.0 * $counts($flavour) / max($cells, 1)}]]
}
puts [format "hold buffers %d, %.2f um2" $hold_cells $hold_area]
puts ""

set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

verdict [expr {$cells > 0}] "standard cells found: $cells"
verdict [expr {![dict size $unknown]}] "every standard cell has a known flavour ([dict size $unknown] masters without one)"
dict for {name count} $unknown {
  puts "      $count $name"
}
if {$cells > 0} {
  set hold_share [expr {100.0 * $hold_area / $area}]
  set slvt_share [expr {100.0 * $counts(SL) / $cells}]
  verdict [expr {$hold_share < $hold_limit_percent}] \
    [format "hold buffers %.2f%% of standard-cell area (under %.0f%%)" $hold_share $hold_limit_percent]
  verdict [expr {$slvt_share <= $slvt_limit_percent}] \
    [format "SLVT %.2f%% of standard cells (at most %.0f%%)" $slvt_share $slvt_limit_percent]
}

if {$failures} {
  puts "check_cells: FAIL, $failures failure(s) in $odb_file"
  exit 1
}
puts "check_cells: PASS for $odb_file"
