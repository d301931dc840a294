name,figure,value
txe,bench_encoder_frame_cycles,258
txe,bench_frame_cycles,288
txe,bench_steady_from_ns,5002
txe,bench_steady_to_ns,9801
txe,cell_area_um2,7572.76
txe,core_area_um2,61545
txe,die_area_um2,64255
txe,excepted_endpoints,12526
txe,exceptions,28
txe,hold_slack_ns,0.010001
txe,max_delays_ns,12.361
txe,multicycles,5
txe,period_ns,1.111
txe,power_mw,52.0258
txe,setup_slack_ns,0.010062
txe,synth_cells,58127
txe,timed_endpoints,38779
txe,wire_length_um,645639
txe-eco1,bench_encoder_frame_cycles,258
txe-eco1,bench_frame_cycles,288
txe-eco1,bench_steady_from_ns,5002
txe-eco1,bench_steady_to_ns,9801
txe-eco1,cell_area_um2,7132.94
txe-eco1,core_area_um2,61545
txe-eco1,die_area_um2,64255
txe-eco1,excepted_endpoints,13389
txe-eco1,exceptions,27
txe-eco1,hold_slack_ns,0.009928
txe-eco1,max_delays_ns,12.361
txe-eco1,multicycles,5
txe-eco1,period_ns,1.111
txe-eco1,power_mw,64.984
txe-eco1,setup_slack_ns,0.03025
txe-eco1,synth_cells,55456
txe-eco1,timed_endpoints,38053
txe-eco1,wire_length_um,605416
txe-eco2,bench_encoder_frame_cycles,258
txe-eco2,bench_frame_cycles,288
txe-eco2,bench_steady_from_ns,5002
txe-eco2,bench_steady_to_ns,9801
txe-eco2,cell_area_um2,7253.43
txe-eco2,core_area_um2,61545
txe-eco2,die_area_um2,64255
txe-eco2,excepted_endpoints,13390
txe-eco2,exceptions,27
txe-eco2,hold_slack_ns,0.00891
txe-eco2,max_delays_ns,12.361
txe-eco2,multicycles,5
txe-eco2,period_ns,1.111
txe-eco2,power_mw,64.989
txe-eco2,setup_slack_ns,0.030165
txe-eco2,synth_cells,55206
txe-eco2,timed_endpoints,38060
txe-eco2,wire_length_um,606959
txe-spare,bench_encoder_frame_cycles,258
txe-spare,bench_frame_cycles,288
txe-spare,bench_steady_from_ns,5002
txe-spare,bench_steady_to_ns,9801
txe-spare,cell_area_um2,7253.43
txe-spare,core_area_um2,61545
txe-spare,die_area_um2,64255
txe-spare,excepted_endpoints,13389
txe-spare,exceptions,27
txe-spare,hold_slack_ns,0.008912
txe-spare,max_delays_ns,12.361
txe-spare,multicycles,5
txe-spare,period_ns,1.111
txe-spare,power_mw,64.9859
txe-spare,setup_slack_ns,0.030235
txe-spare,synth_cells,55456
txe-spare,timed_endpoints,38053
txe-spare,wire_length_um,605899
