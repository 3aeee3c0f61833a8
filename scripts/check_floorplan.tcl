set level $::env(LEVEL)
source flow/$level.cfg.tcl
read_db $::env(ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0
set top_layer_name M5

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

# OUTLINE
set ratio [expr {double([$die dy]) / [$die dx]}]
verdict [expr {abs($ratio / $aspect_height_over_width - 1) < 0.01}] \
  [format "die %.3f x %.3f um, height/width %.3f (target %.3f)" [um [$die dx]] [um [$die dy]] $ratio $aspect_height_over_width]

# UTILIZATION
# Cells, taps and macros over the core; the target holds for the routed database, so placement must
# stay under it.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} {
    verdict 0 "[$inst getName] is not placed"
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization <= $core_utilization}] \
  [format "utilization %.1f%% (target %.0f%%)" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# MACROS
proc pin_face {orient} {
  return [expr {$orient in {MY R180} ? "east" : "west"}]
}
set facing {west east east west south west north west}
set macro_boxes {}
foreach place $macro_places {
  lassign $place master_name edge position orientation
  set found 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr found
    set box [$inst getBBox]
    lappend macro_boxes $box
    set name [$inst getName]
    verdict [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient] (wanted $orientation)"
    # Macros on the south and north edges stand on the 48 nm M4 track pitch, so that their pins
    # land on the tracks; flush there means within one such step of the core edge, inward.
    set gap [dict get [dict create west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
      south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] $edge]
    set step [expr {$edge in {south north} ? round(0.048 * $dbu) : 0}]
    verdict [expr {$gap >= 0 && $gap < max(1, $step)}] \
      [format "%s flush with the %s core edge (%.3f um in)" $name $edge [um $gap]]
    set face [pin_face [$inst getOrient]]
    verdict [expr {$face ne $edge}] "$name pins face $face, away from the $edge edge"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
  }
  verdict [expr {$found > 0}] "$found instance(s) of $master_name"
}

# KEEP-OUTS
# No standard cell within the halo of a macro, and a soft blockage at each listed pin face.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach box $macro_boxes {
    if {[$cell xMax] > [$box xMin] - $halo + 1 && [$cell xMin] < [$box xMax] + $halo - 1 &&
        [$cell yMax] > [$box yMin] - $halo + 1 && [$cell yMin] < [$box yMax] + $halo - 1} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders standard cells inside a macro halo of $macro_halo um"
foreach {master_name depth} $macro_pin_blockage {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    set face [pin_face [$inst getOrient]]
    set seen 0
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} continue
      set region [$blockage getBBox]
      set beside [expr {$face eq "west" ? [$region xMax] <= [$box xMin] && [$region xMax] >= [$box xMin] - $halo - 1 \
                                        : [$region xMin] >= [$box xMax] && [$region xMin] <= [$box xMax] + $halo + 1}]
      if {$beside && [$region yMin] < [$box yMax] && [$region yMax] > [$box yMin]} {
        set seen 1
      }
    }
    verdict $seen "soft blockage at the $face pin face of [$inst getName]"
  }
}

# PINS
proc port_edge {bterm} {
  global die
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box xMin] == [$die xMin]} { lappend edges west }
      if {[$box xMax] == [$die xMax]} { lappend edges east }
      if {[$box yMin] == [$die yMin]} { lappend edges south }
      if {[$box yMax] == [$die yMax]} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}

proc pin_position {bterm edge} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {$edge in {north south} ? [$box xMin] : [$box yMin]}]
}

set listed {}
foreach {edge bases} $pin_edges {
  set wanted_layer [expr {$edge in {north south} ? "M5" : "M4"}]
  set previous -1
  set misplaced {}
  set disordered {}
  set count 0
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list -1 $bterm]
      } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> bit]} {
        lappend bits [list $bit $bterm]
      }
    }
    if {![llength $bits]} {
      verdict 0 "port $base exists"
      continue
    }
    foreach entry [lsort -integer -index 0 $bits] {
      set bterm [lindex $entry 1]
      dict set listed [$bterm getName] 1
      incr count
      set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
      if {[port_edge $bterm] ne $edge || $layer ne $wanted_layer} {
        lappend misplaced "[$bterm getName] ([port_edge $bterm] $layer)"
        continue
      }
      set position [pin_position $bterm $edge]
      if {$position <= $previous} {
        lappend disordered [$bterm getName]
      }
      set previous $position
    }
  }
  verdict [expr {![llength $misplaced]}] "$count ports on the $edge edge on $wanted_layer[expr {[llength $misplaced] ? ": off [join [lrange $misplaced 0 9] {, }]" : ""}]"
  verdict [expr {![llength $disordered]}] "$edge ports in the listed order[expr {[llength $disordered] ? ": out of order [join [lrange $disordered 0 9] {, }]" : ""}]"
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $listed [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
verdict [expr {![llength $unlisted]}] "every signal port has an edge[expr {[llength $unlisted] ? ": not [join [lrange $unlisted 0 9] {, }]" : ""}]"

# ROUTING LAYERS
set top_level [layer_number $top_layer_name]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high "[$net getName] [$layer getName]"
      }
    }
  }
}
verdict [expr {![llength [lsort -unique $high]]}] "no supply wire above $top_layer_name[expr {[llength $high] ? ": [join [lrange [lsort -unique $high] 0 5] {, }]" : ""}]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq $top_layer_name}] "$net_name pins on $top_layer_name (found [join $layers {, }])"
}
set router_top [expr {[info exists routing_layers] ? [lindex [split $routing_layers -] 1] : ""}]
verdict [expr {$router_top eq $top_layer_name}] "flow routes signals up to $router_top (limit $top_layer_name)"

# SCAN CHAINS
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [$net getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

# Scan inputs reached from a net, through buffers that repair may have added.
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {$current eq "NULL"} continue
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend sinks $inst
      } elseif {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

proc driven_from_port {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
      return 1
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return 0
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

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
    set se [[$inst findITerm SE] getNet]
    if {![driven_from_port $se $scan_enable_port]} {
      verdict 0 "[$inst getName] scan enable on [expr {$se eq "NULL" ? "nothing" : [$se getName]}]"
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {![llength $plain_flops]}] "no flop outside the scan chains[expr {[llength $plain_flops] ? ": [join [lrange $plain_flops 0 9] {, }]" : ""}]"

set lengths {}
set all_roots {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  if {$in_port eq "NULL"} {
    verdict 0 "port $scan_in_port\[$chain\] exists"
    continue
  }
  set net [$in_port getNet]
  set roots {}
  set length 0
  set last ""
  set broken ""
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] == 0} break
    if {[llength $sinks] > 1} {
      set broken "[llength $sinks] scan inputs on [$net getName]"
      break
    }
    set flop [lindex $sinks 0]
    if {[dict get $scan_flops [$flop getName]]} {
      set broken "[$flop getName] seen twice"
      break
    }
    dict set scan_flops [$flop getName] 1
    dict set roots [clock_root [$flop findITerm CLK]] 1
    dict set all_roots [clock_root [$flop findITerm CLK]] 1
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  set ends [expr {$last ne "" && [reaches_port $net "$scan_out_port\[$chain\]"]}]
  verdict [expr {$broken eq "" && $ends}] "chain $chain: $length flops from $scan_in_port\[$chain\] to $scan_out_port\[$chain\][expr {$broken ne "" ? " ($broken)" : ""}]"
  verdict [expr {[dict size $roots] <= 1}] "chain $chain in one clock domain ([join [dict keys $roots] {, }])"
  if {$last ne ""} {
    verdict [expr {![string match $scan_sync_first [$last getName]]}] "chain $chain ends on [$last getName], no synchronizer first stage"
  }
  lappend lengths $length
}
set missing 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr missing
  }
}
verdict [expr {$missing == 0}] "every scan flop on a chain ($missing left out of [dict size $scan_flops])"
# With one clock domain the chains split its flops evenly.
if {[llength $lengths] && [dict size $all_roots] == 1} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  verdict [expr {$spread <= 1}] "chain lengths [join $lengths {, }] differ by at most one"
}

if {$failures} {
  puts "check_floorplan: $failures failure(s) in $::env(ODB)"
  exit 1
}
puts "check_floorplan: all checks pass for $::env(ODB)"
