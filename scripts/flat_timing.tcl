set root [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corner $::env(FLAT_CORNER)
set prefix $::env(FLAT_PREFIX)
set results [open $prefix.results w]

suppress_msg 1212
suppress_msg 1111

# LIBRARIES
# One corner a session, so that every clock latency comes from one set of views.
set suffix [dict get {slow SS fast FF} $corner]
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${suffix}_nldm_*.lib*] {
      if {[string match *250407* $lib]} continue
      read_liberty $lib
    }
  }
}
set macros {}
foreach level {band_channel stitcher} {
  source $root/flow/$level.cfg.tcl
  lappend macros {*}$synth_macros
}
foreach macro [lsort -unique $macros] {
  read_liberty $lib_dir/$macro.lib
}

# NETLISTS
# Each partition netlist holds its one module, which links below every instance of it.
read_verilog $::env(FLAT_BAND_NETLIST)
read_verilog $::env(FLAT_STITCHER_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design sbc_top

set partitions {u_band0 band u_band1 band u_band2 band u_band3 band u_stitcher stitcher}
foreach {instance kind} $partitions {
  if {[get_cells -quiet $instance] eq ""} {
    error "no instance $instance in the top netlist"
  }
}

# PARASITICS
# The reader joins each boundary net's top and partition networks at the partition pin.
read_spef $::env(FLAT_TOP_SPEF)
foreach {instance kind} $partitions {
  read_spef -path $instance $::env(FLAT_[string toupper $kind]_SPEF)
}
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt

# A driver without parasitics is a miss only when its net has loads.
set channel [open $prefix.annotation.rpt]
set unannotated {}
foreach line [split [read $channel] \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  set loads [get_fanout -from $driver -flat -pin_levels 1]
  if {[llength $loads] > 1} {
    lappend unannotated $name
  }
}
close $channel

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  foreach extra $::env(FLAT_EXTRA_SDC) {
    puts "extra constraints $extra"
    source $extra
  }
}
set_propagated_clock [all_clocks]

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set endpoint -
  if {$path ne ""} {
    set endpoint [get_full_name [get_property $path endpoint]]
  }
  puts $results [format "SLACK %s %.2f %d %s" $check $worst $failing $endpoint]
  report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} > $prefix.$check.rpt
  report_checks -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 \
    -sort_by_slack -format end > $prefix.$check.failing.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.rpt

# CLOCK ARRIVALS
# {clock ps}: mean of the early and late arrival of the rising edge at a clock pin. A pin whose
# clock is ideal, for example below a set_clock_latency, is timed with the latency from the
# constraints rather than its arrival, so it is counted apart.
proc rise_arrivals {pin} {
  global ideal_pins
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} continue
      if {$kind eq "ideal"} {
        dict set ideal_pins [get_full_name $pin] $clock
        continue
      }
      dict lappend times $clock [sta::time_sta_ui [$path arrival]]
    }
    $paths finish
  }
  return [dict map {clock values} $times {
    expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2.0}
  }]
}

proc owner {pin} {
  return [get_full_name [$pin instance]]
}

proc level_of {name} {
  global partitions
  set instance [lindex [split $name /] 0]
  if {$instance ne $name && [dict exists $partitions $instance]} {
    return $instance
  }
  return sbc_top
}

# Partition port registers: those that drive a partition output and those that take a partition
# input, scan and clock ports aside. The band and phasor buses form the transport groups.
set groups {}
foreach {instance kind} $partitions {
  foreach pin [get_pins $instance/*] {
    set port [get_name $pin]
    if {[regexp {^(scan_|clk_)} $port]} continue
    set group "$instance port"
    if {[regexp {^(band|phasor)} $port]} {
      set group "$instance transport"
    }
    if {[get_property $pin direction] eq "output"} {
      set registers [get_fanin -to $pin -startpoints_only -flat]
    } else {
      set registers [get_fanout -from $pin -endpoints_only -flat]
    }
    foreach register $registers {
      if {[string first / [get_full_name $register]] < 0} continue
      dict set groups [owner $register] $group
    }
  }
}

# Top registers by unit, with the names the top flow groups them by.
proc top_group {name} {
  foreach {pattern group} {
    u_band_transport* "top transport" stitch* "top transport"
    u_phasor_transport* "top transport" phasor* "top transport"
    u_reg_master* "top register bus" reg_* "top register bus" sample_rdata* "top register bus"
    u_reset_sync* "top reset" u_ahb* "top crossing"
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return "top other"
}

sta::worst_slack_cmd max
set arrivals [open $prefix.arrivals w]
set registers {}
set unclocked {}
set ideal_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set name [owner $pin]
  dict incr registers [level_of $name]
  set found [rise_arrivals $pin]
  if {![dict size $found]} {
    if {![dict exists $ideal_pins [get_full_name $pin]]} {
      dict lappend unclocked [level_of $name] [get_full_name $pin]
    }
    continue
  }
  set group ""
  if {[string first / $name] < 0} {
    set group [top_group $name]
  } elseif {[dict exists $groups $name]} {
    set group [dict get $groups $name]
  }
  dict for {clock arrival} $found {
    set entry [list $arrival [get_full_name $pin]]
    dict lappend all $clock $entry
    if {$group eq ""} continue
    dict lappend boundary $clock $entry
    dict lappend by_group "$clock $group" $entry
    if {[string match *transport $group]} {
      dict lappend transport $clock $entry
    }
    puts $arrivals [format "%-11s %-22s %8.1f  %s" $clock $group $arrival [get_full_name $pin]]
  }
}
close $arrivals

# REGISTERS WITHOUT A CLOCK OR A CONSTRAINT
# Per level: register clock pins with no clock arrival, and registers with a data pin that the
# timer lists as an unconstrained endpoint. Other unconstrained endpoints are counted apart.
set register_cells {}
foreach cell [sta::all_registers -cells] {
  dict set register_cells [get_full_name $cell] 1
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
  set cell [expr {$pin eq "" ? "" : [owner $pin]}]
  if {$cell ne "" && [dict exists $register_cells $cell]} {
    dict set unconstrained [level_of $cell] $cell 1
  } else {
    lappend other $name
  }
}
close $channel
if {$listed != $announced} {
  error "$prefix.unconstrained.rpt lists $listed unconstrained endpoints and announces $announced"
}
foreach {instance kind} [list sbc_top top {*}$partitions] {
  set total [expr {[dict exists $registers $instance] ? [dict get $registers $instance] : 0}]
  set names [expr {[dict exists $unclocked $instance] ? [dict get $unclocked $instance] : {}}]
  puts $results "UNCLOCKED $instance $total [llength $names] [join [lrange $names 0 2]]"
  set names [expr {[dict exists $unconstrained $instance] ? [dict keys [dict get $unconstrained $instance]] : {}}]
  puts $results "UNCONSTRAINED $instance $total [llength $names] [join [lrange $names 0 2]]"
}
puts $results "UNCONSTRAINED_OTHER [llength $other] [join [lrange $other 0 2]]"

proc spread_line {label entries} {
  set sorted [lsort -real -index 0 $entries]
  lassign [lindex $sorted 0] low low_pin
  lassign [lindex $sorted end] high high_pin
  return [format "%s %.1f %d %.1f %.1f %s %s" $label [expr {$high - $low}] [llength $entries] \
    $low $high $low_pin $high_pin]
}

puts $results "IDEAL [dict size $ideal_pins] [lrange [dict keys $ideal_pins] 0 4]"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference -
  foreach key [array names ::clock_arrival::chosen $name,*] {
    set reference [string range $key [string length $name,] end]
  }
  puts $results [format "MEAN %s %.1f %s" $name [mean_clock_arrival $name] $reference]
}
foreach name {all boundary transport} {
  if {![info exists $name]} continue
  dict for {clock entries} [set $name] {
    puts $results [spread_line "SKEW $name $clock" $entries]
  }
}
if {[info exists by_group]} {
  foreach key [lsort [dict keys $by_group]] {
    puts $results [spread_line "GROUP [string map {" " :} $key]" [dict get $by_group $key]]
  }
}

# TOP HOLD BUFFERS
# Buffers that hold repair named hold<N> among the top's own cells, by Liberty area.
set top_area 0.0
set hold_area 0.0
set hold_count 0
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} continue
  set area [get_property [get_property $cell liberty_cell] area]
  set top_area [expr {$top_area + $area}]
  if {[regexp {^hold[0-9]+$} [get_name $cell]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
puts $results [format "TOP_HOLD %d %.2f %.2f" $hold_count $hold_area $top_area]

puts $results "UNANNOTATED [llength $unannotated] [lrange $unannotated 0 9]"
puts $results "END"
close $results
