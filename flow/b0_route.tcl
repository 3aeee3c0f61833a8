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
