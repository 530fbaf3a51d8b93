# Last clock and hold fixes on the routed database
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

# Extracted wires
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
report_stage route_eco_before

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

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

# Late clock branches
# Repeaters on long clock wires are small buffers. Where registers of clk
# arrive more than 40 ps after the domain's mean (sign-off allows 47 ps at
# port registers), the repeaters between them and their leaf's tree buffer
# become tree buffers. Repeaters on the trunk stay, so the taps stay
# matched.
set pins [all_registers -clock clk -clock_pins]
set arrivals {}
foreach pin $pins {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set upsized {}
foreach pin $pins arrival $arrivals {
  if {$arrival - $mean <= 40.0} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUFx*f_ASAP7* $master]} break
    if {![dict exists $upsized [$inst getName]]} {
      dict set upsized [$inst getName] $master
      replace_cell [$inst getName] [$clock_buffer getName]
    }
    set net [[$inst findITerm A] getNet]
  }
}
dict for {name master} $upsized {
  puts "route_eco: clock repeater $name from $master to [$clock_buffer getName]"
}

# Hold in both modes
# With scan_en held, OpenSTA sends no clock through a gate whose test
# enable is high, so shift paths are only timed with scan_en left free.
# Its own paths are left out, since sign-off holds it in both modes.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 10

# Legalize only what changed
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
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

# Route again
# A detailed route of only the changed nets, after an incremental global
# route, stood at 925,102 violations at 60% of its first iteration. So
# every signal wire is removed, and the block is routed again from a new
# global route, with the cells where the first route left them.
set removed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "route_eco: [llength $changed] cells changed, wires of $removed nets removed"
set_global_routing_layer_adjustment M2-M7 0.3
global_route -congestion_report_file $reports/route_eco_congestion.rpt
file delete $reports/route_eco_drc.rpt
detailed_route -output_drc $reports/route_eco_drc.rpt -verbose 1
write_db $::env(STAGE_OUT)
file delete $spef
