source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
source $::env(FLOW_DIR)/top_routing.tcl
source $::env(FLOW_DIR)/top_slew.tcl
source $::env(FLOW_DIR)/b0_route.tcl
source $::env(FLOW_DIR)/b0_sram.tcl
set mode $::env(B0_MODE)
set out $::env(TOP_DIR)
set reports $out/reports
set platform $::env(PLATFORM_DIR)
file mkdir $reports

# INPUT
# The functional pass starts from A0's finished top, whose partition edge strips were removed
# before it was written, so they are laid again for the router. Each slew round reads and writes
# the functional result, and the shift pass reads the last of them.
if {$mode eq "func"} {
  read_db $::env(START_DIR)/final.odb
  set spef $::env(START_DIR)/final.spef
  set block [ord::get_db_block]
  add_partition_edge_strips $block
  remove_fillers
} else {
  read_db $out/eco_func.odb
  set spef $out/eco_func.spef
  set block [ord::get_db_block]
}
set label [expr {$mode eq "slew" ? "slew$::env(B0_ROUND)" : $mode}]

# CONSTRAINTS
# The partitions are timed by their B0 views, which the session's libraries name.
set ::clock_tree_built 1
if {$mode eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
} else {
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
}
set_top_wire_rc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
refer_ports_to_fast_mean
set_dont_use $::env(DONT_USE_CELLS)
# Registers keep their masters, so no clock pin moves.
set_dont_use [get_lib_cells {DFF* DHL* DLL*}]
set_top_global_routing

# FROZEN CLOCK TREE
# Clock nets and the buffers and inverters on them are untouchable, the padding buffers among
# them, so the slew ladder and the resizer pass them by.
set clock_cells 0
set clock_nets {}
foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"] {
  if {![sta::is_clock $pin]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[$iterm getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  dict set clock_nets [[$iterm getNet] getName] [$iterm getNet]
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr clock_cells
  }
}
foreach port {clk_sample clk_fabric} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    dict set clock_nets [[$bterm getNet] getName] [$bterm getNet]
  }
}
dict for {name net} $clock_nets {
  $net setDoNotTouch 1
}
puts "b0: $clock_cells clock buffers and inverters held"

# ROOM IN PLACE
# B0 may move at most 3% of A0's cells. In run r32 every moved cell was a resized driver that its
# wider master pushed aside among locked neighbours (201 of 294 resized, median 0.54 um), and only
# 103 of the 294 had the room on their row. A cell of A0 is therefore resized only to a master
# that fits where it stands: inside its row, clear of every other cell on the row (the cells that
# earlier passes added among them) and of the placement blockages. Such a cell is locked with the
# unchanged ones at legalization. A driver that has no room for the next size stops on its ladder,
# and its loads over the target get a repeater beside it (channel_repeaters).
proc a0_instance_names {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::env(START_DIR)/final.odb
  set names {}
  foreach inst [[[$db getChip] getBlock] getInsts] {
    dict set names [$inst getName] [$inst getLocation]
  }
  return $names
}

# A0's cells that stand elsewhere now, for the report.
proc a0_cells_moved {block} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::a0_names $name] && [dict get $::a0_names $name] ne [$inst getLocation]} {
      incr moved
    }
  }
  return $moved
}

proc record_row_occupancy {block} {
  set ::row_spans {}
  set ::row_cells {}
  set ::placement_obstacles {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend ::placement_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    dict set ::row_cells [$box yMin] [$inst getName] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend ::placement_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc fits_in_place {inst width} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set x1 [expr {$x0 + $width}]
  set in_row 0
  if {[dict exists $::row_spans $y0]} {
    foreach span [dict get $::row_spans $y0] {
      lassign $span a b
      if {$a <= $x0 && $x1 <= $b} {
        set in_row 1
      }
    }
  }
  if {!$in_row} {
    return 0
  }
  set name [$inst getName]
  if {![dict exists $::row_cells $y0]} {
    dict set ::row_cells $y0 {}
  }
  dict for {other span} [dict get $::row_cells $y0] {
    lassign $span a b
    if {$other ne $name && $a < $x1 && $b > $x0} {
      return 0
    }
  }
  foreach obstacle $::placement_obstacles {
    lassign $obstacle a c b d
    if {$a < $x1 && $b > $x0 && $c < $y1 && $d > $y0} {
      return 0
    }
  }
  return 1
}

# Steps a cell one size up its ladder where the room allows. A cell that A0 did not have is
# legalized anyway and may move. Returns 1 if resized, 0 if the cell has no room for it.
proc resize_in_place {cell master} {
  set inst [sta::sta_to_db_inst $cell]
  set name [$inst getName]
  if {![dict exists $::a0_names $name]} {
    replace_cell $cell $master
    return 1
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set width [[[ord::get_db] findMaster $master] getWidth]
  if {![fits_in_place $inst $width]} {
    dict set ::blocked_drivers $name 1
    return 0
  }
  set old [get_property $cell ref_name]
  replace_cell $cell $master
  set box [$inst getBBox]
  if {[$box xMin] != $x0} {
    replace_cell $cell $old
    dict set ::blocked_drivers $name 1
    return 0
  }
  dict set ::row_cells [$box yMin] $name [list [$box xMin] [$box xMax]]
  dict set ::resized_in_place $name 1
  return 1
}

# SLEW DRIVERS
# The drivers of pins over the limit step up their ladder one size at a time, each step timed on
# the extracted wires, until every load of the net is under the target or the ladder ends. Run
# r24 stepped the driver of every pin over 90 ps three sizes at once: 736 nets went back to the
# router, long hops over the band channels among them came back on detours (one of 113 um at
# 240 um, 1.6 kohm at 5.3 kohm), and 124 pins ended over 100 ps where A0 has 182 with a worst of
# 148 ps. A resized driver sends its net back to the router, so only drivers that need it are
# resized, by the steps they need. Returns the number of cells resized.
proc upsize_to_target {limit_ps target_ps} {
  set resized {}
  for {set pass 1} {$pass <= 2} {incr pass} {
    set drivers {}
    foreach pin [slew_violating_pins $limit_ps] {
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name $driver] $driver
      }
    }
    dict for {name driver} $drivers {
      set cell [get_cells -of_objects $driver]
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
      set loads [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
      while {1} {
        set worst 0.0
        foreach load $loads {
          set slew [get_property $load slew_max]
          if {$slew ne "" && $slew > $worst} {
            set worst $slew
          }
        }
        if {$worst <= $target_ps} break
        set master [get_property $cell ref_name]
        set next ""
        foreach ladder [list $::slew_buffer_ladder $::slew_inverter_ladder] {
          set index [lsearch -exact $ladder $master]
          if {$index >= 0 && $index + 1 < [llength $ladder]} {
            set next [lindex $ladder [expr {$index + 1}]]
          }
        }
        if {$next eq "" || ![resize_in_place $cell $next]} break
        dict set resized [get_full_name $cell] 1
      }
    }
  }
  return [dict size $resized]
}

# CHANNEL REPEATERS
# A net that stays in the channels and still has loads over the target after the ladder gets one
# repeater for those loads. Behind the largest driver of its ladder it stands halfway between the
# driver and their centre: in A0 the wideband outputs' last hops run 96 um along the south channel
# on M2 (3 kohm) and reach their port buffers at 130 to 136 ps behind a BUFx24. Behind a register
# or a logic gate, which keep their masters here, it stands at the driver: in the first trial of
# the slew rounds, 15 pins stayed at 101 to 104 ps behind SDFHx1 outputs and a NAND3x1 with four
# or five loads each. A net whose straight line to a load crosses a partition is left alone, since
# no repeater can stand over a partition. A load counts as reached through the channels when one
# of the two L-shaped paths from the driver to it, horizontal or vertical first, crosses no
# partition (in run r26's first stage run a straight line from the channel beside band 1 to the
# north channel above it cut the partition's corner, and 21 scan-enable pins of the band 1
# transport stayed at up to 121 ps); the midpoint is taken along that path. Behind a driver that
# had no room to grow in place, it stands beside the driver, hop or not, and takes the driver's
# place on the long wire; a later round may size it up, since a cell added in B0 may move. Behind
# a partition's output it stands beside the pin, in the channel, for the same reason: the
# partition's driver is frozen, and in the first B0 stage on the top with the clock spacing rule
# (run r41) two band channel outputs on the north edge (band 1's reg_rdata[21], band 2's
# scan_out[0]) drove 36 to 40 um of channel wire to a buffer beside the next partition and read
# 102 to 109 ps there after four rounds. Only the slew rounds put repeaters behind a partition:
# with them in the functional pass too (run r41's second attempt) the pass routed the corner
# under the stitcher's south edge differently and left an M5 spacing marker there in every pass,
# which the first attempt did not have.
# Returns the number of repeaters.
proc channel_path_corner {x1 y1 x2 y2 boxes} {
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    lassign $corner cx cy
    set clear 1
    foreach box $boxes {
      if {[segment_crosses_box $x1 $y1 $cx $cy $box 0] || [segment_crosses_box $cx $cy $x2 $y2 $box 0]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $corner
    }
  }
  return {}
}

proc channel_repeaters {target_ps buffer_cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set last_sizes [list [lindex $::slew_buffer_ladder end] [lindex $::slew_inverter_ladder end]]
  set groups {}
  foreach pin [slew_violating_pins $target_ps] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} continue
    set master [[$driver getInst] getMaster]
    if {[[$driver getInst] isDoNotTouch]} continue
    set name [$master getName]
    if {[$master isBlock] && $::env(B0_MODE) ne "slew"} {
      continue
    } elseif {[$master isBlock] || [dict exists $::blocked_drivers [[$driver getInst] getName]]} {
      set place beside
    } elseif {$name in $last_sizes} {
      set place middle
    } elseif {[lsearch -exact $::slew_buffer_ladder $name] < 0 && [lsearch -exact $::slew_inverter_ladder $name] < 0} {
      set place driver
    } else {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$iterm getAvgXY] found px py
    set corner [channel_path_corner $dx $dy $px $py $boxes]
    if {![llength $corner] && $place ne "beside"} continue
    dict lappend groups [$net getName] [list $pin $place $dx $dy $px $py $corner]
  }
  set inserted 0
  dict for {name loads} $groups {
    set pins {}
    set x 0.0
    set y 0.0
    foreach load $loads {
      lassign $load pin place dx dy px py
      lappend pins $pin
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
    }
    if {$place eq "middle"} {
      # Halfway along the clear L-shaped path from the driver to the loads' centre.
      set x [expr {$x / [llength $loads]}]
      set y [expr {$y / [llength $loads]}]
      set corner [channel_path_corner $dx $dy $x $y $boxes]
      if {![llength $corner]} {
        set corner [lindex [lindex $loads 0] end]
      }
      lassign $corner cx cy
      set first [expr {abs($cx - $dx) + abs($cy - $dy)}]
      set half [expr {($first + abs($x - $cx) + abs($y - $cy)) / 2.0}]
      if {$half <= $first && $first > 0} {
        set t [expr {$half / $first}]
        set x [expr {$dx + ($cx - $dx) * $t}]
        set y [expr {$dy + ($cy - $dy) * $t}]
      } else {
        set rest [expr {abs($x - $cx) + abs($y - $cy)}]
        set t [expr {$rest > 0 ? ($half - $first) / $rest : 0.0}]
        set x [expr {$cx + ($x - $cx) * $t}]
        set y [expr {$cy + ($y - $cy) * $t}]
      }
    } else {
      set x [expr {double($dx)}]
      set y [expr {double($dy)}]
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -buffer_name chanrep -net_name chanrep_net \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr inserted
  }
  return $inserted
}

# NEIGHBOURS
# The incremental detailed route finds pin access only for the nets that it routes, yet it rips
# up other nets to mend markers beside them. Where such a net has no access point it stops with
# DRT-1231, or leaves the net broken and stops with DRT-0206: run r36's first functional pass
# broke adc3_data[9] between its port and its input buffer, among the hold buffers added at the
# converter ports beside it. Every net with a pin within the distance of a new, resized or moved
# cell is therefore routed again too, clock nets aside. Returns a dict from net name to net.
proc neighbour_nets {changed touched clock_nets distance} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $distance]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set column [expr {$x0 / $reach}]} {$column <= $x1 / $reach} {incr column} {
      for {set row [expr {$y0 / $reach}]} {$row <= $y1 / $reach} {incr row} {
        dict lappend boxes "$column $row" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set found {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $clock_nets $name] || [dict exists $touched $name]} continue
    foreach point [net_pin_points $net] {
      lassign $point x y
      set key "[expr {$x / $reach}] [expr {$y / $reach}]"
      if {![dict exists $boxes $key]} continue
      foreach box [dict get $boxes $key] {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          dict set found $name $net
          break
        }
      }
      if {[dict exists $found $name]} break
    }
  }
  return $found
}

proc net_pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list $x $y]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

# HOPS ON M6 AND M7
# A hop is a two-pin net whose driver and load stand on either side of a partition, so that
# neither L-shaped path between them stays in the channels. No repeater can stand over the
# partition, and behind a BUFx24, the end of the ladder, the far end's slew is the wire's. In A0
# the six hops still over 100 ps in run r26 carry 74 to 80 um of M6 over band 3 but 20 to 41 um
# of M3 and up to 47 um of M5 in the channels for a rise of 18 to 24 um (wire12630/A at 153 ps),
# and the global router sends a hop that an ECO reroutes back on those layers however its guides
# are seeded (run r26, trials C, E and F). A hop that the pass routes again, or whose load is over
# the limit behind the end of a ladder, therefore gets guides of its own: a column on every
# layer at each pin, for the via stack, a vertical leg on M7 above the driver and a horizontal
# leg on M6 at the load's height, so that the detailed router lays it on the two layers of 12
# ohm/um. Returns the hops as a dict from net name to net.
proc hop_nets {candidates target_ps} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set last_sizes [list [lindex $::slew_buffer_ladder end] [lindex $::slew_inverter_ladder end]]
  foreach pin [slew_violating_pins $target_ps] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getMaster] eq "NULL"} continue
    if {[[[$driver getInst] getMaster] getName] in $last_sizes} {
      dict set candidates [$net getName] $net
    }
  }
  set hops {}
  dict for {name net} $candidates {
    if {[$net isDoNotTouch] || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set driver ""
    set load ""
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    if {$driver eq "" || $load eq ""} continue
    if {[[[$driver getInst] getMaster] isBlock] || [[[$load getInst] getMaster] isBlock]} continue
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    set crosses 0
    foreach box $boxes {
      if {[segment_crosses_box $dx $dy $lx $ly $box 0]} {
        set crosses 1
        break
      }
    }
    if {!$crosses || [llength [channel_path_corner $dx $dy $lx $ly $boxes]]} continue
    dict set hops $name $net
  }
  return $hops
}

proc hop_guides {hops} {
  set block [ord::get_db_block]
  set tech [[$block getDb] getTech]
  set half [ord::microns_to_dbu 1.0]
  set layers {}
  foreach level {1 2 3 4 5 6 7} {
    lappend layers [$tech findRoutingLayer $level]
  }
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set count 0
  dict for {name net} $hops {
    set driver [$net getFirstOutput]
    set load ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
      }
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$load getAvgXY] found lx ly
    $net clearGuides
    foreach point [list [list $dx $dy] [list $lx $ly]] {
      lassign $point x y
      set rect [odb::new_Rect [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      foreach layer $layers {
        odb::dbGuide_create $net $layer $layer $rect 0
        incr count
      }
    }
    odb::dbGuide_create $net $m7 $m7 [odb::new_Rect [expr {$dx - $half}] [expr {min($dy, $ly) - $half}] \
      [expr {$dx + $half}] [expr {max($dy, $ly) + $half}]] 0
    odb::dbGuide_create $net $m6 $m6 [odb::new_Rect [expr {min($dx, $lx) - $half}] [expr {$ly - $half}] \
      [expr {max($dx, $lx) + $half}] [expr {$ly + $half}]] 0
    incr count 2
  }
  return $count
}

# REPAIR
# Data pins over 97 ps have their buffer and inverter drivers resized up the ladder toward 92 ps,
# as in A0's routed passes and for the same reason (repair_design on the routed top moves the
# channels' cells and detours the long hops). The pins are taken from 97 ps, not the limit:
# in run r32 five pins under 100 ps in the last round's estimate read 100.0 to 100.6 ps once
# their nets were routed again. Setup is repaired only if that cost any, and hold to the top's
# own 5 ps margin in both passes.
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set ::a0_names [a0_instance_names]
set ::blocked_drivers {}
set ::resized_in_place {}
record_row_occupancy $block
global_route -start_incremental
set resized 0
set repeaters 0
if {$mode ne "shift"} {
  set resized [upsize_to_target 97.0 92.0]
  set repeaters [channel_repeaters 97.0 BUFx12_ASAP7_75t_L]
  puts "b0: $label: slew drivers resized $resized, channel repeaters $repeaters,\
    drivers without room [dict size $::blocked_drivers]"
}

# The resizer estimates the nets that it changes from the placement, and every other net keeps
# its extracted parasitics; without that source it takes the wire-load model. The estimate must
# follow the start of the incremental route and the ladder's resizing (EST-0104 otherwise).
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
if {$mode ne "shift" && [sta::worst_slack_scene [sta::find_scene ss] max] < 0} {
  repair_timing -setup -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_gate_cloning -verbose
}
repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning -verbose

# LEGALIZATION
# Only new cells and cells resized by the repair are legalized; every other cell, and every cell
# resized in place by the ladder, is locked around the placement.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [dict get $placed $name] location master
  if {$location ne [$inst getLocation]} continue
  if {$master ne [[$inst getMaster] getName] && ![dict exists $::resized_in_place $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement 40
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net on a new, resized or moved cell is routed again, clock nets aside.
set touched {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && \
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_nets [$net getName]]} continue
    dict set touched [$net getName] $net
  }
}
# Hops among them, and hops whose load is over the limit behind the end of a ladder, are routed
# on M6 and M7 by guides of their own; the others take guides from their old routes as well.
set hops [hop_nets $touched 97.0]
set touched [dict merge $touched $hops]
# The slew rounds and the shift pass change a tenth as many cells, and routing their neighbours
# again took pins back over the limit in every round (135, 48 and 39 pins over 100 ps after the
# functional pass and the first two rounds of run r36's second attempt), so only the functional
# pass routes them.
set neighbours {}
if {$mode eq "func"} {
  set neighbours [neighbour_nets $changed $touched $clock_nets 1.0]
}
set touched [dict merge $touched $neighbours]
set old_routes [old_route_boxes [dict values $touched] [ord::microns_to_dbu 1.0]]
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
set old_guides [add_old_route_guides [dict remove $old_routes {*}[dict values $hops]]]
set hop_guide_count [hop_guides $hops]
global_connect
set channel [open $reports/b0_$label.rpt w]
puts $channel "slew drivers resized $resized, channel repeaters $repeaters"
puts $channel "drivers without room to grow [dict size $::blocked_drivers], A0 cells moved [a0_cells_moved $block]"
puts $channel "nets routed again [dict size $touched] ([dict size $neighbours] beside the others), guides from their old routes $old_guides"
puts $channel "hops on M6 and M7 [dict size $hops], their guides $hop_guide_count"
if {[dict size $touched]} {
  set drc_report $reports/b0_${label}_drc.rpt
  puts $channel "routes restarted on DRT-1231 [route_again_on_access $drc_report $reports/b0_${label}_drt.log 64]"
  set violations 0
  set drc [open $drc_report]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc
  puts $channel "router violations $violations"
}
close $channel
if {![design_is_routed -verbose]} {
  error "unrouted nets remain"
}

# The finish stage reads eco.odb; the strips stay in until then.
set result [expr {$mode eq "shift" ? "eco" : "eco_func"}]
write_db $out/$result.odb

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$result.spef
foreach corner {ss ff} {
  read_spef -corner $corner $out/$result.spef
}
report_boundary_arrivals $reports/b0_boundary_$label.rpt
set channel [open $reports/b0_$label.rpt a]
foreach {corner side check} {ss max setup ff min hold} {
  puts $channel [format "%s %s worst slack %.2f ps" $check $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]]
}
set over [llength [slew_violating_pins 100.0]]
puts $channel "input pins over 100 ps: $over"
close $channel
if {$mode ne "shift"} {
  set channel [open $out/eco_func.status w]
  puts $channel [expr {$over ? "misses" : "clean"}]
  close $channel
}
