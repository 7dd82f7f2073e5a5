name,figure,value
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
