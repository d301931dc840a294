name,figure,value
txe,bench_encoder_frame_cycles,258
txe,bench_frame_cycles,288
txe,bench_steady_from_ns,5002
txe,bench_steady_to_ns,9801
txe,cell_area_um2,7306.52
txe,core_area_um2,61545
txe,die_area_um2,64255
txe,excepted_endpoints,15617
txe,exceptions,25
txe,hold_slack_ns,0.000467
txe,max_delays_ns,11.111
txe,multicycles,5
txe,period_ns,1.111
txe,power_mw,63.4589
txe,setup_slack_ns,0.021867
txe,synth_cells,55138
txe,timed_endpoints,33474
txe,wire_length_um,645690
