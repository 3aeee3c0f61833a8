# DETAILED ROUTE AFTER AN ECO
# The router can stop with DRT-1231 on a pin beside a new cell whose net was not touched (in a
# trial on the top, the scan enable of a register-bus flop). That net loses its wires too and the
# route runs again, at most three times. Returns the number of restarts.
proc route_again_on_access {drc_report log iterations} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      return [expr {$attempt - 1}]
    }
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$attempt >= 3 || ![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        error "DRT-1231 names $pin, which is not in the database"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      if {[$net isDoNotTouch]} {
        error "DRT-1231 names $pin on the frozen net [$net getName]"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "b0: wires of [$net getName] destroyed for $pin"
    }
  }
}

# GUIDES FROM THE OLD ROUTE
# A net that an ECO routes again loses its wires, and the global router's incremental pass often
# gives it a different path: in the top's first B0 trials, hops over a band channel that A0 had
# routed straight across on M6 (1.6 kohm) came back through the channels' M3 and round other rows
# (5.3 kohm), because the router's own picture of the unchanged nets put them where the detailed
# wires are not. The boxes of each layer's old segments, and of both layers at each via, are
# kept before the wires are destroyed and added to the net's new guides, so that the detailed
# router may take the old path where its tracks are still free. Returns a dict from net to a list
# of layer and box pairs, in database units.
proc old_route_boxes {nets margin} {
  set saved {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set here [lrange [$decoder getPoint] 0 1]
        if {[llength $last] && $layer ne ""} {
          lappend boxes $layer [list {*}$last {*}$here]
        }
        set last $here
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [$via getBottomLayer]
        set top [$via getTopLayer]
        if {[llength $last]} {
          lappend boxes $bottom [list {*}$last {*}$last] $top [list {*}$last {*}$last]
        }
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
    set rects {}
    foreach {layer points} $boxes {
      if {[$layer getRoutingLevel] < 2} continue
      lassign $points x1 y1 x2 y2
      lappend rects $layer [odb::new_Rect [expr {min($x1, $x2) - $margin}] [expr {min($y1, $y2) - $margin}] \
        [expr {max($x1, $x2) + $margin}] [expr {max($y1, $y2) + $margin}]]
    }
    if {[llength $rects]} {
      dict set saved $net $rects
    }
  }
  return $saved
}

proc add_old_route_guides {saved} {
  set count 0
  dict for {net rects} $saved {
    foreach {layer rect} $rects {
      odb::dbGuide_create $net $layer $layer $rect 0
      incr count
    }
  }
  return $count
}
