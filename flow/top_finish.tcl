source $::env(FLOW_DIR)/top_setup.tcl
read_db $::env(TOP_DIR)/flathold.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set_top_wire_rc
set_propagated_clock [all_clocks]

set platform $::env(PLATFORM_DIR)
set out $::env(TOP_DIR)
set block [ord::get_db_block]

# FILL
# The clock padding buffers are dont_touch, which global_connect skips, so their supply pins
# are joined here with the flag cleared.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
unset_dont_touch [get_cells clkpad_*]
global_connect

# The routing strips along the partitions' edges served the router only.
source $::env(FLOW_DIR)/top_routing.tcl
set strips [remove_partition_edge_strips $block]
if {$strips != 3 * [llength [partition_edge_strips $block]]} {
  error "removed $strips edge strips, expected [expr {3 * [llength [partition_edge_strips $block]]}]"
}

# CHECKS
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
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
# KLayout reads the DEF with the platform's layer map and the LEFs named in a run-time copy of
# its technology file. The partitions' GDS files are merged in where they exist. The SRAMs inside
# them have no layout in the kit, and a partition without a GDS yet also stays an empty cell.
set lef_files [list $platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
foreach lef $::env(PARTITION_LEFS) {
  lappend lef_files [file normalize $lef]
}
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $out/final.lyt \
  --lef-files {*}$lef_files --reference-dir $out >@ stdout 2>@ stderr

set gds_files [list $platform/gds/asap7sc7p5t_28_L_220121a.gds]
set allow_empty {fakeram.*}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] || [string match *$master* $allow_empty]} continue
  set gds ""
  foreach file $::env(PARTITION_GDS) {
    if {$master in [file split $file]} {
      set gds [file normalize $file]
    }
  }
  if {$gds eq ""} {
    puts "no GDS for $master, its cell stays empty"
    append allow_empty "|$master"
  } elseif {$gds ni $gds_files} {
    lappend gds_files $gds
  }
}
set ::env(GDS_ALLOW_EMPTY) $allow_empty
file delete -force $out/final.gds
exec klayout -zz -rd design_name=sbc_top -rd in_def=$out/final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$out/final.gds \
  -rd tech_file=$out/final.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $out/final.gds]} {
  error "no GDS written"
}

# LAYOUT PICTURE
# Partition outlines, the keep-out and the channels between them are drawn over the routing.
proc box_text {x1 y1 x2 y2} {
  return [format "%.3f,%.3f,%.3f,%.3f" [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] \
    [ord::dbu_to_microns $x2] [ord::dbu_to_microns $y2]]
}
set die [$block getDieArea]
set boxes {}
foreach name {u_band0 u_band1 u_band2 u_band3 u_stitcher} {
  set box [[$block findInst $name] getBBox]
  dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set outlines [lmap {name box} $boxes {box_text {*}$box}]
set keepout_x [expr {[$die xMax] - [ord::microns_to_dbu 40.0]}]
set keepout [box_text $keepout_x [$die yMin] [$die xMax] [expr {[$die yMin] + [ord::microns_to_dbu 40.0]}]]
lassign [dict get $boxes u_stitcher] sx1 sy1 sx2 sy2
lassign [dict get $boxes u_band0] bx1 by1 bx2 by2
set channels {}
foreach {west east} {u_band0 u_band1 u_band1 u_band2 u_band2 u_band3 u_band3 u_stitcher} {
  lassign [dict get $boxes $west] wx1 wy1 wx2 wy2
  lassign [dict get $boxes $east] ex1 ey1 ex2 ey2
  lappend channels [box_text $wx2 $by1 $ex1 $by2]
}
lappend channels [box_text [$die xMin] $by2 $sx1 [$die yMax]]
lappend channels [box_text $sx1 [expr {[$die yMin] + [ord::microns_to_dbu 40.0]}] $sx2 $sy1]
exec klayout -zz -rd gds=$out/final.gds -rd lyp=$platform/KLayout/asap7.lyp \
  -rd outlines=[join $outlines ";"] -rd keepout=$keepout -rd channels=[join $channels ";"] \
  -rd png=$out/reports/final.png -r $::env(FLOW_DIR)/top_image.py >@ stdout 2>@ stderr

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
