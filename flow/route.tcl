source flow/kit.tcl
read_db $::env(STAGE_IN)
source flow/corners.tcl
source flow/parasitics.tcl
set_dont_use $resizer_dont_use
source flow/report.tcl
set reports $::env(REPORTS)
set_routing_layers -signal M2-M7 -clock M4-M7

if {$::env(ROUTE_STEP) eq "global"} {
  # Global route
  set_global_routing_layer_adjustment M2-M7 0.3
  global_route -congestion_report_file $reports/groute_congestion.rpt -verbose

  # The SDC picks its reference register by the clock arrivals that it
  # sees, so it is read once the wires have an estimate.
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -global_routing
  report_stage groute_initial

  # Repair on global route parasitics
  # Slews came out up to a third higher once the routed wires were
  # extracted, so repair aims well under the limits. scan_en is released
  # meanwhile, since the resizer leaves nets held by case analysis alone.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 30 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_design.rpt
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 5 -repair_tns 100

  # Hold in both modes, ahead of detailed routing
  # OpenSTA sends no clock through a gate whose test enable is held high,
  # so shift paths are timed only with scan_en left free. Its own paths
  # are left out, since sign-off holds it in both modes. Hold at FF lost
  # 4.6 ps from global route to the extracted routes in route-5, so the
  # margin is 5 ps above the 10 ps that the routed database's own repair
  # keeps. A margin of 20 found 3,793 endpoints to mend and had not
  # finished one round after 15 minutes.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_timing -hold -hold_margin 15
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_timing.rpt

  # Slew after the timing repairs
  # The timing repairs and their incremental routes come after
  # repair_design and can leave a net over the limit. In release-1.1's
  # first build one net from a BUFx3 reached 366 ps here and 345 ps at
  # sign-off, against 320.
  estimate_parasitics -global_routing
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 30 -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/groute_congestion_slew.rpt
  check_placement -verbose
  global_connect

  # Antennas
  # The kit's LEF has no antenna rules, so any finding is a fault of the
  # flow, not a net to repair.
  if {[check_antennas -report_file $reports/groute_antennas.rpt]} {
    error "antenna violations after global route"
  }

  write_db $::env(STAGE_OUT)
  estimate_parasitics -global_routing
  report_stage groute
} else {
  # Detailed route
  file delete $reports/route_drc.rpt
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  write_db $::env(STAGE_OUT)
  set markers 0
  if {[file exists $reports/route_drc.rpt]} {
    set markers [regexp -all {violation type} [read [open $reports/route_drc.rpt]]]
  }
  puts "route: $markers router violations"
}
