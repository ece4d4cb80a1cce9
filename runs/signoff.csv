name,figure,value
ldec_tile,bench_readout_cycles,4653
ldec_tile,bench_zero_round_cycles,366
ldec_tile,cell_area_um2,4669
ldec_tile,core_area_um2,20015.4
ldec_tile,die_area_um2,20640.6
ldec_tile,excepted_endpoints,8
ldec_tile,exceptions,6
ldec_tile,hold_slack_ns,0.011009
ldec_tile,max_delays_ns,0.5
ldec_tile,period_ns,1.142
ldec_tile,power_mw,37.4804
ldec_tile,setup_slack_ns,0.060568
ldec_tile,synth_cells,28633
ldec_tile,timed_endpoints,23661
ldec_tile,wire_length_um,284386
ldec_top,bench_readout_cycles,4664
ldec_top,bench_zero_round_cycles,377
ldec_top,cell_area_um2,1518.23
ldec_top,core_area_um2,220450
ldec_top,die_area_um2,222502
ldec_top,excepted_endpoints,64
ldec_top,exceptions,8
ldec_top,hold_slack_ns,0.01698
ldec_top,max_delays_ns,3.726
ldec_top,period_ns,1.142
ldec_top,power_mw,362.11
ldec_top,setup_slack_ns,0.200208
ldec_top,synth_cells,6529
ldec_top,timed_endpoints,9074
ldec_top,wire_length_um,203052
