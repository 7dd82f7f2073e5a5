name,figure,value
ofdmrx,bench_fft_points,64
ofdmrx,bench_steady_from_ns,1127.8
ofdmrx,bench_steady_to_ns,4553.1
ofdmrx,bench_symbol_cycles,40
ofdmrx,cell_area_um2,4133.21
ofdmrx,core_area_um2,90143.4
ofdmrx,cycles_per_256_subcarriers,40
ofdmrx,die_area_um2,91455.1
ofdmrx,excepted_endpoints,930
ofdmrx,exceptions,13
ofdmrx,hold_slack_ns,0.012656
ofdmrx,max_delays_ns,0.941
ofdmrx,period_ns,0.941
ofdmrx,power_mw,116.62
ofdmrx,setup_slack_ns,0.011643
ofdmrx,synth_cells,27103
ofdmrx,timed_endpoints,15276
ofdmrx,wire_length_um,331344
ofdmrx_band,cell_area_um2,9186.11
ofdmrx_band,core_area_um2,14553
ofdmrx_band,die_area_um2,15078.9
ofdmrx_band,excepted_endpoints,380
ofdmrx_band,exceptions,18
ofdmrx_band,hold_slack_ns,0.001667
ofdmrx_band,max_delays_ns,0.941
ofdmrx_band,period_ns,0.941
ofdmrx_band,power_mw,18.0943
ofdmrx_band,setup_slack_ns,0.015019
ofdmrx_band,synth_cells,60007
ofdmrx_band,timed_endpoints,32919
ofdmrx_band,wire_length_um,248873
ofdmrx_band_eco,cell_area_um2,9598.38
ofdmrx_band_eco,core_area_um2,14553
ofdmrx_band_eco,die_area_um2,15078.9
ofdmrx_band_eco,excepted_endpoints,372
ofdmrx_band_eco,exceptions,18
ofdmrx_band_eco,hold_slack_ns,0.004328
ofdmrx_band_eco,max_delays_ns,0.941
ofdmrx_band_eco,period_ns,0.941
ofdmrx_band_eco,power_mw,20.4283
ofdmrx_band_eco,setup_slack_ns,0.01881
ofdmrx_band_eco,synth_cells,63346
ofdmrx_band_eco,timed_endpoints,33133
ofdmrx_band_eco,wire_length_um,263155
ofdmrx_eco,bench_fft_points,64
ofdmrx_eco,bench_steady_from_ns,2068.8
ofdmrx_eco,bench_steady_to_ns,4553.1
ofdmrx_eco,bench_symbol_cycles,40
ofdmrx_eco,cell_area_um2,4600.78
ofdmrx_eco,core_area_um2,90143.4
ofdmrx_eco,cycles_per_256_subcarriers,40
ofdmrx_eco,die_area_um2,91455.1
ofdmrx_eco,excepted_endpoints,930
ofdmrx_eco,exceptions,13
ofdmrx_eco,hold_slack_ns,0.013842
ofdmrx_eco,max_delays_ns,0.941
ofdmrx_eco,period_ns,0.941
ofdmrx_eco,power_mw,127.51
ofdmrx_eco,setup_slack_ns,0.012139
ofdmrx_eco,synth_cells,30414
ofdmrx_eco,timed_endpoints,16604
ofdmrx_eco,wire_length_um,354817
