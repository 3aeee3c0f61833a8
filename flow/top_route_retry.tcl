# PIN ACCESS
# An incremental detailed route on the routed top can stop with DRT-1231 on a register's scan pin
# that has no access point, on a net that the pass did not touch (the hold pass after the thinned
# repeater runs of run r31; the first balance round once the clock legs were split). Each pin
# named so loses the wires of its instance's nets, which go back to the global router, and the
# detailed route runs again, at most three times. Sourced by the stages after detailed routing
# only, so that a change here reruns none of the stages before it.
proc route_with_access_retry {prefix} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log ${prefix}_attempt$attempt.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc ${prefix}_drc.rpt -droute_end_iter 64 -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} {
      return $attempt
    }
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set channel [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    set nets {}
    foreach {match pin} $pins {
      # The router prints the name as the database holds it, with its brackets escaped.
      set name [join [lrange [split $pin /] 0 end-1] /]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "DRT-1231 on $pin, and no instance $name"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    if {![dict size $nets]} {
      error "DRT-1231 without a pin named in $log"
    }
    puts "pin access: attempt $attempt stopped on [expr {[llength $pins] / 2}] pins, [dict size $nets] nets routed again"
    global_route -start_incremental
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
  }
  error "detailed routing still stopped with DRT-1231 after three attempts"
}
