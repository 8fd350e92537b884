name,figure,value
slc_slice,bench_hit_gbps,30
slc_slice,bench_hit_latency_cycles,6
slc_slice,bench_miss_gbps,3.37
slc_slice,bench_miss_reads_outstanding,22
slc_slice,bench_miss_stream_gbps,10.46
slc_slice,bench_miss_stream_reads_outstanding,18
slc_slice,cell_area_um2,16754.5
slc_slice,core_area_um2,80061.7
slc_slice,die_area_um2,82534.5
slc_slice,excepted_endpoints,268
slc_slice,exceptions,11
slc_slice,hold_slack_ns,0.004544
slc_slice,max_delays_ns,6.63334
slc_slice,period_ns,1.06667
slc_slice,power_mw,88.3483
slc_slice,setup_slack_ns,-0.027991
slc_slice,synth_cells,83322
slc_slice,timed_endpoints,91467
slc_slice,wire_length_um,1.63686e+06
slc_slice_r2,bench_hit_gbps,30
slc_slice_r2,bench_hit_latency_cycles,6
slc_slice_r2,bench_miss_gbps,3.37
slc_slice_r2,bench_miss_reads_outstanding,22
slc_slice_r2,bench_miss_stream_gbps,10.46
slc_slice_r2,bench_miss_stream_reads_outstanding,18
slc_slice_r2,cell_area_um2,16906.9
slc_slice_r2,core_area_um2,71388.3
slc_slice_r2,die_area_um2,73739.8
slc_slice_r2,excepted_endpoints,268
slc_slice_r2,exceptions,11
slc_slice_r2,hold_slack_ns,0.001721
slc_slice_r2,max_delays_ns,6.63334
slc_slice_r2,period_ns,1.06667
slc_slice_r2,power_mw,87.8264
slc_slice_r2,setup_slack_ns,-0.092315
slc_slice_r2,synth_cells,83322
slc_slice_r2,timed_endpoints,91287
slc_slice_r2,wire_length_um,1.65347e+06
