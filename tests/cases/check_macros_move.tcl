read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The first macro moves one placement site east, and keeps its status; nothing else changes.
set step [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  lassign [$inst getOrigin] x y
  $inst setOrigin [expr {$x + $step}] $y
  $inst setPlacementStatus $status
  puts "moved [$inst getName] from $x $y to [expr {$x + $step}] $y"
  break
}
write_db $::env(DAMAGED_ODB)
