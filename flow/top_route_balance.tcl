source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
source $::env(FLOW_DIR)/top_routing.tcl
source $::env(FLOW_DIR)/top_clock_spacing.tcl
source $::env(FLOW_DIR)/top_route_retry.tcl
set input $::env(BALANCE_INPUT)
set output $::env(BALANCE_OUTPUT)
read_db $::env(TOP_DIR)/$input.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_top_wire_rc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_DIR)/$input.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set_top_global_routing

set platform $::env(PLATFORM_DIR)
set reports $::env(TOP_DIR)/reports
set block [ord::get_db_block]
sta::worst_slack_cmd max

# FLAT ARRIVALS
# The boundary registers' clock arrivals come from flat timing of this database with the
# partitions' own netlists and parasitics, one corner a session (scripts/flat_timing.tcl). The
# top's registers are grouped by the net at their clock pins and each partition's by the
# partition, whose clock pin is its handle.
proc read_flat_arrivals {file} {
  set arrivals {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {![regexp {^clk_sample\s+(.+?)\s+(-?[0-9.]+)\s+(\S+)$} $line -> group arrival pin]} continue
    if {$group eq "top other"} continue
    dict set arrivals $pin [list $group $arrival]
  }
  close $channel
  if {![dict size $arrivals]} {
    error "no clk_sample boundary arrivals in $file"
  }
  return $arrivals
}

foreach corner {slow fast} {
  set channel [open $::env(BALANCE_FLAT)/func_$corner.results]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[lindex $lines end] ne "END"} {
    error "the flat timing session at $corner did not finish"
  }
}
set slow [read_flat_arrivals $::env(BALANCE_FLAT)/func_slow.arrivals]
set fast [read_flat_arrivals $::env(BALANCE_FLAT)/func_fast.arrivals]
set groups {}
dict for {pin entry} $slow {
  lassign $entry group ss
  if {![dict exists $fast $pin]} {
    error "$pin has no fast-corner arrival"
  }
  set ff [lindex [dict get $fast $pin] 1]
  set instance [join [lrange [split $pin /] 0 end-1] /]
  if {[string match "top *" $group]} {
    set found [sta::find_instance $instance]
    if {$found eq "NULL" || $found eq ""} {
      error "no instance $instance in the database"
    }
    set inst [sta::sta_to_db_inst $found]
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    dict set handles $key [list net $net]
  } else {
    set key [lindex [split $pin /] 0]
    dict set handles $key [list partition [$block findInst $key]]
  }
  dict lappend groups $key [list $ss $ff]
}

# {key {lo_ss hi_ss lo_ff hi_ff}}
set ranges {}
dict for {key members} $groups {
  set ss [lmap member $members {lindex $member 0}]
  set ff [lmap member $members {lindex $member 1}]
  dict set ranges $key [list [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] \
    [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff]]
}

# BUFFER DELAYS
# The delay of a padding buffer at each corner is taken from the tree's own padding buffers of
# that type that drive one buffer, as the median rise from input to output on the extracted wires.
proc stage_delay {inst corner} {
  set in [rise_arrival [get_pins [$inst getName]/A] clk_sample $corner]
  set out [rise_arrival [get_pins [$inst getName]/Y] clk_sample $corner]
  if {$in eq "" || $out eq ""} {
    return ""
  }
  return [expr {$out - $in}]
}

set samples {}
foreach inst [$block getInsts] {
  if {![string match clkpad_* [$inst getName]]} continue
  set loads 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} continue
  set ss [stage_delay $inst ss]
  set ff [stage_delay $inst ff]
  if {$ss eq "" || $ff eq ""} continue
  dict lappend samples [[$inst getMaster] getName] [list $ss $ff]
}
set pads {}
foreach cell {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} {
  if {![dict exists $samples $cell] || [llength [dict get $samples $cell]] < 3} continue
  set values [dict get $samples $cell]
  set middle [expr {[llength $values] / 2}]
  set ss [lindex [lsort -real [lmap value $values {lindex $value 0}]] $middle]
  set ff [lindex [lsort -real [lmap value $values {lindex $value 1}]] $middle]
  dict set pads $cell [list $ss $ff]
  puts [format "padding %-20s %5.1f ps SS %5.1f ps FF (%d samples)" $cell $ss $ff [llength $values]]
}
if {![dict size $pads]} {
  error "no padding buffer delays measured"
}

# MOVES
# Padding a group delays every path that its registers launch, so a group takes no more padding
# at SS than its worst launched setup slack less 10 ps. In run r17 two pads on a band-bus group
# took its hop to the stitcher from +21 ps to -15 ps.
proc launched_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    foreach property {slack_max_rise slack_max_fall} {
      set slack [get_property $pin $property]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

set room {}
dict for {key handle} $handles {
  lassign $handle kind object
  set outputs {}
  if {$kind eq "net"} {
    foreach iterm [$object getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          lappend outputs [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
        }
      }
    }
  } else {
    foreach term [$object getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
        lappend outputs [sta::find_pin "[$object getName]/[[$term getMTerm] getName]"]
      }
    }
  }
  dict set room $key [expr {[launched_slack $outputs] - 10.0}]
}

# SWAPS
# The padding buffers of the tree that drive a single buffer form a chain in front of each group
# (and of each partition's clock pin). Swapping one of them for another padding cell moves its
# group by the difference of the two cells' measured delays, a few picoseconds at a time where
# a new buffer moves it by 16 to 25 ps. A chain buffer is swapped at most once a round.
proc single_load_driver {net} {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1 || [llength [$net getBTerms]] || $driver eq ""} {
    return ""
  }
  return $driver
}

set chains {}
dict for {key handle} $handles {
  lassign $handle kind object
  if {$kind eq "net"} {
    set head ""
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal]} {
        set head [$iterm getInst]
      }
    }
    if {$head eq "" || [$head findITerm A] eq "NULL"} continue
    set net [[$head findITerm A] getNet]
  } else {
    # The buffer that drives a partition's clock pin sees the partition's pin capacitance (9 to
    # 16 fF), not a buffer's, so its delay is not the measured one and it is left out.
    set net [[$object findITerm clk_sample] getNet]
    set driver [single_load_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      dict set chains $key {}
      continue
    }
    set net [[$driver findITerm A] getNet]
  }
  set chain {}
  while {$net ne "NULL"} {
    set driver [single_load_driver $net]
    if {$driver eq "" || ![string match clkpad_* [$driver getName]]} break
    if {![dict exists $pads [[$driver getMaster] getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  dict set chains $key $chain
}

# Room for an earlier clock: the worst setup slack of what the group captures, less 10 ps.
set room_earlier {}
dict for {key handle} $handles {
  lassign $handle kind object
  set inputs {}
  set insts [list $object]
  if {$kind eq "net"} {
    set insts {}
    foreach iterm [$object getITerms] {
      if {[$iterm isInputSignal]} {
        lappend insts [$iterm getInst]
      }
    }
  }
  foreach inst $insts {
    foreach term [$inst getITerms] {
      if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getNet] isSpecial]} continue
      if {[[$term getMTerm] getName] in {CLK clk_sample}} continue
      lappend inputs [sta::find_pin "[$inst getName]/[[$term getMTerm] getName]"]
    }
  }
  dict set room_earlier $key [expr {max(0.0, [launched_slack $inputs] - 10.0)}]
}

# The plan itself (scripts/balance_plan.py) searches the narrowest window that every group can
# reach at SS and FF at once, with up to three new padding buffers and two swaps a group, and
# takes the moves with the fewest edits. A greedy search, one move at a time toward the
# narrower window, stopped at 28 ps at both corners on run r23's arrivals, where such a window
# of 24 ps exists.
set plan_input $reports/${output}_plan.in
set plan_output $reports/${output}_plan.out
set channel [open $plan_input w]
dict for {cell delays} $pads {
  puts $channel "PAD $cell [join $delays]"
}
dict for {key range} $ranges {
  puts $channel [format "GROUP %s %s %.2f %.2f" $key [join $range] [dict get $room $key] [dict get $room_earlier $key]]
  foreach inst [dict get $chains $key] {
    puts $channel "CHAIN $key [$inst getName] [[$inst getMaster] getName]"
  }
}
close $channel
puts [exec python3 $::env(BALANCE_PLANNER) $plan_input $plan_output]
set moves {}
set channel [open $plan_output]
foreach line [split [string trim [read $channel]] \n] {
  set fields [split [regsub -all {\s+} [string trim $line] " "] " "]
  switch [lindex $fields 0] {
    WINDOW {
      lassign [lrange $fields 1 end] before_ss before_ff after_ss after_ff
    }
    MOVE {
      lassign [lrange $fields 1 end] key kind what name_cell
      if {$kind eq "swap"} {
        lappend moves [list $key swap [list $what $name_cell]]
      } else {
        lappend moves [list $key pad $what]
      }
    }
    default {
      error "unparsed line in $plan_output: $line"
    }
  }
}
close $channel
if {![info exists before_ss]} {
  error "$plan_output has no WINDOW line"
}
set channel [open $reports/${output}_plan.rpt w]
puts $channel [format "boundary window before %.1f ps SS %.1f ps FF, planned %.1f ps SS %.1f ps FF, %d moves" \
  $before_ss $before_ff $after_ss $after_ff [llength $moves]]
foreach move $moves {
  puts $channel "  $move"
}
close $channel
puts [format "balance: window %.1f/%.1f ps, planned %.1f/%.1f ps, %d moves" $before_ss $before_ff \
  $after_ss $after_ff [llength $moves]]

# EDITS
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set touched {}
global_route -start_incremental
set dbu [$block getDbUnitsPerMicron]
set untouched {}
set heads {}
set count [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkpad_bal_*]]
set resized {}
# A swap that leaves a clock pin over the slew floor steps back up this ladder (flow/top_clock.tcl).
set swap_ladder {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L
                 BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L
                 BUFx16f_ASAP7_75t_L}
foreach move $moves {
  lassign $move key kind what
  if {$kind eq "swap"} {
    lassign $what name cell
    set inst [$block findInst $name]
    unset_dont_touch [sta::find_instance $name]
    replace_cell [get_cells $name] $cell
    set floor [clock_slew_floor $inst $swap_ladder]
    set_dont_touch [sta::find_instance $name]
    dict set resized $name 1
    puts "balance: $name swapped to $cell for $key[expr {$floor ? ", $floor steps back up for the clock pin slew" : ""}]"
    continue
  }
  lassign [dict get $handles $key] handle object
  # A register group's padding goes in front of the buffer that drives the group, so that the
  # registers keep their strong driver: a BUFx3 driving 20 clock pins directly broke the 60 ps
  # clock slew limit at TT. A partition's goes in front of its clock pin. A second buffer for
  # one group goes in front of the first, on the routed net, since the incremental global route
  # has no segments yet for the net between them.
  if {[dict exists $heads $key]} {
    set head [dict get $heads $key]
    set pins [list [sta::find_pin "$head/A"]]
  } elseif {$handle eq "net"} {
    set group_driver ""
    foreach iterm [$object getITerms] {
      if {[$iterm isOutputSignal]} {
        set group_driver [$iterm getInst]
      }
    }
    if {$group_driver eq "" || [$group_driver findITerm A] eq "NULL"} {
      error "$key has no buffer driving it"
    }
    set pins [list [sta::find_pin "[$group_driver getName]/A"]]
    unset_dont_touch [sta::find_instance [$group_driver getName]]
    lappend untouched [$group_driver getName]
  } else {
    # A partition's first padding buffer takes the partition's pin capacitance off the wire in
    # front of it, which made the partitions' shifts in run r31's first round differ from the
    # plan by -23 to +7 ps at SS. A later one goes in front of that buffer, where it drives a
    # buffer as the measured ones do.
    set pin [get_pins [$object getName]/clk_sample]
    set driver [single_load_driver [[sta::sta_to_db_pin $pin] getNet]]
    if {$driver ne "" && [string match clkpad_bal_* [$driver getName]]} {
      set pins [list [sta::find_pin "[$driver getName]/A"]]
      unset_dont_touch [sta::find_instance [$driver getName]]
      lappend untouched [$driver getName]
    } else {
      set pins [list $pin]
    }
  }
  lassign [[sta::sta_to_db_pin [lindex $pins 0]] getAvgXY] found x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  if {[dict exists $heads $key]} {
    unset_dont_touch [sta::find_instance [dict get $heads $key]]
  }
  insert_buffer -buffer_cell $what -load_pins $pins -location $location -buffer_name clkpad_bal_$count \
    -net_name clkpad_bal_net_$count
  incr count
  if {[dict exists $heads $key]} {
    set_dont_touch [sta::find_instance [dict get $heads $key]]
  }
  # The resizer may add a suffix to the names it is given, so the new buffer is found from its
  # load.
  set net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pad [[$iterm getInst] getName]
      set_dont_touch [sta::find_instance $pad]
      dict set heads $key $pad
      puts "balance: $pad ($what) in front of $key"
    }
  }
}

foreach name $untouched {
  set_dont_touch [sta::find_instance $name]
}

# Only the new cells are legalized; the rest are locked around the placement.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict exists $resized $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement 20
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && ![dict exists $resized [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "clock nets with double spacing: [apply_clock_spacing]"
global_route -end_incremental
check_placement -verbose
global_connect

set channel [open $reports/${output}.rpt w]
puts $channel "nets routed again [dict size $touched]"
if {[dict size $touched]} {
  route_with_access_retry $reports/$output
  set violations 0
  set drc [open $reports/${output}_drc.rpt]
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
write_db $::env(TOP_DIR)/$output.odb

# EXTRACTION AND NETLIST
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_DIR)/$output.spef
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(TOP_DIR)/$output.v
