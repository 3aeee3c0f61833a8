read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  lappend logic $inst
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# LVT cells are swapped for their SLVT twins until SLVT holds 35% of the standard cells.
set target [expr {int(0.35 * [llength $logic])}]
foreach inst $logic {
  if {$slvt >= $target} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} continue
  set replacement [$db findMaster $twin]
  if {$replacement eq "NULL"} continue
  $inst swapMaster $replacement
  incr slvt
}
puts "SLVT cells $slvt of [llength $logic]"
write_db $::env(DAMAGED_ODB)
