source flow/b0_common.tcl
set rounds [lsort -dictionary [glob $out/eco_round*.odb]]
set last [lindex $rounds end]
read_db $last
set start_cells [read_start_cells $out/start_cells.txt]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_func_constraints

# AREA BEFORE FILL
report_utilization $out/reports/b0_utilization.rpt
report_cell_counts $out/reports/b0_cells.rpt
report_hold_buffers $out/reports/b0_hold_buffers.rpt

# FILL
set fill_masters {}
foreach tag $vt_tags {
  foreach cell $fill_cells {
    lappend fill_masters ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fill_masters
global_connect

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
set antenna_nets [check_antennas -report_file $out/reports/b0_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}
if {![design_is_routed -verbose]} {
  error "unrouted nets remain"
}

# DATABASE, NETLIST AND DEF
write_db $out/final.odb
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v
write_def $out/final.def

# GDS
# Merged from the DEF as A0's, with the run-time technology file beside it.
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
set gds_files {}
foreach tag $vt_tags {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach macro $synth_macros {
  lappend lef_files $lef_dir/$macro.lef
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $out/final.lyt \
  --lef-files {*}$lef_files --reference-dir $out >@ stdout 2>@ stderr
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
file delete -force $out/final.gds
exec klayout -zz -rd design_name=$design -rd in_def=$out/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out/final.gds \
  -rd tech_file=$out/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $out/final.gds]} {
  error "no GDS written"
}
exec klayout -zz -rd gds=$out/final.gds -rd lyp=$platform/KLayout/asap7.lyp \
  -rd png=$out/reports/$design.png -r flow/layout_image.py >@ stdout 2>@ stderr

# TIMING ON EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $corners {
  read_spef -corner $corner $out/final.spef
}
report_timing_summary $out/reports/b0_timing.rpt $report_corner $hold_corner
set summary $out/reports/b0_final.rpt
file delete $summary
measure "final" $summary

# ECO FIGURES
# Counted against A0's cells: standard cells leave out macros, taps and fill.
lassign [changed_cells $start_cells] added resized moved
set standard 0
dict for {name entry} $start_cells {
  set master [lindex $entry 0]
  if {[string match TAPCELL* $master]} continue
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master ne "NULL" && [$lib_master isBlock]} continue
  incr standard
}
set removed 0
dict for {name entry} $start_cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
set hold_added 0
set hold_area 0.0
foreach inst $added {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    incr hold_added
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set frozen_changes {}
foreach inst [concat $resized $moved] {
  if {[[$inst getMaster] isBlock]} {
    lappend frozen_changes "macro [$inst getName]"
  }
}
lassign [clock_tree] clock_cells clock_nets
foreach name [dict keys $clock_cells] {
  if {![dict exists $start_cells $name]} {
    lappend frozen_changes "new clock cell $name"
    continue
  }
  set inst [$block findInst $name]
  lassign [dict get $start_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]} {
    lappend frozen_changes "clock cell $name"
  }
}
set channel [open $summary a]
puts $channel "rounds [llength $rounds], last $last"
puts $channel "A0 standard cells $standard (no taps, fill, decaps or macros)"
puts $channel "cells added [llength $added], of which hold buffers $hold_added ([format %.2f $hold_area] um2)"
puts $channel "cells resized [llength $resized], moved [llength $moved] ([format %.2f [expr {100.0 * [llength $moved] / $standard}]]% of A0's standard cells), removed $removed"
puts $channel "clock cells [dict size $clock_cells], clock nets [dict size $clock_nets]"
puts $channel "frozen cells changed [llength $frozen_changes]"
foreach change $frozen_changes {
  puts $channel "  $change"
}
close $channel
