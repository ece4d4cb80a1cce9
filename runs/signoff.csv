name,figure,value
ldec_tile,bench_readout_cycles,5143
ldec_tile,bench_zero_round_cycles,366
ldec_tile,cell_area_um2,4708.7
ldec_tile,core_area_um2,20015.4
ldec_tile,die_area_um2,20640.6
ldec_tile,excepted_endpoints,8
ldec_tile,exceptions,6
ldec_tile,hold_slack_ns,0.012939
ldec_tile,max_delays_ns,0.5
ldec_tile,period_ns,1
ldec_tile,power_mw,36.2043
ldec_tile,setup_slack_ns,0.032796
ldec_tile,synth_cells,26443
ldec_tile,timed_endpoints,23857
ldec_tile,wire_length_um,277300
ldec_top,bench_readout_cycles,4664
ldec_top,bench_zero_round_cycles,377
ldec_top,cell_area_um2,1568.9
ldec_top,core_area_um2,220450
ldec_top,die_area_um2,222502
ldec_top,excepted_endpoints,64
ldec_top,exceptions,8
ldec_top,hold_slack_ns,0.019382
ldec_top,max_delays_ns,13.3
ldec_top,period_ns,1
ldec_top,power_mw,360.868
ldec_top,setup_slack_ns,0.122117
ldec_top,synth_cells,6503
ldec_top,timed_endpoints,9078
ldec_top,wire_length_um,197423
