name,figure,value
imbabura_sic,bench_first_symbol_cycles,384
imbabura_sic,bench_sustained_windows,12
imbabura_sic,bench_update_cycles,71
imbabura_sic,bench_window_cycles,10872
imbabura_sic,cell_area_um2,1.80289e+06
imbabura_sic,core_area_um2,3.90783e+06
imbabura_sic,die_area_um2,4.03156e+06
imbabura_sic,excepted_endpoints,1810
imbabura_sic,exceptions,10
imbabura_sic,hold_slack_ns,0.060398
imbabura_sic,max_delays_ns,7.142
imbabura_sic,period_ns,7.142
imbabura_sic,power_mw,132.973
imbabura_sic,setup_slack_ns,0.003308
imbabura_sic,synth_cells,98806
imbabura_sic,timed_endpoints,48430
imbabura_sic,wire_length_um,8.03935e+06
