# PARTITION CLOCK VIEWS
# Insertion delay of a partition from its clock pin to its registers, as the mean of the rising
# min_clock_tree_path and max_clock_tree_path of its view at one corner, in ps. A stand-in
# view carries none and gives 0.
proc view_latency {lib_file pin_name} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  if {![regexp -indices "pin\\s*\\(\"?$pin_name\"?\\)" $text found]} {
    error "$lib_file has no pin $pin_name"
  }
  set rest [string range $text [lindex $found 1] end]
  set next [string first "pin" $rest 1]
  if {$next > 0} {
    set rest [string range $rest 0 $next]
  }
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set at [string first $type $rest]
    if {$at < 0} continue
    if {[regexp {cell_rise[^\{]*\{\s*values\s*\(\s*"([^"]+)"} [string range $rest $at end] -> value]} {
      lappend values $value
    }
  }
  if {[llength $values] != 2} {
    return 0.0
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# {master {corner latency}} for every partition master, from the views the top is timed with.
proc partition_latencies {} {
  set latencies {}
  foreach {corner variable} {ss SS_PARTITION_LIBS ff FF_PARTITION_LIBS} {
    foreach lib_file $::env($variable) {
      set master [regsub {(_slow|_fast)?\.lib$} [file tail $lib_file] {}]
      dict set latencies $master $corner [view_latency $lib_file clk_sample]
    }
  }
  return $latencies
}

# CLOCK ARRIVALS
# Mean of the early and late arrival of a rising clock edge at a pin, at one corner, in ps.
proc rise_arrival {pin clock corner} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> path_corner path_clock]} continue
      if {$path_corner ne $corner || $path_clock ne $clock} continue
      lappend times [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
}

# Group of a top register, by the unit it belongs to.
proc register_group {name} {
  foreach {pattern group} {
    u_band_transport* "band transport" stitch* "band transport"
    u_phasor_transport* "phasor transport" phasor* "phasor transport"
    u_reg_master* "register bus" reg_* "register bus" sample_rdata* "register bus"
    u_reset_sync* "reset" u_ahb* "crossing"
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return "other"
}

# BOUNDARY ARRIVALS
# Every clk_sample register of the top and every partition's registers (clock pin arrival plus
# view latency) against one latency, at each corner. Lines starting with SPREAD give the figures.
proc report_boundary_arrivals {file {clock clk_sample}} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set latencies [partition_latencies]
  set channel [open $file w]
  set spreads {}
  foreach corner {ss ff} {
    set all {}
    set groups {}
    puts $channel "CORNER $corner"
    puts $channel [format "  %-12s %10s %10s %10s" partition "pin (ps)" "view (ps)" "regs (ps)"]
    set partitions {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} continue
      lappend partitions [$inst getName]
      set pin [get_pins [$inst getName]/clk_sample]
      set arrival [rise_arrival $pin $clock $corner]
      if {$arrival eq ""} {
        puts $channel [format "  %-12s no clock arrival" [$inst getName]]
        continue
      }
      set view [dict get $latencies [$master getName] $corner]
      set total [expr {$arrival + $view}]
      puts $channel [format "  %-12s %10.1f %10.1f %10.1f" [$inst getName] $arrival $view $total]
      lappend all $total
    }
    foreach pin [sta::all_registers -clock_pins] {
      if {[get_full_name [$pin instance]] in $partitions} continue
      set name [get_full_name $pin]
      set arrival [rise_arrival $pin $clock $corner]
      if {$arrival eq ""} continue
      dict lappend groups [register_group $name] [list $arrival $name]
      lappend all $arrival
    }
    dict for {group entries} $groups {
      set times [lmap entry $entries {lindex $entry 0}]
      set sorted [lsort -real -index 0 $entries]
      puts $channel [format "  %-18s %4d registers, %7.1f to %7.1f ps (%s to %s)" $group [llength $entries] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [lindex $sorted 0 1] [lindex $sorted end 1]]
    }
    if {[llength $all]} {
      set low [tcl::mathfunc::min {*}$all]
      set high [tcl::mathfunc::max {*}$all]
      set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
      puts $channel [format "SPREAD %s %.1f ps (%.1f to %.1f, mean %.1f, %d sinks)" $corner \
        [expr {$high - $low}] $low $high $mean [llength $all]]
      dict set spreads $corner [list [expr {$high - $low}] $low $high $mean]
    }
  }
  close $channel
  return $spreads
}

# BOUNDARY BALANCING
# Arrival groups of one clock: each partition clock pin alone, with its view latency added, and
# the top registers on each leaf net of the tree. Keys are the group's first pin name.
proc clock_sink_groups {clock} {
  set block [ord::get_db_block]
  set latencies [partition_latencies]
  set groups {}
  set partitions {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lappend partitions [$inst getName]
    set pin [get_pins [$inst getName]/clk_sample]
    set times {}
    foreach corner {ss ff} {
      set arrival [rise_arrival $pin $clock $corner]
      if {$arrival eq ""} break
      lappend times [expr {$arrival + [dict get $latencies [$master getName] $corner]}]
    }
    if {[llength $times] == 2} {
      dict set groups [get_full_name $pin] [list [list $pin] {*}$times]
    }
  }
  set leaves {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_full_name [$pin instance]] in $partitions} continue
    set times {}
    foreach corner {ss ff} {
      set arrival [rise_arrival $pin $clock $corner]
      if {$arrival eq ""} break
      lappend times $arrival
    }
    if {[llength $times] != 2} continue
    dict lappend leaves [get_full_name [$pin net]] [list $pin {*}$times]
  }
  dict for {net entries} $leaves {
    set pins [lmap entry $entries {lindex $entry 0}]
    set ss [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
    set ff [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / [llength $entries]}]
    set key [lindex [lsort [lmap pin $pins {get_full_name $pin}]] 0]
    dict set groups $key [list $pins $ss $ff]
  }
  return $groups
}

# Parasitics for the balancing rounds, from placement, from the global routes or from the
# extracted routed wires (spef). On global routes every change is legalized and its nets routed
# again before the next measurement. On extracted wires the caller routes the changes, so only
# one round is meaningful.
proc clock_round_start {parasitics} {
  if {$parasitics ne "spef"} {
    estimate_parasitics -$parasitics
  }
  sta::worst_slack_cmd max
  if {$parasitics eq "global_routing"} {
    global_route -start_incremental
  }
}

proc clock_round_end {parasitics} {
  detailed_placement -max_displacement 40
  if {$parasitics eq "global_routing"} {
    global_route -end_incremental
  }
}

# Delays every group of early sinks toward the latest one with buffers in front of the group, a
# round at a time, until every group is within the tolerance. The FF arrival counts as much as
# the SS one, scaled by the ratio of buffer delay between the corners, because a buffer adds
# delay at both. A group is never delayed past the latest, since that would move the target;
# each buffer type's delay starts high and is measured in every round.
proc balance_clock_sinks {clock rounds tolerance ratio {parasitics placement}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set delays {BUFx4_ASAP7_75t_L 40.0 BUFx6f_ASAP7_75t_L 34.0 BUFx8_ASAP7_75t_L 30.0 BUFx12_ASAP7_75t_L 26.0}
  if {![info exists ::clock_pads]} {
    set ::clock_pads 0
  }
  set inserted 0
  set previous {}
  for {set round 1} {$round <= $rounds} {incr round} {
    clock_round_start $parasitics
    set groups [clock_sink_groups $clock]
    set late_ss [tcl::mathfunc::max {*}[lmap {key group} $groups {lindex $group 1}]]
    set late_ff [tcl::mathfunc::max {*}[lmap {key group} $groups {lindex $group 2}]]

    set measured {}
    dict for {key change} $previous {
      lassign $change cells before
      if {![dict exists $groups $key] || [llength $cells] != 1} continue
      lassign [dict get $groups $key] pins ss ff
      dict lappend measured [lindex $cells 0] \
        [expr {(($ss - [lindex $before 0]) + $ratio * ($ff - [lindex $before 1])) / 2.0}]
    }
    dict for {cell values} $measured {
      dict set delays $cell [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    set previous {}
    set largest [lindex [lsort -real -decreasing [dict values $delays]] 0]

    set worst 0.0
    dict for {key group} $groups {
      lassign $group pins ss ff
      set deficit [expr {(($late_ss - $ss) + $ratio * ($late_ff - $ff)) / 2.0}]
      set worst [expr {max($worst, $deficit)}]
      if {$deficit <= $tolerance} continue
      set cells {}
      set remaining $deficit
      while {$remaining > $largest + $tolerance} {
        lappend cells [lindex [lsort -stride 2 -index 1 -real -decreasing $delays] 0]
        set remaining [expr {$remaining - $largest}]
      }
      set best ""
      set best_error $remaining
      dict for {cell delay} $delays {
        set error [expr {$remaining - $delay}]
        if {$error >= -$tolerance / 2.0 && abs($error) < $best_error} {
          set best $cell
          set best_error [expr {abs($error)}]
        }
      }
      if {$best ne ""} {
        lappend cells $best
      }
      if {![llength $cells]} continue
      set x 0
      set y 0
      foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
      set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
      foreach cell $cells {
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
          -buffer_name clkpad_$::clock_pads -net_name clkpad_net_$::clock_pads
        incr ::clock_pads
        incr inserted
      }
      dict set previous $key [list $cells [list $ss $ff]]
    }
    clock_round_end $parasitics
    puts [format "balance round %d: %d groups, latest %.1f ps SS %.1f ps FF, largest deficit %.1f ps, %d buffers so far" \
      $round [dict size $groups] $late_ss $late_ff $worst $::clock_pads]
    puts "  buffer delays: $delays"
    if {![dict size $previous]} break
  }
  return $inserted
}

# CLOCK PIN SLEW FLOOR
# Sign-off holds every register clock pin to 60 ps at TT. The trim and the balance size a padding
# buffer by its delay alone, and a trim round of run r38 took a buffer driving 21 transport
# registers from BUFx5 down to BUFx3, whose pins read 66.6 ps at TT (91.8 ps at SS). A padding
# buffer that is made smaller is stepped back up its ladder until the slowest pin it drives reads
# at most the target at SS on the session's parasitics; 75 ps at SS is about 54 ps at TT for these
# nets (the ratio of the two corners on that net is 1.38). Returns the steps taken back.
set ::clock_pin_slew_target_ps 75.0
proc clock_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set pin [sta::find_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq ""} continue
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

proc clock_slew_floor {inst ladder} {
  set steps 0
  while {[clock_load_slew $inst] > $::clock_pin_slew_target_ps} {
    set index [lsearch -exact $ladder [[$inst getMaster] getName]]
    if {$index < 0 || $index >= [llength $ladder] - 1} break
    replace_cell [get_cells [$inst getName]] [lindex $ladder [expr {$index + 1}]]
    incr steps
  }
  return $steps
}

# Fine trim of the balance: the last padding buffer of each group is resized one or more steps
# along a ladder from slow to fast, toward the latest group that has no padding, or toward the
# median group where every group has some.
proc trim_clock_sinks {clock rounds tolerance ratio {parasitics placement}} {
  set block [ord::get_db_block]
  set ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
              BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
              BUFx16f_ASAP7_75t_L}
  for {set round 1} {$round <= $rounds} {incr round} {
    clock_round_start $parasitics
    set padded {}
    set free {}
    dict for {key group} [clock_sink_groups $clock] {
      lassign $group pins ss ff
      set blended [expr {($ss + $ratio * $ff) / 2.0}]
      set driver [sta::sta_to_db_inst [[lindex [get_pins -of_objects [[lindex $pins 0] net] -filter "direction == output"] 0] instance]]
      if {[string match clkpad_* [$driver getName]]} {
        dict set padded $key [list $driver $blended]
      } else {
        lappend free $blended
      }
    }
    if {![dict size $padded]} {
      clock_round_end $parasitics
      break
    }
    set all [lsort -real [concat $free [lmap {key entry} $padded {lindex $entry 1}]]]
    set target [lindex $all [expr {[llength $all] / 2}]]
    if {[llength $free]} {
      set target [tcl::mathfunc::max {*}$free]
    }
    set changed 0
    set floored 0
    dict for {key entry} $padded {
      lassign $entry driver blended
      set error [expr {$blended - $target}]
      if {abs($error) <= $tolerance} continue
      set index [lsearch -exact $ladder [[$driver getMaster] getName]]
      if {$index < 0} continue
      set steps [expr {min(3, max(1, int(abs($error) / 5.0)))}]
      set index [expr {$error > 0 ? min([llength $ladder] - 1, $index + $steps) : max(0, $index - $steps)}]
      set cell [lindex $ladder $index]
      if {$cell eq [[$driver getMaster] getName]} continue
      replace_cell [get_cells [$driver getName]] $cell
      incr changed
      if {$error < 0} {
        incr floored [clock_slew_floor $driver $ladder]
      }
    }
    clock_round_end $parasitics
    puts [format "trim round %d: target %.1f ps, %d padding buffers resized, %d steps back for the clock pin slew" \
      $round $target $changed $floored]
    if {!$changed} break
  }
}

# TREE BUFFER PLACEMENT
# The tree builder puts each branch buffer at the centre of its subtree, which often lies over a
# partition; legalized into the nearest channel, a buffer could end up across band 3 from all
# its loads, and the leaf buffers' inputs there came out at 220 to 230 ps after routing. Each
# branch buffer is moved here, children first, to the median of its driver and loads, x and y
# taken apart. A median inside a partition (with its 1 um halo) or a placement blockage moves
# to the outside point, beside one of the box's four edges, with the least wire to the same
# pins. Leaf buffers stay at their clusters, and the tree builder's dummy loads follow their
# driver. Returns the number of buffers moved.
proc clock_pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc clock_median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc place_tree_buffers {{passes 2}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set halo [ord::microns_to_dbu 1.0]
  set margin [ord::microns_to_dbu 0.6]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Branch buffers with their output nets, deepest first: a buffer's depth is one more than the
  # deepest tree buffer it drives.
  set branches {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match clkbuf_leaf_* $name]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set branches $name [list $inst [$iterm getNet]]
      }
    }
  }
  set depth {}
  clock_tree_depth $branches depth
  set order [lsort -command [list clock_depth_compare $depth] [dict keys $branches]]

  set moved 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    foreach name $order {
      lassign [dict get $branches $name] inst net
      set xs {}
      set ys {}
      set pins {}
      set dummies {}
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
          continue
        }
        lappend pins [clock_pin_xy $iterm]
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
          if {[$driver isOutputSignal]} {
            lappend pins [clock_pin_xy $driver]
          }
        }
        foreach bterm [[$iterm getNet] getBTerms] {
          set box [[lindex [$bterm getBPins] 0] getBBox]
          lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
      }
      if {[llength $pins] < 2} continue
      set x [clock_median [lmap pin $pins {lindex $pin 0}]]
      set y [clock_median [lmap pin $pins {lindex $pin 1}]]
      lassign [clock_outside_point $x $y $boxes $pins $core $margin] x y
      set master [$inst getMaster]
      set new_x [expr {$x - [$master getWidth] / 2}]
      set new_y [expr {$y - [$master getHeight] / 2}]
      lassign [$inst getLocation] old_x old_y
      if {abs($new_x - $old_x) + abs($new_y - $old_y) < [ord::microns_to_dbu 2.0]} continue
      $inst setLocation $new_x $new_y
      $inst setPlacementStatus PLACED
      # The tree builder's dummy loads go with their driver.
      foreach dummy $dummies {
        $dummy setLocation $new_x $new_y
        $dummy setPlacementStatus PLACED
      }
      if {$pass == 0} {
        incr moved
      }
    }
  }
  return $moved
}

proc clock_tree_depth {branches depth_var} {
  upvar $depth_var depth
  set changed 1
  dict for {name entry} $branches {
    dict set depth $name 0
  }
  while {$changed} {
    set changed 0
    dict for {name entry} $branches {
      lassign $entry inst net
      foreach iterm [$net getITerms] {
        set load [[$iterm getInst] getName]
        if {$load ne $name && [dict exists $branches $load] && [dict get $depth $load] + 1 > [dict get $depth $name]} {
          dict set depth $name [expr {[dict get $depth $load] + 1}]
          set changed 1
        }
      }
    }
  }
}

proc clock_depth_compare {depth a b} {
  return [expr {[dict get $depth $a] - [dict get $depth $b]}]
}

# Sum of Manhattan distances from a point to a list of pins.
proc clock_wire {x y pins} {
  set total 0
  foreach pin $pins {
    lassign $pin px py
    incr total [expr {abs($px - $x) + abs($py - $y)}]
  }
  return $total
}

proc clock_outside_point {x y boxes pins core margin} {
  set inside {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set inside $box
      break
    }
  }
  if {![llength $inside]} {
    return [list $x $y]
  }
  lassign $inside x1 y1 x2 y2
  set best {}
  set best_wire {}
  foreach candidate [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
                          [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]] {
    lassign $candidate cx cy
    if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} continue
    set blocked 0
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$cx > $bx1 && $cx < $bx2 && $cy > $by1 && $cy < $by2} {
        set blocked 1
        break
      }
    }
    if {$blocked} continue
    set wire [clock_wire $cx $cy $pins]
    if {![llength $best] || $wire < $best_wire} {
      set best $candidate
      set best_wire $wire
    }
  }
  if {![llength $best]} {
    return [list $x $y]
  }
  return $best
}

# CLOCK LEGS
# B0 holds every pin to 100 ps at SS, the frozen tree's too. A tree net whose far loads read more
# than the target at SS gets a buffer halfway to them, so that no clock pin of A0 is left over
# B0's figure (run r31's clknet_1_0_1_clk_sample runs 161 um on M6 from its BUFx12 to a pad
# 123 um away, 124.7 ps at SS; a BUFx24 there still gives 114.4 ps). Returns the number of
# buffers.
proc split_clock_legs {target_ps {rounds 2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set legs {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input"} continue
      if {![sta::is_clock $pin]} continue
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $target_ps} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]]} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
      dict lappend legs [$net getName] [list $pin $iterm $driver]
    }
    if {![dict size $legs]} break
    dict for {name loads} $legs {
      set pins {}
      set x 0.0
      set y 0.0
      foreach load $loads {
        lassign $load pin iterm driver
        lappend pins $pin
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
      }
      set x [expr {$x / [llength $loads]}]
      set y [expr {$y / [llength $loads]}]
      lassign [$driver getAvgXY] found dx dy
      set location [list [expr {($x + $dx) / 2.0 / $dbu}] [expr {($y + $dy) / 2.0 / $dbu}]]
      puts "clock leg: $name, [llength $pins] loads over $target_ps ps, buffer at $location"
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name clkbuf_leg_$inserted -net_name clknet_leg_$inserted
      incr inserted
    }
    detailed_placement -max_displacement 40
  }
  return $inserted
}
