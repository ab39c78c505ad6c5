name,figure,value
llc_slice,bench_read_bytes_per_cycle,32
llc_slice,bench_read_hit_cycles,7
llc_slice,bench_writes_per_cycle,0.5
llc_slice,block_ir_drop_pct,1.24971
llc_slice,cell_area_um2,15691.4
llc_slice,core_area_um2,61856.5
llc_slice,die_area_um2,63007.6
llc_slice,excepted_endpoints,440
llc_slice,exceptions,10
llc_slice,hold_slack_ns,-0.009596
llc_slice,max_delays_ns,1
llc_slice,period_ns,1
llc_slice,power_mw,184.104
llc_slice,setup_slack_ns,-0.012109
llc_slice,synth_cells,79795
llc_slice,timed_endpoints,94056
llc_slice,wire_length_um,1.39508e+06
llc_slice_rev,bench_read_bytes_per_cycle,32
llc_slice_rev,bench_read_hit_cycles,7
llc_slice_rev,bench_writes_per_cycle,0.5
llc_slice_rev,cell_area_um2,16075.4
llc_slice_rev,cells_moved_share,0.0221026
llc_slice_rev,core_area_um2,59439.7
llc_slice_rev,die_area_um2,60560.7
llc_slice_rev,excepted_endpoints,440
llc_slice_rev,exceptions,10
llc_slice_rev,hold_slack_ns,-0.00307
llc_slice_rev,max_delays_ns,1
llc_slice_rev,period_ns,1
llc_slice_rev,power_mw,185.47
llc_slice_rev,setup_slack_ns,-0.06292
llc_slice_rev,synth_cells,79795
llc_slice_rev,timed_endpoints,94056
llc_slice_rev,wire_length_um,1.4883e+06
