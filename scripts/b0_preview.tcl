set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set level $::env(B0_LEVEL)
set corner $::env(B0_CORNER)
set prefix $::env(B0_PREFIX)
set results [open $prefix.results w]

suppress_message STA 1212
suppress_message STA 1111

# LIBRARIES
# One corner a session, as the views are written.
set suffix [dict get {slow SS fast FF} $corner]
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${suffix}_nldm_*.lib*] {
      if {[string match *250407* $lib]} continue
      read_liberty $lib
    }
  }
}
if {$level eq "sbc_top"} {
  foreach view $::env(B0_VIEWS) {
    read_liberty $view
  }
} else {
  source $root/flow/$level.cfg.tcl
  foreach macro $synth_macros {
    read_liberty $lib_dir/$macro.lib
  }
}

# DATABASE AND PARASITICS
read_db $::env(B0_ODB)
read_spef $::env(B0_SPEF)

# A driver without parasitics is a miss only when its net has loads.
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
set channel [open $prefix.annotation.rpt]
set unannotated 0
foreach line [split [read $channel] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
    incr unannotated
  }
}
close $channel
puts $results "UNANNOTATED $unannotated"

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(B0_SDC)

if {[info exists ::env(B0_EXTRA_SDC)]} {
  foreach extra $::env(B0_EXTRA_SDC) {
    puts "extra constraints $extra"
    source $extra
  }
}
set_propagated_clock [all_clocks]

# MEASUREMENT
# Hold and setup endpoints, and the nets with a pin over the transition limit, split into clock
# and data nets. The violators are read back from the report and must match the timer's count.
proc measure {label} {
  global results prefix
  foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set failing [sta::endpoint_violation_count $side]
    set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
    set endpoint -
    if {$path ne ""} {
      set endpoint [get_full_name [get_property $path endpoint]]
    }
    puts $results [format "%s %s %.2f %d %s" $label [string toupper $check] $worst $failing $endpoint]
  }
  report_checks -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
    -sort_by_slack -format end > $prefix.[string tolower $label]_hold.rpt

  set file $prefix.[string tolower $label]_transition.rpt
  report_check_types -max_slew -violators > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins 0
  set worst 0.0
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} continue
    incr pins
    set worst [expr {max($worst, $slew)}]
    # A port's net carries the port's name.
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -of_objects $pin]
    } else {
      set net [get_nets $name]
    }
    set kind data
    foreach member [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $member]} {
        set kind clock
      }
    }
    dict set nets [get_full_name $net] $kind
  }
  set counted [sta::max_slew_violation_count]
  if {$pins != $counted} {
    error "$file lists $pins pins over the transition limit, the timer counts $counted"
  }
  set data 0
  set clock 0
  dict for {net kind} $nets {
    incr $kind
  }
  puts $results [format "%s TRANSITION %d %d %d %.1f" $label $data $clock $pins $worst]
}

measure A0

# REGISTERS WITHOUT A CLOCK OR A CONSTRAINT
# Register clock pins with no clock arrival, and registers with a data pin that the timer lists as
# an unconstrained endpoint, counted as flat timing counts them for each level. The top's
# partitions are timing models with a register's checks, so their clock pins are counted apart.
proc clocked {pin} {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      if {[regexp { \^ \(clock (prop|ideal)\)} [[$paths next] tag]]} {
        $paths finish
        return 1
      }
    }
    $paths finish
  }
  return 0
}

set models {}
if {[info exists ::env(B0_MODELS)]} {
  set models $::env(B0_MODELS)
}
set registers 0
set unclocked {}
set model_pins 0
set unclocked_models {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $models} {
    incr model_pins
    if {![clocked $pin]} {
      lappend unclocked_models [get_full_name $pin]
    }
    continue
  }
  incr registers
  if {![clocked $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}

set register_cells {}
foreach cell [sta::all_registers -cells] {
  if {[get_property $cell ref_name] ni $models} {
    dict set register_cells [get_full_name $cell] 1
  }
}
check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.rpt
set channel [open $prefix.unconstrained.rpt]
set listed 0
set announced 0
set unconstrained {}
set other {}
foreach line [split [read $channel] \n] {
  if {$line eq ""} continue
  if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> announced]} continue
  if {![regexp {^  (\S+)$} $line -> name]} {
    error "unparsed line in $prefix.unconstrained.rpt: $line"
  }
  incr listed
  set pin [get_pins -quiet $name]
  set cell [expr {$pin eq "" ? "" : [get_full_name [$pin instance]]}]
  if {$cell ne "" && [dict exists $register_cells $cell]} {
    dict set unconstrained $cell 1
  } else {
    lappend other $name
  }
}
close $channel
if {$listed != $announced} {
  error "$prefix.unconstrained.rpt lists $listed unconstrained endpoints and announces $announced"
}
puts $results "UNCLOCKED $level $registers [llength $unclocked] [join [lrange $unclocked 0 2]]"
set names [dict keys $unconstrained]
puts $results "UNCONSTRAINED $level $registers [llength $names] [join [lrange $names 0 2]]"
puts $results "UNCONSTRAINED_OTHER [llength $other] [join [lrange $other 0 2]]"
puts $results "UNCLOCKED_MODELS $model_pins [llength $unclocked_models] [join [lrange $unclocked_models 0 2]]"

# B0 CONSTRAINTS
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 [current_design]
measure B0

puts $results "END"
close $results
