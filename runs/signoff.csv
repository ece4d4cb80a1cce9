name,figure,value
ldec_tile,bench_readout_cycles,4654
ldec_tile,bench_zero_round_cycles,367
ldec_tile,cell_area_um2,4670.11
ldec_tile,core_area_um2,20015.4
ldec_tile,die_area_um2,20640.6
ldec_tile,excepted_endpoints,8
ldec_tile,exceptions,6
ldec_tile,hold_slack_ns,0.014641
ldec_tile,max_delays_ns,0.5
ldec_tile,period_ns,1.142
ldec_tile,power_mw,37.2739
ldec_tile,setup_slack_ns,0.075699
ldec_tile,synth_cells,28618
ldec_tile,timed_endpoints,23661
ldec_tile,wire_length_um,288109
