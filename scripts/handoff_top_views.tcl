set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

suppress_message STA 1212
suppress_message STA 1111

# ABSTRACT
# The abstract needs no timing, so it is written in a session of its own from the database.
# Its obstructions cover the whole die on every layer, the PLL keep-out included, where the
# layout has nothing below M6. The keep-out is therefore cut out of the obstruction of every
# layer that the database blocks there, and of the implant layers, so that the PLL's own
# layers are free in the abstract as they are in the layout.
if {[info exists ::env(HANDOFF_LEF)]} {
  read_db $::env(HANDOFF_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set lef_file $::env(HANDOFF_LEF)
  write_abstract_lef -bloat_occupied_layers $lef_file

  set die [$block getDieArea]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected one placement blockage (the PLL keep-out), found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]
  set free_layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] == [$keepout xMin] && [$box yMin] == [$keepout yMin] &&
        [$box xMax] == [$keepout xMax] && [$box yMax] == [$keepout yMax]} {
      lappend free_layers [[$box getTechLayer] getName]
    }
  }
  if {[$keepout xMax] != [$die xMax] || [$keepout yMin] != [$die yMin]} {
    error "the keep-out is not in the south-east corner of the die"
  }

  proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
  }
  set whole "RECT  0 0 [format %g [um [$die xMax]]] [format %g [um [$die yMax]]] ;"
  set notched [list \
    "RECT  0 0 [um [$keepout xMin]] [um [$die yMax]] ;" \
    "RECT  [um [$keepout xMin]] [um [$keepout yMax]] [um [$die xMax]] [um [$die yMax]] ;"]

  set channel [open $lef_file]
  set lines [split [read $channel] \n]
  close $channel
  set in_obstruction 0
  set layer ""
  set cut {}
  set result {}
  foreach line $lines {
    set text [string trim $line]
    if {$text eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $text eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^LAYER (\S+) ;$} $text -> layer]} {
    } elseif {$in_obstruction && [string match RECT* $text]} {
      set implant [regexp {^(L|R|SL)VT[NP]$} $layer]
      if {$implant || $layer in $free_layers} {
        if {$text ne $whole} {
          error "obstruction on $layer is not the whole die: $text"
        }
        foreach rect $notched {
          lappend result "     $rect"
        }
        lappend cut $layer
        continue
      }
    }
    lappend result $line
  }
  foreach layer $free_layers {
    if {$layer ni $cut} {
      error "the abstract has no obstruction on $layer to cut"
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $result \n]
  close $channel
  puts "keep-out cut from the obstructions of [join $cut {, }]"
  exit
}

# LIBRARIES
# One corner a session, as for the partitions' views: with several corners loaded the model
# takes the slow corner's clock-to-output at every corner.
set corner $::env(HANDOFF_CORNER)
set suffix [dict get {slow SS fast FF typical TT} $corner]
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${suffix}_nldm_*.lib*] {
      if {[string match *250407* $lib]} continue
      read_liberty $lib
    }
  }
}
foreach lib $::env(HANDOFF_PARTITION_LIBS) {
  if {![string match *_${corner}.lib $lib]} {
    error "partition view $lib is not of the $corner corner"
  }
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# CONSTRAINTS
# The functional constraints without set_driving_cell, which would add the port driver to
# every arc of the model. Scan enable is left free so that the scan ports keep their arcs.
set source [open $::env(HANDOFF_SDC)]
set constraints_file [file rootname $::env(HANDOFF_LIB)].sdc
set constraints [open $constraints_file w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* [string trim $line]]} {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $constraints_file
file delete $constraints_file
read_spef $::env(HANDOFF_SPEF)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# TIMING MODEL
write_timing_model -library_name sbc_top_$corner -cell_name sbc_top $::env(HANDOFF_LIB)
