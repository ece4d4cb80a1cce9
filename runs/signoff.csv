name,figure,value
ldec_tile,bench_readout_cycles,4653
ldec_tile,bench_zero_round_cycles,366
ldec_tile,cell_area_um2,4478.03
ldec_tile,core_area_um2,20015.4
ldec_tile,die_area_um2,20640.6
ldec_tile,excepted_endpoints,8
ldec_tile,exceptions,6
ldec_tile,hold_slack_ns,0.012997
ldec_tile,max_delays_ns,0.5
ldec_tile,period_ns,1
ldec_tile,power_mw,26.9139
ldec_tile,setup_slack_ns,0.038287
ldec_tile,synth_cells,24619
ldec_tile,timed_endpoints,23731
ldec_tile,wire_length_um,264761
ldec_top,bench_readout_cycles,4664
ldec_top,bench_zero_round_cycles,377
ldec_top,cell_area_um2,1604
ldec_top,core_area_um2,220450
ldec_top,die_area_um2,222502
ldec_top,excepted_endpoints,64
ldec_top,exceptions,8
ldec_top,hold_slack_ns,0.019226
ldec_top,max_delays_ns,13.3
ldec_top,period_ns,1
ldec_top,power_mw,286.574
ldec_top,setup_slack_ns,0.148945
ldec_top,synth_cells,6511
ldec_top,timed_endpoints,9078
ldec_top,wire_length_um,198180
