read_db $::env(TOP_DIR)/place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# A copy of the placed top with faults that the floorplan check must catch: band 1 moved 5 um
# east (a 15 um channel), clk_sample moved to the west edge, and one buffer and one M3 wire
# inside the PLL keep-out. Two scan faults follow at the end.
set band [$block findInst u_band1]
$band setPlacementStatus PLACED
lassign [$band getLocation] x y
$band setLocation [expr {$x + [ord::microns_to_dbu 5.0]}] $y
$band setPlacementStatus FIRM

set bpin [lindex [[$block findBTerm clk_sample] getBPins] 0]
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
set y [ord::microns_to_dbu 60.0]
odb::dbBox_create $bpin [$tech findLayer M4] 0 $y [ord::microns_to_dbu 0.192] [expr {$y + 24}]

set x [expr {[$die xMax] - [ord::microns_to_dbu 20.0]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "BUFx4_ASAP7_75t_L"} break
}
$inst setLocation $x [ord::microns_to_dbu 20.0]
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} break
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [ord::microns_to_dbu 10.0]
$encoder addPoint $x [ord::microns_to_dbu 30.0]
$encoder end

# Chain 21 loses its first flop's scan input, and a functional input of another flop is
# moved onto scan_in[20].
set first_net [$block findNet scan_in_buffered_21]
foreach iterm [$first_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set flop [$iterm getInst]
    $iterm disconnect
    $iterm connect [[$flop findITerm D] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && $inst ne $flop} break
}
set data_in [$inst findITerm D]
$data_in disconnect
$data_in connect [$block findNet scan_in_buffered_20]

write_db $::env(TOP_DIR)/damaged.odb
