source flow/setup.tcl
source flow/reports.tcl
load_checkpoint scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# OUTLINE
# The core holds the scan netlist grown by the tree, repair and hold cells, and the macros, at
# the target utilization. A margin of four rows keeps the edge rails and their vias inside the die.
set cell_area [std_cell_area]
set macro_area 0.0
foreach macro [find_macros] {
  set master [$macro getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {($cell_area * $area_growth + $macro_area) / $core_utilization}]

# The die has the exact aspect ratio: its height is the first row multiple whose width lands on the
# site grid and leaves enough core inside the margin.
set die_height [snap_up [expr {sqrt($core_area * $aspect_height_over_width)}] $row_height]
while {1} {
  set die_width [expr {$die_height / $aspect_height_over_width}]
  set sites [expr {$die_width / $site_width}]
  if {abs($sites - round($sites)) < 1e-6 &&
      ($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin) >= $core_area} {
    break
  }
  set die_height [expr {$die_height + $row_height}]
}
set die_width [expr {round($die_width / $site_width) * $site_width}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

set sizing [open $out/reports/floorplan_sizing.rpt w]
puts $sizing [format "standard cells after scan %.1f um2, x %.2f" $cell_area $area_growth]
puts $sizing [format "macros %.1f um2" $macro_area]
puts $sizing [format "core needed %.1f um2 at %.0f%% utilization" $core_area [expr {100 * $core_utilization}]]
puts $sizing [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
close $sizing

# MACROS
# Macros are found by master; several of one master stand in a row along their edge, in name order,
# with one channel between them.
proc macros_of {master_name} {
  set found {}
  foreach macro [find_macros] {
    if {[[$macro getMaster] getName] eq $master_name} {
      lappend found $macro
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set macro_pitch_y 0.048
foreach place $macro_places {
  lassign $place master_name edge position orientation
  set macros [macros_of $master_name]
  if {![llength $macros]} {
    error "no instance of $master_name"
  }
  set master [[lindex $macros 0] getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set count [llength $macros]
  set channel [expr {[info exists macro_channel] ? $macro_channel : 0.0}]
  switch $edge {
    west - east {
      set span [expr {$count * $height + ($count - 1) * $channel}]
      set start [snap_down [expr {$core_ly + $position * $core_height - $span / 2}] $macro_pitch_y]
      set start [expr {max($core_ly, min($start, $core_uy - $span))}]
      set x [expr {$edge eq "west" ? $core_lx : $core_ux - $width}]
    }
    south - north {
      set span [expr {$count * $width + ($count - 1) * $channel}]
      set start [snap_down [expr {$core_lx + $position * $core_width - $span / 2}] $site_width]
      set start [expr {max($core_lx, min($start, $core_ux - $span))}]
      set y [expr {$edge eq "south" ? [snap_up $core_ly $macro_pitch_y] : [snap_down [expr {$core_uy - $height}] $macro_pitch_y]}]
    }
  }
  foreach macro $macros {
    if {$edge in {west east}} {
      set y $start
      set start [expr {$start + $height + $channel}]
    } else {
      set x $start
      set start [expr {$start + $width + $channel}]
    }
    place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation -exact
    $macro setPlacementStatus FIRM
  }
}

# Macro pins all lie on one side of the master: west in R0, east when mirrored.
proc pin_face {macro} {
  return [expr {[$macro getOrient] in {MY R180} ? "east" : "west"}]
}

# ROWS AND TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Soft blockages keep logic off the routing to the macro pins but admit buffers.
foreach {master_name depth} $macro_pin_blockage {
  foreach macro [macros_of $master_name] {
    set box [$macro getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set ly [expr {max($core_ly, double([$box yMin]) / $dbu - $macro_halo)}]
    set uy [expr {min($core_uy, double([$box yMax]) / $dbu + $macro_halo)}]
    if {[pin_face $macro] eq "west"} {
      set region [list [expr {$lx - $macro_halo - $depth}] $ly [expr {$lx - $macro_halo}] $uy]
    } else {
      set region [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $depth}] $uy]
    }
    create_blockage -region $region -soft
  }
}

# PINS
# Ports go on their edge in the listed order, bits in ascending order, centred on the free part of
# the edge. North and south pins are on M5 and stay clear of the M5 supply straps; every pin stays
# clear of a macro that is flush with its edge.
proc ports_matching {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend found [list -1 $name]
    } elseif {[string first "$base\[" $name] == 0 && [regexp {\[([0-9]+)\]$} $name -> bit]} {
      lappend found [list $bit $name]
    }
  }
  if {![llength $found]} {
    error "no port $base"
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc blocked {position ranges} {
  foreach range $ranges {
    if {$position >= [lindex $range 0] && $position <= [lindex $range 1]} {
      return 1
    }
  }
  return 0
}

set track_pitch 0.048
set track_offset 0.012
set pin_length 0.192
set pin_width 0.024
set clearance 0.1
# The grid's offset places the centre of a pair's first strap, so the pair starts half a strap
# width before it. Counted from the centre, pins landed 36 to 60 nm from a strap, which the
# top's router flagged as M5 spacing once its wires reached them.
set strap_columns {}
for {set x [expr {$core_lx + $strap_offset}]} {$x < $core_ux} {set x [expr {$x + $strap_pitch}]} {
  set first [expr {$x - $strap_width / 2.0}]
  lappend strap_columns [list [expr {$first - $clearance}] [expr {$first + 2 * $strap_width + $strap_spacing + $clearance}]]
}

set pin_report [open $out/reports/pins.rpt w]
foreach {edge bases} $pin_edges {
  set names {}
  foreach base $bases {
    lappend names {*}[ports_matching $base]
  }
  set horizontal [expr {$edge in {north south}}]
  set length [expr {$horizontal ? $die_width : $die_height}]
  set layer [expr {$horizontal ? "M5" : "M4"}]
  set ranges [expr {$horizontal ? $strap_columns : {}}]
  foreach macro [find_macros] {
    set box [$macro getBBox]
    set lx [expr {double([$box xMin]) / $dbu}]
    set ux [expr {double([$box xMax]) / $dbu}]
    set ly [expr {double([$box yMin]) / $dbu}]
    set uy [expr {double([$box yMax]) / $dbu}]
    set touches [dict create south [expr {$ly < $core_ly + 0.05}] north [expr {$uy > $core_uy - 0.05}] \
      west [expr {$lx < $core_lx + 0.05}] east [expr {$ux > $core_ux - 0.05}]]
    if {[dict get $touches $edge]} {
      if {$horizontal} {
        lappend ranges [list [expr {$lx - $macro_halo}] [expr {$ux + $macro_halo}]]
      } else {
        lappend ranges [list [expr {$ly - $macro_halo}] [expr {$uy + $macro_halo}]]
      }
    }
  }
  set slots {}
  for {set track $track_offset} {$track < $length - $track_offset} {set track [expr {$track + $track_pitch}]} {
    if {$track < 1.0 || $track > $length - 1.0 || [blocked $track $ranges]} continue
    lappend slots $track
  }
  set step $pin_track_step
  while {$step > 1 && [llength $names] * $step > [llength $slots]} {
    incr step -1
  }
  if {[llength $names] > [llength $slots]} {
    error "[llength $names] pins do not fit on the $edge edge"
  }
  set first [expr {([llength $slots] - ([llength $names] - 1) * $step - 1) / 2}]
  set index $first
  foreach name $names {
    set position [lindex $slots $index]
    incr index $step
    switch $edge {
      north {set location [list $position $die_height]; set size [list $pin_width $pin_length]}
      south {set location [list $position 0]; set size [list $pin_width $pin_length]}
      west {set location [list 0 $position]; set size [list $pin_length $pin_width]}
      east {set location [list $die_width $position]; set size [list $pin_length $pin_width]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    puts $pin_report [format "%-6s %-4s %9.3f  %s" $edge $layer $position $name]
  }
}
close $pin_report

report_utilization $out/reports/floorplan_utilization.rpt
save_checkpoint floorplan
