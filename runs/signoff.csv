name,figure,value
zydeco_psq,bench_mvectors_per_s,90.001
zydeco_psq,cell_area_um2,667897
zydeco_psq,core_area_um2,6.24605e+06
zydeco_psq,die_area_um2,1.04976e+07
zydeco_psq,excepted_endpoints,5144
zydeco_psq,exceptions,16
zydeco_psq,hold_slack_ns,-0.025483
zydeco_psq,max_delays_ns,26.111
zydeco_psq,period_ns,11.111
zydeco_psq,power_mw,126.822
zydeco_psq,setup_slack_ns,0.042112
zydeco_psq,synth_cells,19304
zydeco_psq,timed_endpoints,38872
zydeco_psq,wire_length_um,2.58114e+06
