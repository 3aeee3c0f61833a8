source $::env(FLOW_DIR)/scan_stitch.tcl

# SCAN FLOPS
# Each plain rising-edge flop is rebuilt as the scan flop of the same drive under its own
# name. The two asynchronous stages of the sample reset synchronizer have no scan twin and
# stay off the chains.
proc top_swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(L|R|SL)$} $name -> drive tag]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
        lappend kept [$inst getName]
      }
      continue
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$tag] $inst_name]
    foreach {pin net} $connections {
      [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan flops: $swapped, left plain: [join $kept {, }]"
  return $kept
}

# Order a chain as a U: eastward through the flops north of the median in 20 um columns, then
# back westward through the rest, each column walked as a serpentine. The scan ports are on
# the west edge, so both ends of the chain come back to them.
proc top_chain_order {flops} {
  set ys [lsort -integer [lmap flop $flops {lindex [$flop getLocation] 1}]]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set north {}
  set south {}
  foreach flop $flops {
    if {[lindex [$flop getLocation] 1] >= $median} {
      lappend north $flop
    } else {
      lappend south $flop
    }
  }
  return [concat [top_columns $north 0] [top_columns $south 1]]
}

proc top_columns {flops westward} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set columns {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend columns [expr {int(floor(double($x) / $dbu / 20.0))}] [list $y $flop]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$westward} {
    set keys [lreverse $keys]
  }
  set ordered {}
  set upward $westward
  foreach key $keys {
    set members [lsort -integer -index 0 [dict get $columns $key]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend ordered [lindex $entry 1]
    }
    set upward [expr {!$upward}]
  }
  return $ordered
}

# TOP CHAINS
# One chain for each clock domain of the top's own flops, on the chain index given for its
# clock port. The tie cells and buffers that held the scan outputs low are removed.
proc top_stitch_chains {chain_of_clock sync_first report_file} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
  }
  set report [open $report_file w]
  puts $report [format "%-6s %-12s %7s  %s" chain domain flops "first -> last"]
  dict for {root flops} $domains {
    if {![dict exists $chain_of_clock $root]} {
      error "no chain for the [llength $flops] scan flops clocked from $root"
    }
    set index [dict get $chain_of_clock $root]
    set chain [keep_synchronizer_off_end [top_chain_order $flops] $sync_first]

    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$in_port getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_port connect $port_net
    }
    set buffer [port_buffer $in_port "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm Y] connect $previous
    foreach flop $chain {
      set data_in [$flop findITerm SI]
      $data_in disconnect
      $data_in connect $previous
      set data_out [$flop findITerm QN]
      if {[$data_out getNet] eq "NULL"} {
        $data_out connect [odb::dbNet_create $block "[$flop getName]_scan"]
      }
      set previous [$data_out getNet]
    }

    set old_net [$out_port getNet]
    $out_port disconnect
    remove_dead_driver $old_net
    set buffer [port_buffer $out_port "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_buffered_$index"]
    [$buffer findITerm Y] connect $port_net
    $out_port connect $port_net
    puts $report [format "%-6d %-12s %7d  %s -> %s" $index $root [llength $chain] \
      [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
  close $report
}
