# REPEATER RUNS
# The placement's repair buffers the long buses every 100 um along their Steiner trees, many of
# them over a partition, and legalization then pulls those into the nearest channel, where they
# stand in columns a few microns apart. In run r23 the hop from band 0's transport register to
# the stitcher passed 25 repeaters, five or six in each channel between the band channels,
# 834 ps of its 1 ns at SS; that hop's setup was what stopped the boundary balancing after
# detailed routing. Each chain of single-load repeaters is walked here from its first buffer,
# and a repeater is removed wherever the buffer kept before it can drive its loads within the
# placement's 100 um rule (half-perimeter of the driver's output pin and the loads). Clock
# nets, ports and fixed cells are left alone; the tree stage's repair_design buffers again
# whatever then needs it.
proc repeater_load_points {inst} {
  set net [[$inst findITerm Y] getNet]
  set points {}
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend points [list $x $y]
  }
  return $points
}

proc removable_repeater {inst} {
  if {![regexp {^(place|wire|rebuffer|split)[0-9]+$} [$inst getName]]} {
    return 0
  }
  if {![string match BUFx* [[$inst getMaster] getName]] || [$inst isDoNotTouch] || [$inst isFixed]} {
    return 0
  }
  foreach pin {A Y} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# The single repeater that a buffer drives alone, or "".
proc next_repeater {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![removable_repeater [lindex $loads 0]]} {
    return ""
  }
  return [lindex $loads 0]
}

proc collapse_repeater_runs {limit_um} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit_um]
  # Chain heads: buffers that drive a removable repeater alone and are not themselves driven
  # alone by a buffer that does the same.
  set followed {}
  foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} continue
    set next [next_repeater $inst]
    if {$next ne ""} {
      dict set followed [$next getName] 1
    }
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {![string match BUFx* [[$inst getMaster] getName]] || [$inst findITerm Y] eq "NULL"} continue
    if {[dict exists $followed [$inst getName]] && [removable_repeater $inst]} continue
    set keep $inst
    set current [next_repeater $inst]
    while {$current ne ""} {
      lassign [[$keep findITerm Y] getAvgXY] found x y
      if {!$found} {
        lassign [$keep getLocation] x y
      }
      set points [repeater_load_points $current]
      set next [next_repeater $current]
      if {[llength $points]} {
        set xs [concat $x [lmap point $points {lindex $point 0}]]
        set ys [concat $y [lmap point $points {lindex $point 1}]]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $limit} {
          lappend removed [$current getName]
        } else {
          set keep $current
        }
      } else {
        set keep $current
      }
      set current $next
    }
  }
  # One call a buffer: a single call with four thousand names left the estimator in a state
  # that stopped the balancing below with EST-0104.
  foreach name $removed {
    remove_buffers $name
  }
  return [llength $removed]
}

