name,figure,value
corr_slice-base,bench_frame_cycles,512
corr_slice-base,bench_stream_end_ns,103521
corr_slice-base,bench_stream_start_ns,26144
corr_slice-base,cell_area_um2,557355
corr_slice-base,core_area_um2,6.22345e+06
corr_slice-base,die_area_um2,6.28946e+06
corr_slice-base,excepted_endpoints,6400
corr_slice-base,exceptions,6
corr_slice-base,hold_slack_ns,0.098285
corr_slice-base,max_delays_ns,11.111
corr_slice-base,period_ns,11.111
corr_slice-base,power_mw,119.708
corr_slice-base,setup_slack_ns,0.470263
corr_slice-base,synth_cells,38289
corr_slice-base,timed_endpoints,45069
corr_slice-base,wire_length_um,2.44488e+06
corr_slice-round,bench_frame_cycles,512
corr_slice-round,bench_stream_end_ns,103521
corr_slice-round,bench_stream_start_ns,26144
corr_slice-round,cell_area_um2,557804
corr_slice-round,core_area_um2,6.22345e+06
corr_slice-round,die_area_um2,6.28946e+06
corr_slice-round,excepted_endpoints,6400
corr_slice-round,exceptions,6
corr_slice-round,hold_slack_ns,0.098285
corr_slice-round,max_delays_ns,11.111
corr_slice-round,period_ns,11.111
corr_slice-round,power_mw,119.719
corr_slice-round,setup_slack_ns,0.469976
corr_slice-round,synth_cells,38158
corr_slice-round,timed_endpoints,45069
corr_slice-round,wire_length_um,2.45253e+06
corr_slice-step2,bench_frame_cycles,512
corr_slice-step2,bench_stream_end_ns,103521
corr_slice-step2,bench_stream_start_ns,26144
corr_slice-step2,cell_area_um2,559520
corr_slice-step2,core_area_um2,6.22345e+06
corr_slice-step2,die_area_um2,6.28946e+06
corr_slice-step2,excepted_endpoints,6420
corr_slice-step2,exceptions,6
corr_slice-step2,hold_slack_ns,0.066772
corr_slice-step2,max_delays_ns,11.111
corr_slice-step2,period_ns,11.111
corr_slice-step2,power_mw,119.865
corr_slice-step2,setup_slack_ns,0.466014
corr_slice-step2,synth_cells,38410
corr_slice-step2,timed_endpoints,45117
corr_slice-step2,wire_length_um,2.47977e+06
corr_slice-step2m,bench_frame_cycles,512
corr_slice-step2m,bench_stream_end_ns,103521
corr_slice-step2m,bench_stream_start_ns,26144
corr_slice-step2m,cell_area_um2,559520
corr_slice-step2m,core_area_um2,6.22345e+06
corr_slice-step2m,die_area_um2,6.28946e+06
corr_slice-step2m,excepted_endpoints,6422
corr_slice-step2m,exceptions,6
corr_slice-step2m,hold_slack_ns,0.094254
corr_slice-step2m,max_delays_ns,11.111
corr_slice-step2m,period_ns,11.111
corr_slice-step2m,power_mw,119.869
corr_slice-step2m,setup_slack_ns,0.464294
corr_slice-step2m,synth_cells,38423
corr_slice-step2m,timed_endpoints,45123
corr_slice-step2m,wire_length_um,2.48669e+06
