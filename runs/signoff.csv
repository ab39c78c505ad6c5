name,figure,value
llc_slice,bench_read_bytes_per_cycle,32
llc_slice,bench_read_hit_cycles,7
llc_slice,bench_writes_per_cycle,0.5
llc_slice,cell_area_um2,15855.5
llc_slice,core_area_um2,61856.5
llc_slice,die_area_um2,63007.6
llc_slice,excepted_endpoints,440
llc_slice,exceptions,10
llc_slice,hold_slack_ns,-0.026651
llc_slice,max_delays_ns,1
llc_slice,period_ns,1
llc_slice,power_mw,184.892
llc_slice,setup_slack_ns,-0.072426
llc_slice,synth_cells,79795
llc_slice,timed_endpoints,94056
llc_slice,wire_length_um,1.40766e+06
