name,figure,value
slc_slice,bench_hit_gbps,30
slc_slice,bench_hit_latency_cycles,6
slc_slice,bench_miss_gbps,3.37
slc_slice,bench_miss_reads_outstanding,22
slc_slice,bench_miss_stream_gbps,10.46
slc_slice,bench_miss_stream_reads_outstanding,18
slc_slice,cell_area_um2,16386.7
slc_slice,core_area_um2,80061.7
slc_slice,die_area_um2,82534.5
slc_slice,excepted_endpoints,268
slc_slice,exceptions,11
slc_slice,hold_slack_ns,0.005452
slc_slice,max_delays_ns,6.63334
slc_slice,period_ns,1.06667
slc_slice,power_mw,88.1726
slc_slice,setup_slack_ns,6.6e-05
slc_slice,synth_cells,80944
slc_slice,timed_endpoints,91554
slc_slice,wire_length_um,1.62169e+06
slc_slice_r2,bench_hit_gbps,30
slc_slice_r2,bench_hit_latency_cycles,6
slc_slice_r2,bench_miss_gbps,3.32
slc_slice_r2,bench_miss_reads_outstanding,22
slc_slice_r2,bench_miss_stream_gbps,10.52
slc_slice_r2,bench_miss_stream_reads_outstanding,18.1
slc_slice_r2,cell_area_um2,16285
slc_slice_r2,core_area_um2,71388.3
slc_slice_r2,die_area_um2,73739.8
slc_slice_r2,excepted_endpoints,264
slc_slice_r2,exceptions,11
slc_slice_r2,hold_slack_ns,0.004062
slc_slice_r2,max_delays_ns,6.63334
slc_slice_r2,period_ns,1.06667
slc_slice_r2,power_mw,87.4524
slc_slice_r2,setup_slack_ns,-0.019964
slc_slice_r2,synth_cells,78798
slc_slice_r2,timed_endpoints,90844
slc_slice_r2,wire_length_um,1.57883e+06
