set channel_limit 12.0       ;# widest top channel, um
set keepout_size 40.0        ;# PLL keep-out square at the south-east corner, um
set keepout_top_free M6      ;# lowest layer allowed over the keep-out
set top_layer M7             ;# highest signal and supply layer of the top
set partition_top_layer M5   ;# highest layer of a partition's pins
set clock_pin_reach 10.0     ;# clk_sample and rst_sample_n stand this close to the keep-out, um

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL database: CHECK_ODB names no database"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc report {ok item detail} {
  puts [format "%s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc level {layer_name} {
  return [[$::tech findLayer $layer_name] getRoutingLevel]
}

# Strict overlap of two boxes given as {x1 y1 x2 y2} in database units.
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# Bottom and top layer of a via, whether a technology via or one the flow generated.
proc via_layers {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    if {[string match *dbSBox* $box]} {
      set via [$box getBlockVia]
    } else {
      set via [$box getVia]
    }
  }
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [box_list [$block getDieArea]]
lassign $die die_x1 die_y1 die_x2 die_y2

# PARTITIONS
set partitions {u_band0 band_channel u_band1 band_channel u_band2 band_channel
                u_band3 band_channel u_stitcher stitcher}
set boxes {}
dict for {name master} $partitions {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    report 0 "partition $name" "missing"
    continue
  }
  set ok [expr {[[$inst getMaster] getName] eq $master && [$inst getPlacementStatus] in {FIRM LOCKED COVER}
                && [$inst getOrient] eq "R0"}]
  report $ok "partition $name" "[[$inst getMaster] getName] [$inst getPlacementStatus] [$inst getOrient]"
  dict set boxes $name [box_list [$inst getBBox]]
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {[$layer getRoutingLevel] > [level $partition_top_layer]} {
          report 0 "partition pin layer" "$name/[$mterm getName] on [$layer getName]"
        }
      }
    }
  }
}
if {[dict size $boxes] != 5} {
  report 0 "partitions" "only [dict size $boxes] of 5 found, later checks are incomplete"
}

set bands {}
foreach name {u_band0 u_band1 u_band2 u_band3} {
  if {[dict exists $boxes $name]} {
    lappend bands $name
  }
}
set row_ok 1
for {set index 1} {$index < [llength $bands]} {incr index} {
  lassign [dict get $boxes [lindex $bands [expr {$index - 1}]]] wx1 wy1 wx2 wy2
  lassign [dict get $boxes [lindex $bands $index]] ex1 ey1 ex2 ey2
  if {$wy1 != $ey1 || $ex1 <= $wx2} {
    set row_ok 0
  }
}
report $row_ok "band channels in a row" "west to east in band order at one height"

# KEEP-OUT
set keepout [list [expr {$die_x2 - [ord::microns_to_dbu $keepout_size]}] $die_y1 \
                  $die_x2 [expr {$die_y1 + [ord::microns_to_dbu $keepout_size]}]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
proc covers {box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x1 <= $::keepout_x1 && $y1 <= $::keepout_y1 && $x2 >= $::keepout_x2 && $y2 >= $::keepout_y2}]
}

set found 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_list [$blockage getBBox]]]} {
    set found 1
  }
}
report $found "keep-out placement blockage" "hard, [format %.1f $keepout_size] um square at the south-east corner"

set free_level [level $keepout_top_free]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $free_level} continue
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [covers [box_list $box]]} {
      set found 1
    }
  }
  report $found "keep-out obstruction [$layer getName]" "routing blockage over the whole keep-out"
}

set inside {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  if {[overlaps [box_list [$inst getBBox]] $keepout]} {
    lappend inside [$inst getName]
  }
}
report [expr {[llength $inside] == 0}] "keep-out free of cells" "[llength $inside] inside [lrange $inside 0 4]"

# Supply and signal wiring below the free layer must stay out of the keep-out.
set low_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layers [lindex [via_layers $box] 0]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        if {[$layer getRoutingLevel] < $free_level && [overlaps [box_list $box] $keepout]} {
          incr low_shapes
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set layer [lindex [via_layers $box] 0]
      } else {
        set layer [$box getTechLayer]
      }
      set bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$layer getRoutingLevel] < $free_level && [overlaps $bounds $keepout]} {
        incr low_shapes
      }
    }
  }
}
report [expr {$low_shapes == 0}] "keep-out free of low routing" "$low_shapes shapes below $keepout_top_free inside"

# CHANNELS
# Each partition side faces the nearest partition, the keep-out or the die edge whose span
# overlaps it. That gap is a top channel and must stay within the limit.
set obstacles [dict merge $boxes [dict create keep-out $keepout]]
set limit [ord::microns_to_dbu $channel_limit]
dict for {name box} $boxes {
  lassign $box x1 y1 x2 y2
  foreach side {west east south north} {
    switch $side {
      west  { set gap [expr {$x1 - $die_x1}]; set facing "die edge" }
      east  { set gap [expr {$die_x2 - $x2}]; set facing "die edge" }
      south { set gap [expr {$y1 - $die_y1}]; set facing "die edge" }
      north { set gap [expr {$die_y2 - $y2}]; set facing "die edge" }
    }
    dict for {other other_box} $obstacles {
      if {$other eq $name} continue
      lassign $other_box ox1 oy1 ox2 oy2
      set across [expr {$side in {west east} ? ($oy1 < $y2 && $y1 < $oy2) : ($ox1 < $x2 && $x1 < $ox2)}]
      if {!$across} continue
      switch $side {
        west  { set distance [expr {$x1 - $ox2}] }
        east  { set distance [expr {$ox1 - $x2}] }
        south { set distance [expr {$y1 - $oy2}] }
        north { set distance [expr {$oy1 - $y2}] }
      }
      if {$distance >= 0 && $distance < $gap} {
        set gap $distance
        set facing $other
      } elseif {$distance < 0 && [overlaps $box $other_box]} {
        set gap $distance
        set facing "$other (overlap)"
      }
    }
    report [expr {$gap >= 0 && $gap <= $limit}] "channel $name $side" \
      [format "%.3f um to %s" [um $gap] $facing]
  }
}

# PINS
proc pin_box {bterm} {
  set result {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend result [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
    }
  }
  return $result
}

proc edge_of {box} {
  lassign $box x1 y1 x2 y2
  if {$x1 == $::die_x1} { return west }
  if {$x2 == $::die_x2} { return east }
  if {$y1 == $::die_y1} { return south }
  if {$y2 == $::die_y2} { return north }
  return none
}

set side_errors {}
set layer_errors {}
set band_spans {}
set wideband_ok 1
set top_level [level $top_layer]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set shapes [pin_box $bterm]
  if {![llength $shapes]} {
    lappend side_errors "$port unplaced"
    continue
  }
  foreach shape $shapes {
    if {[level [lindex $shape 4]] > $top_level} {
      lappend layer_errors "$port on [lindex $shape 4]"
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shape [lindex $shapes 0]
  set edge [edge_of $shape]
  set center [expr {([lindex $shape 0] + [lindex $shape 2]) / 2}]
  if {[regexp {^adc([0-3])_} $port -> band]} {
    set expected south
    set owner [lindex $bands $band]
    if {$owner ne ""} {
      lassign [dict get $boxes $owner] bx1 by1 bx2 by2
      if {$center < $bx1 || $center > $bx2} {
        lappend side_errors "$port not under u_band$band"
      }
    }
    dict lappend band_spans $band $center
  } elseif {[string match wb_* $port]} {
    set expected north
    if {[dict exists $boxes u_stitcher]} {
      lassign [dict get $boxes u_stitcher] sx1 sy1 sx2 sy2
      if {$center < $sx1 || $center > $sx2} {
        set wideband_ok 0
      }
    }
  } elseif {$port in {clk_sample rst_sample_n}} {
    set expected south
    if {$center > $keepout_x1 || $keepout_x1 - $center > [ord::microns_to_dbu $clock_pin_reach]} {
      lappend side_errors "$port not beside the keep-out"
    }
  } elseif {[regexp {^(ahb_|irq$|clk_fabric$|rst_fabric_n$|scan_|test_mode$)} $port]} {
    set expected west
  } else {
    set expected none
  }
  if {$edge ne $expected} {
    lappend side_errors "$port on $edge, expected $expected"
  }
  if {$edge eq "south" && [overlaps [lrange $shape 0 3] $keepout]} {
    lappend side_errors "$port inside the keep-out"
  }
}
report [expr {[llength $side_errors] == 0}] "pin sides" "[llength $side_errors] errors [lrange $side_errors 0 5]"
report $wideband_ok "wideband pins over the stitcher" "wb_* within the stitcher's span"

set order_ok [expr {[dict size $band_spans] == 4}]
for {set band 1} {$band < 4} {incr band} {
  if {![dict exists $band_spans $band] || ![dict exists $band_spans [expr {$band - 1}]]} continue
  set west_max [tcl::mathfunc::max {*}[dict get $band_spans [expr {$band - 1}]]]
  set east_min [tcl::mathfunc::min {*}[dict get $band_spans $band]]
  if {$west_max >= $east_min} {
    set order_ok 0
  }
}
report $order_ok "converter pin order" "adc0 to adc3 west to east"

# ROUTING LAYERS
report [expr {[llength $layer_errors] == 0}] "pin layers" "[llength $layer_errors] above $top_layer [lrange $layer_errors 0 5]"

set high 0
set wire_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wire_count
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set layer [lindex [via_layers $box] 1]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        incr high
      }
    }
  }
}
report [expr {$high == 0}] "signal routing layers" "$high shapes above $top_layer in $wire_count routed nets"

foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    report 0 "supply $supply" "no net"
    continue
  }
  set highest 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set layer [lindex [via_layers $box] 1]
      } else {
        set layer [$box getTechLayer]
      }
      set highest [expr {max($highest, [$layer getRoutingLevel])}]
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach shape [pin_box $bterm] {
      lappend pin_layers [lindex $shape 4]
    }
  }
  set pin_layers [lsort -unique $pin_layers]
  report [expr {$highest == $top_level && $pin_layers eq $top_layer}] "supply $supply" \
    "straps up to level $highest, pins on $pin_layers"
}

# SCAN
# Chains 0 to 19 pass straight through the top to a partition's own chain; the top's flops
# form chain 20 on clk_fabric and chain 21 on clk_sample. Every load that a scan input reaches
# through buffers must be a scan input of a flop or a partition, which is what lets functional
# mode leave the scan ports' setup unchecked.
set partition_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  set owner [expr {$chain < 16 ? "u_band[expr {$chain / 4}]" : "u_stitcher"}]
  dict set partition_chains $chain [list $owner [expr {$chain % 4}]]
}
set own_chains {20 clk_fabric 21 clk_sample}
set sync_first {*stage1*}

proc buffered_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc buffered_driver {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    if {[lsearch -exact [lmap bterm [$current getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The clock port that reaches a clock pin through buffers, inverters and clock gates. On the
# finished layout the path runs through the clock tree's buffers up to the port's own net.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 128 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set stray_loads {}
for {set chain 0} {$chain < 22} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    report 0 "scan chain $chain" "port missing"
    continue
  }
  foreach load [buffered_loads [$in_port getNet]] {
    set master [[$load getInst] getMaster]
    set pin [[$load getMTerm] getName]
    if {!([string match SDFH* [$master getName]] && $pin eq "SI") && !([$master isBlock] && [string match scan_in* $pin])} {
      lappend stray_loads "scan_in\[$chain\] -> [pin_name $load]"
    }
  }
  if {[dict exists $partition_chains $chain]} {
    lassign [dict get $partition_chains $chain] owner bit
    set loads [lmap load [buffered_loads [$in_port getNet]] {pin_name $load}]
    set driver [buffered_driver [$out_port getNet]]
    set driver_name [expr {$driver eq "" ? "nothing" : [pin_name $driver]}]
    report [expr {$loads eq [list "$owner/scan_in\[$bit\]"] && $driver_name eq "$owner/scan_out\[$bit\]"}] \
      "scan chain $chain" "to [join $loads {, }], from $driver_name"
    continue
  }

  # Own chain: walk from the input through each flop's QN to the output.
  set clock [dict get $own_chains $chain]
  set net [$in_port getNet]
  set length 0
  set broken ""
  set last ""
  set ends 0
  while {1} {
    set flops {}
    foreach load [buffered_loads $net] {
      if {[[$load getMTerm] getName] eq "SI"} {
        lappend flops [$load getInst]
      }
    }
    if {[llength $flops] == 0} {
      set ends [reaches_port $net "scan_out\[$chain\]"]
      break
    }
    if {[llength $flops] > 1} {
      set broken "[llength $flops] scan inputs on [$net getName]"
      break
    }
    set flop [lindex $flops 0]
    if {[info exists seen([$flop getName])]} {
      set broken "[$flop getName] seen twice"
      break
    }
    set seen([$flop getName]) 1
    if {[clock_port [$flop findITerm CLK]] ne $clock} {
      set broken "[$flop getName] clocked from [clock_port [$flop findITerm CLK]]"
      break
    }
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {$broken eq "" && !$ends} {
    set broken "last net does not reach scan_out\[$chain\]"
  }
  set end_ok [expr {$last ne "" && ![string match $sync_first [$last getName]]}]
  report [expr {$broken eq "" && $end_ok}] "scan chain $chain" \
    "$length flops on $clock[expr {$broken ne "" ? ", $broken" : ""}][expr {$last ne "" ? ", ends on [$last getName]" : ""}]"
}

set plain {}
set asynchronous {}
set scan_total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_total
    if {![info exists seen([$inst getName])]} {
      lappend plain [$inst getName]
    }
  } elseif {[string match DFFASRHQN* [$master getName]]} {
    lappend asynchronous [$inst getName]
  } else {
    lappend plain [$inst getName]
  }
}
# The two asynchronous stages of the sample reset synchronizer have no scan twin.
report [expr {[llength $plain] == 0 && [llength $asynchronous] <= 2}] "top flops on a chain" \
  "$scan_total scan flops, [llength $asynchronous] asynchronous reset stages off the chains[expr {[llength $plain] ? ", also off: [lrange $plain 0 5]" : ""}]"
report [expr {[llength $stray_loads] == 0}] "scan inputs reach scan pins only" \
  "[llength $stray_loads] other loads [lrange $stray_loads 0 3]"

puts "$failures failed"
exit [expr {$failures ? 1 : 0}]
