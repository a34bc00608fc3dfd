name,figure,value
ptw,bench_level_step_cycles,4
ptw,bench_warm_batch_cycles,35
ptw,cell_area_um2,16877.9
ptw,core_area_um2,73355.8
ptw,die_area_um2,221362
ptw,die_aspect,2.4645
ptw,excepted_endpoints,772
ptw,exceptions,16
ptw,hold_slack_ns,0.011644
ptw,max_delays_ns,1.25
ptw,period_ns,1.25
ptw,power_mw,261.591
ptw,setup_slack_ns,0.048471
ptw,synth_cells,46226
ptw,timed_endpoints,90418
ptw,wire_length_um,2.13248e+06
ptw_eco,bench_level_step_cycles,4
ptw_eco,bench_warm_batch_cycles,35
ptw_eco,cell_area_um2,16878.1
ptw_eco,core_area_um2,73355.8
ptw_eco,die_area_um2,221362
ptw_eco,die_aspect,2.4645
ptw_eco,excepted_endpoints,772
ptw_eco,exceptions,16
ptw_eco,hold_slack_ns,0.006644
ptw_eco,max_delays_ns,1.25
ptw_eco,period_ns,1.25
ptw_eco,power_mw,261.62
ptw_eco,setup_slack_ns,0.04847
ptw_eco,synth_cells,46226
ptw_eco,timed_endpoints,90418
ptw_eco,wire_length_um,2.13245e+06
ptw_slice,bench_level_step_cycles,4
ptw_slice,bench_warm_batch_cycles,35
ptw_slice,cell_area_um2,5580.38
ptw_slice,core_area_um2,17016
ptw_slice,die_area_um2,17016
ptw_slice,excepted_endpoints,0
ptw_slice,exceptions,4
ptw_slice,hold_slack_ns,0.0059
ptw_slice,period_ns,1.25
ptw_slice,power_mw,31.3152
ptw_slice,setup_slack_ns,0.073551
ptw_slice,synth_cells,24033
ptw_slice,timed_endpoints,33336
ptw_slice,wire_length_um,336992
ptw_slice_eco,bench_level_step_cycles,4
ptw_slice_eco,bench_warm_batch_cycles,35
ptw_slice_eco,cell_area_um2,5581.27
ptw_slice_eco,core_area_um2,17016
ptw_slice_eco,die_area_um2,17016
ptw_slice_eco,excepted_endpoints,0
ptw_slice_eco,exceptions,4
ptw_slice_eco,hold_slack_ns,0.002591
ptw_slice_eco,period_ns,1.25
ptw_slice_eco,power_mw,31.3153
ptw_slice_eco,setup_slack_ns,0.073551
ptw_slice_eco,synth_cells,24033
ptw_slice_eco,timed_endpoints,33336
ptw_slice_eco,wire_length_um,336982
