name,figure,value
corr_slice-base,bench_frame_cycles,512
corr_slice-base,bench_stream_end_ns,103521
corr_slice-base,bench_stream_start_ns,26144
corr_slice-base,cell_area_um2,646260
corr_slice-base,core_area_um2,6.22345e+06
corr_slice-base,die_area_um2,6.28946e+06
corr_slice-base,excepted_endpoints,6516
corr_slice-base,exceptions,6
corr_slice-base,hold_slack_ns,0.051608
corr_slice-base,max_delays_ns,11.111
corr_slice-base,period_ns,11.111
corr_slice-base,power_mw,159.053
corr_slice-base,setup_slack_ns,0.114967
corr_slice-base,synth_cells,45970
corr_slice-base,timed_endpoints,44320
corr_slice-base,wire_length_um,2.34616e+06
