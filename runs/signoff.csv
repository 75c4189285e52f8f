name,figure,value
corr_slice-base,bench_frame_cycles,512
corr_slice-base,bench_stream_end_ns,103521
corr_slice-base,bench_stream_start_ns,26144
corr_slice-base,cell_area_um2,546636
corr_slice-base,core_area_um2,6.22345e+06
corr_slice-base,die_area_um2,6.28946e+06
corr_slice-base,excepted_endpoints,6222
corr_slice-base,exceptions,6
corr_slice-base,hold_slack_ns,0.096045
corr_slice-base,max_delays_ns,11.111
corr_slice-base,period_ns,11.111
corr_slice-base,power_mw,119.51
corr_slice-base,setup_slack_ns,0.615405
corr_slice-base,synth_cells,38139
corr_slice-base,timed_endpoints,44706
corr_slice-base,wire_length_um,2.36036e+06
corr_slice-round,bench_frame_cycles,512
corr_slice-round,bench_stream_end_ns,103521
corr_slice-round,bench_stream_start_ns,26144
corr_slice-round,cell_area_um2,547128
corr_slice-round,core_area_um2,6.22345e+06
corr_slice-round,die_area_um2,6.28946e+06
corr_slice-round,excepted_endpoints,6224
corr_slice-round,exceptions,6
corr_slice-round,hold_slack_ns,0.096044
corr_slice-round,max_delays_ns,11.111
corr_slice-round,period_ns,11.111
corr_slice-round,power_mw,119.525
corr_slice-round,setup_slack_ns,0.610226
corr_slice-round,synth_cells,38340
corr_slice-round,timed_endpoints,44707
corr_slice-round,wire_length_um,2.37406e+06
corr_slice-step2,bench_frame_cycles,512
corr_slice-step2,bench_stream_end_ns,103521
corr_slice-step2,bench_stream_start_ns,26144
corr_slice-step2,cell_area_um2,548943
corr_slice-step2,core_area_um2,6.22345e+06
corr_slice-step2,die_area_um2,6.28946e+06
corr_slice-step2,excepted_endpoints,6246
corr_slice-step2,exceptions,6
corr_slice-step2,hold_slack_ns,0.095959
corr_slice-step2,max_delays_ns,11.111
corr_slice-step2,period_ns,11.111
corr_slice-step2,power_mw,119.768
corr_slice-step2,setup_slack_ns,0.371277
corr_slice-step2,synth_cells,38353
corr_slice-step2,timed_endpoints,44756
corr_slice-step2,wire_length_um,2.4227e+06
