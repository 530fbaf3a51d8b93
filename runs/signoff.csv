name,figure,value
outrigger,bench_page_cycles,517.6
outrigger,cell_area_um2,5988.33
outrigger,core_area_um2,24863
outrigger,die_area_um2,26584.6
outrigger,excepted_endpoints,8
outrigger,exceptions,8
outrigger,hold_slack_ns,-0.000859
outrigger,max_delays_ns,2.829
outrigger,period_ns,0.943
outrigger,setup_slack_ns,0.02983
outrigger,synth_cells,38713
outrigger,timed_endpoints,30514
outrigger,wire_length_um,354091
