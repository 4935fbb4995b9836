name,figure,value
zydeco_psq,bench_mvectors_per_s,90.001
zydeco_psq,bench_peak_end_ns,126771
zydeco_psq,bench_peak_start_ns,65016
zydeco_psq,cell_area_um2,707774
zydeco_psq,core_area_um2,6.24605e+06
zydeco_psq,die_area_um2,1.04976e+07
zydeco_psq,excepted_endpoints,5176
zydeco_psq,exceptions,16
zydeco_psq,hold_slack_ns,0.045285
zydeco_psq,max_delays_ns,26.111
zydeco_psq,period_ns,11.111
zydeco_psq,power_mw,201.273
zydeco_psq,setup_slack_ns,0.219834
zydeco_psq,synth_cells,19532
zydeco_psq,timed_endpoints,39055
zydeco_psq,wire_length_um,2.72285e+06
zydeco_psq_eco1,bench_mvectors_per_s,90.001
zydeco_psq_eco1,bench_peak_end_ns,104216
zydeco_psq_eco1,bench_peak_start_ns,42460.7
zydeco_psq_eco1,cell_area_um2,684860
zydeco_psq_eco1,core_area_um2,6.24605e+06
zydeco_psq_eco1,die_area_um2,1.04976e+07
zydeco_psq_eco1,excepted_endpoints,5154
zydeco_psq_eco1,exceptions,16
zydeco_psq_eco1,hold_slack_ns,0.046885
zydeco_psq_eco1,max_delays_ns,26.111
zydeco_psq_eco1,period_ns,11.111
zydeco_psq_eco1,power_mw,201.576
zydeco_psq_eco1,setup_slack_ns,0.280816
zydeco_psq_eco1,synth_cells,19537
zydeco_psq_eco1,timed_endpoints,38884
zydeco_psq_eco1,wire_length_um,2.53219e+06
