# Residual clock and hold fixes on the routed database, routed incrementally
source flow/kit.tcl
read_db $::env(STAGE_IN)
source flow/corners.tcl
source flow/parasitics.tcl
set_dont_use $resizer_dont_use
source flow/report.tcl
set reports $::env(REPORTS)
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# Extracted wires, from the stage before
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage route_eco_before

# Slew over the limit
# The driver of a net that misses the slew limit gets its SLVT twin. It
# has the same footprint and pins, so the net's wires stay as they are.
# This comes before the incremental global route starts, because its
# callbacks remove the wires of every net on a swapped cell (route-7 left
# two nets open that way).
set report $reports/route_eco_slew.rpt
tee -quiet -file $report {report_check_types -max_slew -violators -digits 3}
set stream [open $report]
set text [read $stream]
close $stream
set swapped {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+\S+\s+\S+\s+-\S+ \(VIOLATED\)} $text] {
  set driver [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getFirstOutput]
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $swapped [$inst getName]] || ![string match *_ASAP7_75t_L $master]} continue
  set twin [[ord::get_db] findMaster [string range $master 0 end-1]SL]
  if {$twin eq "NULL"} {
    error "route_eco: no SLVT twin of $master for [$inst getName]"
  }
  $inst swapMaster $twin
  dict set swapped [$inst getName] 1
  puts "route_eco: [$inst getName] from $master to [$twin getName] for the slew at $pin"
}

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# Clock sinks with slow edges
# Sign-off allows 60 ps of clock slew at TT, which is about 56 ps at SS.
# A leaf net whose sinks see more than 52 ps at SS gets a tree buffer at
# the centre of those sinks, which then drives them.
set slow_sinks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] > 52.0} {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend slow_sinks [[$iterm getNet] getName] $iterm
  }
}
dict for {name iterms} $slow_sinks {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $iterms]
  set buffer [odb::dbInst_create $block $clock_buffer ${name}_split]
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_split_out]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [$block findNet $name]
  puts [format "route_eco: %d sinks of %s moved to a buffer of their own" $count $name]
}

# Hold in both modes
# With scan_en held, OpenSTA sends no clock through a gate whose test
# enable is high, so shift paths are only timed with scan_en left free.
# Its own paths are left out, since sign-off holds it in both modes.
# Global route repairs hold with margin, so this stage mends only real
# misses: its route sweeps the whole block and stalled at 328 M1 and M2
# spacing markers in route-6 for six hold buffers.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 0

# Legalize only what changed
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] ||
      ([dict get $masters $name] ne [[$inst getMaster] getName] && ![dict exists $swapped $name])} {
    lappend changed $inst
  } elseif {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of the changed cells' nets
proc remove_wire {net} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

set removed 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    incr removed [remove_wire [$iterm getNet]]
  }
}
puts "route_eco: [llength $changed] cells changed, wires of $removed nets removed"
global_route -end_incremental -congestion_report_file $reports/route_eco_congestion.rpt

# The router's first pass sweeps the whole block even for a few nets, so
# an unchanged database is written as it is.
if {![llength $changed]} {
  write_db $::env(STAGE_OUT)
  puts "route_eco: nothing to repair, routing left as it was"
  exit
}

# Detailed route of the open nets
# The router can stop with DRT-1231 on a pin beside a new cell whose net
# was not touched. That net's wires are then removed too and the router
# runs again.
for {set attempt 1} {1} {incr attempt} {
  set log $reports/route_eco_attempt$attempt.log
  file delete $reports/route_eco_drc.rpt
  if {![catch {tee -file $log [list detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1]} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} [read [open $log]]]
  if {$attempt == 3 || ![llength $pins]} {
    error "route_eco: detailed route stopped: $message"
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    remove_wire $net
    puts "route_eco: wires of [$net getName] removed for $pin"
  }
}
write_db $::env(STAGE_OUT)
set markers 0
if {[file exists $reports/route_eco_drc.rpt]} {
  set markers [regexp -all {violation type} [read [open $reports/route_eco_drc.rpt]]]
}
puts "route_eco: $markers router violations"
