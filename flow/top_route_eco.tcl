source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
source $::env(FLOW_DIR)/top_routing.tcl
source $::env(FLOW_DIR)/top_route_retry.tcl
source $::env(FLOW_DIR)/top_slew.tcl
read_db $::env(TOP_DIR)/route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_top_wire_rc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_DIR)/route.spef
}
set_dont_use $::env(DONT_USE_CELLS)
set_top_global_routing

set platform $::env(PLATFORM_DIR)
set reports $::env(TOP_DIR)/reports
set block [ord::get_db_block]

# ROUTED ECO
# The last misses of the routed top are mended here on its extracted wires: nets over the
# slew limit, whose drivers are resized where the ladder allows, and nets that the router left
# with a marker in the hold passes. Each such net loses its wires and is routed again alone on
# its guides, with everything else in place; a net whose driver changed gets a new guide.
set limit_ps 150.0
set marked {}
foreach pin [slew_violating_pins $limit_ps] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  dict set marked [$net getName] $net
}
set slew_nets [dict size $marked]

# A marker between a net and a partition's edge (the abstract obstructs the whole layer there)
# also gets a temporary obstruction on the marker's layer, a 0.2 um strip along that edge 2 um
# past the marker each way, so that the net is routed again clear of the edge. The strips are
# removed before the database is written.
set strips {}
set marker_boxes {}
foreach report [glob -nocomplain $reports/route_hold_*_drc.rpt] {
  set channel [open $report]
  set partition ""
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> bx1 by1 bx2 by2]} {
      lappend marker_boxes [list [ord::microns_to_dbu [expr {$bx1 - 1.0}]] [ord::microns_to_dbu [expr {$by1 - 1.0}]] \
        [ord::microns_to_dbu [expr {$bx2 + 1.0}]] [ord::microns_to_dbu [expr {$by2 + 1.0}]]]
    }
    if {[regexp {srcs:} $line]} {
      set partition ""
      foreach {all name} [regexp -all -inline {inst:(\S+)} $line] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
          set partition $inst
        }
      }
    }
    foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marked $name $net
      }
    }
    if {$partition ne "" && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
        $line -> x1 y1 x2 y2 layer]} {
      set box [$partition getBBox]
      set x1 [ord::microns_to_dbu $x1]
      set y1 [ord::microns_to_dbu $y1]
      set x2 [ord::microns_to_dbu $x2]
      set y2 [ord::microns_to_dbu $y2]
      set reach [ord::microns_to_dbu 2.0]
      set width [ord::microns_to_dbu 0.2]
      # No strip at a partition's corner, where the nets turn into the edge's pins: in run r31
      # a strip at the stitcher's south-west corner held the repair below at 29 markers after
      # eight iterations, where the same repair without it routed clean.
      set near_x [expr {abs($x1 - [$box xMin]) < $reach || abs($x2 - [$box xMax]) < $reach}]
      set near_y [expr {abs($y1 - [$box yMin]) < $reach || abs($y2 - [$box yMax]) < $reach}]
      if {$near_x && $near_y} {
        continue
      }
      if {abs($x2 - [$box xMin]) < $width} {
        set strip [list [expr {[$box xMin] - $width}] [expr {$y1 - $reach}] [$box xMin] [expr {$y2 + $reach}]]
      } elseif {abs($x1 - [$box xMax]) < $width} {
        set strip [list [$box xMax] [expr {$y1 - $reach}] [expr {[$box xMax] + $width}] [expr {$y2 + $reach}]]
      } elseif {abs($y2 - [$box yMin]) < $width} {
        set strip [list [expr {$x1 - $reach}] [expr {[$box yMin] - $width}] [expr {$x2 + $reach}] [$box yMin]]
      } elseif {abs($y1 - [$box yMax]) < $width} {
        set strip [list [expr {$x1 - $reach}] [$box yMax] [expr {$x2 + $reach}] [expr {[$box yMax] + $width}]]
      } else {
        continue
      }
      lappend strips [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$strip]
    }
  }
  close $channel
}
puts "eco: [llength $strips] strips along partition edges"

# In run r31 the functional hold pass left 29 markers in the channel west of the stitcher, at
# its corner and at three input ports, and routing the marked nets again alone stayed at 47
# markers through the router's iterations. Every signal net whose guides pass within 1 um of a
# marker is routed again as well, so that the router can move the wires around it. Clock nets
# are among them: with their routes held, the same repair stayed at 70 markers, and with them
# it routed clean in a trial on the same database. The flat timing of the final database
# gives the boundary window after it.
set region_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $marked [$net getName]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set near 0
    foreach marker $marker_boxes {
      lassign $marker x1 y1 x2 y2
      if {[$box xMax] >= $x1 && [$box xMin] <= $x2 && [$box yMax] >= $y1 && [$box yMin] <= $y2} {
        set near 1
        break
      }
    }
    if {$near} {
      dict set marked [$net getName] $net
      incr region_nets
      break
    }
  }
}
puts "eco: $region_nets nets near the markers"

puts "eco: [dict size $marked] nets, $slew_nets of them over $limit_ps ps"

set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set resized [upsize_slew_drivers $limit_ps 2]
puts "eco: drivers resized $resized"

# A hop whose slew is mostly its wire's RC stays over the limit with any driver: in run r15 a
# 99 um hop that the router took round the congested M6 over band 3 (178 um, 57 um of it on M3 in
# the channels) read 170 ps at its load behind a BUFx16f. Where a pin is still over the limit on
# the resized driver, a buffer goes where the routed path leaves a channel for a partition and
# another where it comes down into the next, and the pieces are routed again. A single buffer
# at the point that halved the path's resistance left its first piece at 161 ps once rerouted,
# routing the net at twice the width and spacing left six router markers in the channels, and
# repair_design added nothing.
set buffered 0
foreach pin [slew_violating_pins $limit_ps] {
  set name [get_full_name [get_nets -of_objects $pin]]
  set points [route_channel_points [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]]
  puts "eco: $name cut at [llength $points] points"
  set loads [list $pin]
  foreach point [lreverse $points] {
    lassign $point x y
    insert_buffer -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] -load_pins $loads \
      -buffer_cell BUFx12_ASAP7_75t_L -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_cut_$buffered
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
    set loads [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    incr buffered
  }
}
puts "eco: buffers added $buffered"

# Only the resized and new cells are legalized; every other cell is locked around the placement.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement -max_displacement 40
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && \
      [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set marked [$net getName] $net
  }
}
dict for {name net} $marked {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
check_placement -verbose
global_connect

set channel [open $reports/route_eco.rpt w]
puts $channel "nets routed again [dict size $marked] ($slew_nets over $limit_ps ps, drivers resized $resized, buffers added $buffered)"
if {[dict size $marked]} {
  route_with_access_retry $reports/route_eco
  set violations 0
  set drc [open $reports/route_eco_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $drc
  puts $channel "router violations $violations"
}
close $channel
foreach strip $strips {
  odb::dbObstruction_destroy $strip
}
if {![design_is_routed -verbose]} {
  error "unrouted nets remain"
}
write_db $::env(TOP_DIR)/eco.odb

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(TOP_DIR)/eco.spef
foreach corner {ss ff} {
  read_spef -corner $corner $::env(TOP_DIR)/eco.spef
}
report_boundary_arrivals $reports/route_boundary_eco.rpt
set channel [open $reports/route_eco.rpt a]
puts $channel "pins over $limit_ps ps after the eco: [llength [slew_violating_pins $limit_ps]]"
close $channel
