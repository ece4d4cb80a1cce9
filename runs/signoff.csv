name,figure,value
ldec_tile,bench_readout_cycles,4653
ldec_tile,bench_zero_round_cycles,366
ldec_tile,cell_area_um2,4733.37
ldec_tile,core_area_um2,20015.4
ldec_tile,die_area_um2,20640.6
ldec_tile,excepted_endpoints,8
ldec_tile,exceptions,6
ldec_tile,hold_slack_ns,0.009654
ldec_tile,max_delays_ns,0.5
ldec_tile,period_ns,1
ldec_tile,power_mw,42.8975
ldec_tile,setup_slack_ns,0.04044
ldec_tile,synth_cells,29500
ldec_tile,timed_endpoints,23661
ldec_tile,wire_length_um,285375
ldec_top,bench_readout_cycles,4664
ldec_top,bench_zero_round_cycles,377
ldec_top,cell_area_um2,1547.3
ldec_top,core_area_um2,220450
ldec_top,die_area_um2,222502
ldec_top,excepted_endpoints,64
ldec_top,exceptions,8
ldec_top,hold_slack_ns,0.018886
ldec_top,max_delays_ns,13.3
ldec_top,period_ns,1
ldec_top,power_mw,414.445
ldec_top,setup_slack_ns,0.06827
ldec_top,synth_cells,6519
ldec_top,timed_endpoints,9074
ldec_top,wire_length_um,199136
