source flow/setup.tcl
load_checkpoint place

set failures {}
set log $out/reports/gate_sdc.log
if {[info exists ::env(GATE_EXTRA_SDC)]} {
  set log $out/reports/gate_bad_sdc.log
}

# CONSTRAINTS
# Each mode's SDC is read on the placed design; a warning from the reader means a name that
# matches nothing or a command that did not apply. Both modes must leave no register unclocked
# and no endpoint unconstrained. GATE_EXTRA_SDC names constraints read after the shift SDC, for
# the check's bad twin.
set checks {-unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
foreach mode {func shift} {
  set sdc constraints/$::env(LEVEL).$mode.sdc
  utl::teeFileBegin $log.$mode
  if {$mode eq "shift"} {
    # The shift SDC leaves the scan_en port free, which the functional SDC held at 0.
    unset_case_analysis [get_ports scan_en]
  }
  read_sdc $sdc
  if {$mode eq "shift" && [info exists ::env(GATE_EXTRA_SDC)]} {
    read_sdc $::env(GATE_EXTRA_SDC)
  }
  check_setup -verbose {*}$checks
  utl::teeFileEnd
  set stream [open $log.$mode]
  set text [read $stream]
  close $stream
  foreach line [split $text "\n"] {
    if {[regexp {WARNING|Warning|ERROR|Error} $line]} {
      lappend failures "$mode: $line"
    }
  }
  if {![regexp {\S} $text]} {
    puts "sdc $mode: read, check_setup clean"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# SUPPLIES
# Every supply pin of every instance must sit on a supply net of its own kind.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  lappend failures "[expr {$unconnected - 10}] more unconnected supply pins"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# PLACEMENT
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "GATE FAIL $failure"
  }
  puts "GATE FAIL [llength $failures] problems in $::env(LEVEL) placement"
  exit 1
}
puts "GATE PASS $::env(LEVEL) placement"
