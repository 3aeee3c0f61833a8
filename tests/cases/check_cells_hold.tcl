read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set logic {}
set area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set area [expr {$area + $cell_area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
  } else {
    lappend logic [list $inst $cell_area]
  }
}

# Other cells take hold buffer names until hold buffers cover 9% of the standard-cell area.
set count 0
foreach entry $logic {
  if {$hold_area >= 0.09 * $area} break
  lassign $entry inst cell_area
  $inst rename hold[expr {900000 + $count}]
  set hold_area [expr {$hold_area + $cell_area}]
  incr count
}
puts [format "renamed %d cells, hold buffers %.2f%% of %.1f um2" $count [expr {100.0 * $hold_area / $area}] $area]
write_db $::env(DAMAGED_ODB)
