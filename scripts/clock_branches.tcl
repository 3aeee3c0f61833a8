source $::env(FLOW_DIR)/top_setup.tcl
source $::env(FLOW_DIR)/top_clock.tcl
set stage $::env(BRANCH_STAGE)
read_db $::env(TOP_DIR)/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_top_wire_rc
set_propagated_clock [all_clocks]

# PARASITICS
# Global-route estimates at the grt stage, the stage's own extraction after detailed routing.
if {$stage eq "grt"} {
  estimate_parasitics -global_routing
} else {
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(TOP_DIR)/$stage.spef
  }
}
sta::worst_slack_cmd max

# BRANCH WALK
# From a clock pin back to the port, the rising arrival splits into the delay of the tree's
# cells (input to output) and of its nets (driver to load), at SS and FF.
proc branch_line {sink} {
  set pin [get_pins $sink]
  set stages 0
  set cell {ss 0.0 ff 0.0}
  set wire {ss 0.0 ff 0.0}
  set stage_lines {}
  while {1} {
    set driver ""
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    foreach corner {ss ff} {
      dict set wire $corner [expr {[dict get $wire $corner] + [rise_arrival $pin clk_sample $corner] \
                                   - [rise_arrival $driver clk_sample $corner]}]
    }
    set input ""
    foreach other [get_pins -of_objects [get_cells -of_objects $driver]] {
      if {[get_property $other direction] eq "input" && [rise_arrival $other clk_sample ss] ne ""} {
        set input $other
      }
    }
    if {$input eq ""} break
    set stage_wire [expr {[rise_arrival $pin clk_sample ss] - [rise_arrival $driver clk_sample ss]}]
    set stage_cell [expr {[rise_arrival $driver clk_sample ss] - [rise_arrival $input clk_sample ss]}]
    lappend stage_lines [format "    %-40s wire %6.1f  %-24s cell %6.1f (SS)" [get_full_name [get_nets -of_objects $pin]] \
      $stage_wire [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] name] $stage_cell]
    foreach corner {ss ff} {
      dict set cell $corner [expr {[dict get $cell $corner] + [rise_arrival $driver clk_sample $corner] \
                                   - [rise_arrival $input clk_sample $corner]}]
    }
    incr stages
    set pin $input
  }
  set sink_pin [get_pins $sink]
  set line [format "%-44s %3d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $sink $stages \
    [rise_arrival $sink_pin clk_sample ss] [rise_arrival $sink_pin clk_sample ff] \
    [dict get $cell ss] [dict get $cell ff] [dict get $wire ss] [dict get $wire ff]]
  if {[info exists ::env(BRANCH_DETAIL)] && [string match $::env(BRANCH_DETAIL) $sink]} {
    set line [join [list $line {*}$stage_lines] \n]
  }
  return $line
}

# REPORT
# Every partition clock pin, and the first register of each transport and register-bus group.
set sinks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sinks [$inst getName]/clk_sample
  }
}
foreach pattern {
  u_band_transport?.stage1_i\[0\]* stitch?_i\[0\]* u_phasor_transport?.stage1_cos\[0\]* phasor?_cos\[0\]*
  reg_addr\[0\]* sample_rdata\[0\]*
} {
  foreach register [lsort [lmap cell [get_cells -quiet $pattern] {get_full_name $cell}]] {
    lappend sinks $register/CLK
  }
}
set channel [open $::env(BRANCH_REPORT) w]
puts $channel "clk_sample branches at the $stage stage (ps; cell and wire delays from the port)"
puts $channel [format "%-44s %3s %8s %8s %8s %8s %8s %8s" sink stages "arr SS" "arr FF" "cell SS" "cell FF" "wire SS" "wire FF"]
foreach sink $sinks {
  puts $channel [branch_line $sink]
}
close $channel
