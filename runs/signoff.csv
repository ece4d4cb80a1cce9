name,figure,value
ldec_tile,bench_readout_cycles,4653
ldec_tile,bench_zero_round_cycles,366
ldec_tile,cell_area_um2,4795.51
ldec_tile,core_area_um2,20015.4
ldec_tile,die_area_um2,20640.6
ldec_tile,excepted_endpoints,8
ldec_tile,exceptions,6
ldec_tile,hold_slack_ns,0.010387
ldec_tile,max_delays_ns,0.5
ldec_tile,period_ns,1
ldec_tile,power_mw,43.1384
ldec_tile,setup_slack_ns,0.043283
ldec_tile,synth_cells,29500
ldec_tile,timed_endpoints,23661
ldec_tile,wire_length_um,284880
ldec_top,bench_readout_cycles,4664
ldec_top,bench_zero_round_cycles,377
ldec_top,cell_area_um2,1564.86
ldec_top,core_area_um2,220450
ldec_top,die_area_um2,222502
ldec_top,excepted_endpoints,64
ldec_top,exceptions,8
ldec_top,hold_slack_ns,0.019054
ldec_top,max_delays_ns,13.3
ldec_top,period_ns,1
ldec_top,power_mw,416.315
ldec_top,setup_slack_ns,0.105266
ldec_top,synth_cells,6525
ldec_top,timed_endpoints,9080
ldec_top,wire_length_um,197435
