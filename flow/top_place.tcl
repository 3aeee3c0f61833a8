source $::env(FLOW_DIR)/top_setup.tcl
read_db $::env(TOP_DIR)/pdn.odb
read_sdc $::env(FUNC_SDC)
set_top_wire_rc
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc box_of {name} {
  set box [[$::block findInst $name] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Standard cells on one partition pin: the cell on the pin's net and, where that is a gate
# (an inverter or a synchronous reset), the flop on its point-to-point net beyond.
proc pin_cells {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lappend found $inst
    if {[$master isSequential]} continue
    foreach gate_pin [$inst getITerms] {
      set gate_net [$gate_pin getNet]
      if {$gate_net eq "NULL" || $gate_net eq $net || [llength [$gate_net getITerms]] != 2} continue
      foreach far [$gate_net getITerms] {
        if {[[[$far getInst] getMaster] isSequential]} {
          lappend found [$far getInst]
        }
      }
    }
  }
  return $found
}

# Hold the cells of every matching partition pin at the pin, offset into the channel, while
# the rest is placed. Detailed placement later spreads them onto legal sites nearby.
proc hold_at_pins {partition patterns dx dy} {
  set held {}
  foreach iterm [[$::block findInst $partition] getITerms] {
    set pin [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set matched 1
      }
    }
    if {!$matched} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 + $dx}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 + $dy}]
    foreach inst [pin_cells $iterm] {
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  return $held
}

# The centre of a pin, pulled 2 um inside the core.
proc inside_core {box} {
  set core [$::block getCoreArea]
  set inset [dbu 2.0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
               [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]]
}

proc fence {name box members} {
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "fence %s: %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $members] \
    [um $x1] [um $y1] [um $x2] [um $y2]]
}

# PORT BUFFERS
# The test ports are freed for the whole stage, because buffer_ports and repair_design leave
# nets under case analysis alone, and scan_en spans every partition. The reports and
# sign-off hold them by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Cells on a port net: the port buffers, and the buffers that synthesis put on outputs tied
# off in the RTL (the top's own scan chains before stitching), which buffer_ports leaves alone.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [$master isSequential]} continue
    dict set port_buffers [$iterm getInst] 1
  }
}

# TRANSPORT REGISTERS
# The first and last stage of each bus stand at the partition pins they serve: a band bus
# leaves through the north channel above its band channel and enters the stitcher from the
# channel beside band 3, and the phasor bus runs back the same way. The long hop between
# them, on M6 and M7 over the band channels, is a full cycle. These cells are held in place
# rather than fenced, because fences of a few dozen cells in 10 um channels made the global
# placer diverge.
set die [$block getDieArea]
set core [$block getCoreArea]
set halo [dbu 1.0]
lassign [box_of u_stitcher] stitcher_x1 stitcher_y1 stitcher_x2 stitcher_y2
set held {}
for {set band 0} {$band < 4} {incr band} {
  lappend held {*}[hold_at_pins u_band$band {band_* phasor_*} 0 [dbu 3.0]]
}
lappend held {*}[hold_at_pins u_stitcher {band* phasor*} [dbu -4.0] 0]
set held [lsort -unique $held]
puts "transport registers and gates held at their pins: [llength $held]"

# Port buffers wait at their pins as well. Those of the wideband ports, over the stitcher, wait
# in the rows between the stitcher and the north edge.
foreach inst [dict keys $port_buffers] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![llength [$net getBTerms]]} continue
    set spot [inside_core [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]]
    if {[lindex $spot 1] > $stitcher_y2} {
      lset spot 1 [expr {[$core yMax] - [dbu 0.5]}]
    }
    $inst setLocation {*}$spot
    $inst setPlacementStatus FIRM
    lappend held $inst
    break
  }
}

# A tie cell that drives a port or a port buffer waits there too, and the others join the
# logic.
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE_TIEHIGH CORE_TIELOW}} continue
  set net [[$inst findITerm [expr {$type eq "CORE_TIEHIGH" ? "H" : "L"}]] getNet]
  set spot {}
  foreach bterm [$net getBTerms] {
    set spot [inside_core [[lindex [$bterm getBPins] 0] getBBox]]
  }
  foreach load [$net getITerms] {
    if {[dict exists $port_buffers [$load getInst]]} {
      set spot [[$load getInst] getLocation]
    }
  }
  if {[llength $spot]} {
    $inst setLocation {*}$spot
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}

# LOGIC FENCE
# The AHB-Lite slave, the crossing, the register bus and the reset synchronizer fill the region
# under the stitcher and west of the keep-out, beside the clk_sample pin. A strip along the
# south edge stays outside it for the port buffers of clk_sample and rst_sample_n, and it
# keeps the 1 um row halo off the stitcher and the keep-out.
set keepout_west [expr {[$die xMax] - [dbu 40.0]}]
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst getPlacementStatus] eq "FIRM"} continue
  lappend logic $inst
}
fence logic [list $stitcher_x1 [expr {[$core yMin] + [dbu 2.16]}] [expr {$keepout_west - $halo}] \
  [expr {$stitcher_y1 - $halo}]] $logic

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Repair buffers join no group, so inside an exclusive region the legalizer finds no site for
# them. The fence is dropped once the logic is placed.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# TOP SCAN CHAINS
# The top's own flops are stitched by location once placed: chain 20 for clk_fabric and
# chain 21 for clk_sample. The scan flops keep their functional inputs, so the chain wiring
# does not move them.
source $::env(FLOW_DIR)/top_scan.tcl
top_stitch_chains {clk_fabric 20 clk_sample 21} {*stage1*} $::env(TOP_DIR)/reports/scan_chains.rpt

# ELECTRICAL REPAIR
# Long nets get a repeater at least every 100 um, where M6 and M7 are close to their least
# delay per micron. Slew repair alone left 200 um hops of about 90 ps on the scan ports.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100

# LEGALIZATION
# Repeaters on the long hops start out over the partitions, up to half a band channel's
# width from the nearest channel, so the displacement limit is raised to 40 um.
detailed_placement -max_displacement 40
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 100
detailed_placement -max_displacement 40

# The repeater runs that the two repairs leave in the channels are thinned out
# (flow/top_repeaters.tcl).
source $::env(FLOW_DIR)/top_repeaters.tcl
puts "repeaters removed from runs: [collapse_repeater_runs 100.0]"
check_placement -verbose

# Port buffers and repeaters came after the grid, so their supply pins are joined here.
global_connect
write_db $::env(TOP_DIR)/place.odb
