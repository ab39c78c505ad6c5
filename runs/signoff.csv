name,figure,value
llc_slice,bench_read_bytes_per_cycle,32
llc_slice,bench_read_hit_cycles,6
llc_slice,bench_writes_per_cycle,0.5
llc_slice,cell_area_um2,14888.4
llc_slice,core_area_um2,61856.5
llc_slice,die_area_um2,63007.6
llc_slice,excepted_endpoints,424
llc_slice,exceptions,10
llc_slice,hold_slack_ns,-0.067114
llc_slice,max_delays_ns,1
llc_slice,period_ns,1
llc_slice,power_mw,181.469
llc_slice,setup_slack_ns,-0.196215
llc_slice,synth_cells,79833
llc_slice,timed_endpoints,88906
llc_slice,wire_length_um,1.25814e+06
