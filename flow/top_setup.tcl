# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners ss ff
foreach lib $::env(SS_LIBS) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
  read_liberty -corner ff $lib
}

# WIRE ESTIMATES
# The partitions leave only M6 and M7 to the top's long nets and clock branches, so wires are
# estimated on those layers rather than on the platform's average.
proc set_top_wire_rc {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -signal -layers {M6 M7}
  set_wire_rc -clock -layers {M6 M7}
}

# PORT REFERENCE AT THE FAST CORNER
# The constraints count the port budgets from the register that at_mean_arrival picks, the one
# nearest the mean clock arrival at every loaded corner together. Sign-off times one corner a
# session and so takes the register nearest that corner's own mean. With both corners loaded
# the two differed by 5.7 ps at FF in run r14, and an input port path that the flow read at
# +5.1 ps of hold failed sign-off by 0.08 ps. After the tree, each port delay is therefore
# referred to the register nearest the mean at FF, as sign-off picks it, and among those within
# 0.1 ps of it to the one nearest the mean at SS, so that hold at FF is read as sign-off reads
# it and setup at SS within a picosecond or two. A fixed 0.5 ps band around the mean found no
# register in run r19's route stage. The delays' values are the constraints' own, read back by
# write_sdc.
proc refer_ports_to_fast_mean {} {
  if {![array exists ::clock_arrival::chosen]} {
    return 0
  }
  set renamed {}
  foreach key [array names ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means ff] || ![dict exists $means ss]} {
      error "refer_ports_to_fast_mean: $clock has no mean arrival at both corners"
    }
    set offsets {}
    dict for {pin corners} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name ff] || ![dict exists $rising $name ss]} continue
      lappend offsets [list [sta::get_full_name $pin] \
        [expr {abs([dict get $rising $name ff] - [dict get $means ff])}] \
        [expr {abs([dict get $rising $name ss] - [dict get $means ss])}]]
    }
    if {![llength $offsets]} {
      error "refer_ports_to_fast_mean: no register of $clock has an arrival at both corners"
    }
    set nearest [lindex [lsort -real -index 1 $offsets] 0 1]
    set best ""
    set best_off 1.0
    foreach entry $offsets {
      lassign $entry pin ff_off ss_off
      if {$ff_off > $nearest + 0.1e-12 || $ss_off >= $best_off} continue
      set best_off $ss_off
      set best $pin
    }
    dict set renamed $label $best
    puts [format "port reference of %s: %s (%.1f ps from the mean at SS)" $clock $best [expr {$best_off * 1e12}]]
  }
  set file [file join $::env(TOP_DIR) ports.[pid].sdc]
  write_sdc $file
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $file
  set count 0
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay .*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind pin]} continue
    if {![dict exists $renamed $pin]} continue
    set new [string map [list "\[get_pins \{$pin\}\]" "\[get_pins \{[dict get $renamed $pin]\}\]"] $line]
    if {![string match "* -add_delay *" $new]} {
      error "refer_ports_to_fast_mean: a port delay without -add_delay: $line"
    }
    eval $new
    incr count
  }
  return $count
}
