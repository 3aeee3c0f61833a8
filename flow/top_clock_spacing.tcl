# Sourced by the stages that route the top's clock nets (grt, route), so that a change here reruns
# none of the stages before them.

# CLOCK SPACING
# The top's clock nets are routed with twice the minimum spacing on M4 to M7, where their long
# branches run, so that no signal wire takes the track beside them. With the default rule a
# signal wire ran beside a branch for tens of microns and carried up to 9 fF of its coupling;
# the B0 stage, routing again about 4,000 nets around its new cells on run r35's top, moved such
# wires off some branches and onto others, and the boundary registers' clock arrivals spread from
# 20 to 50 ps at SS while no clock wire changed (run r37). Width stays at the minimum. Every net
# that carries a clock at the time of the call gets the rule: the tree's nets before the global
# route, and the padding buffers' nets of the balancing rounds before their routes.
proc apply_clock_spacing {} {
  set block [ord::get_db_block]
  set tech [[$block getDb] getTech]
  set rule [$block findNonDefaultRule clock_2s]
  if {$rule eq "NULL"} {
    set widths {}
    set spacings {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} continue
      set name [$layer getName]
      set factor [expr {$name in {M4 M5 M6 M7} ? 2 : 1}]
      lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
      lappend spacings $name [expr {$factor * [ord::dbu_to_microns [$layer getSpacing]]}]
    }
    create_ndr -name clock_2s -width $widths -spacing $spacings
    set rule [$block findNonDefaultRule clock_2s]
  }
  set count 0
  set nets {}
  foreach pin [get_pins -quiet -of_objects [get_cells *] -filter "direction == output"] {
    if {![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  foreach port {clk_sample clk_fabric} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      dict set nets [[$bterm getNet] getName] [$bterm getNet]
    }
  }
  dict for {name net} $nets {
    if {[$net getNonDefaultRule] eq "NULL"} {
      $net setNonDefaultRule $rule
      incr count
    }
  }
  return $count
}
