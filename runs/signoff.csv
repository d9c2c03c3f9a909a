name,figure,value
feq_band,bench_active_from_ns,588250
feq_band,bench_active_to_ns,670420
feq_band,bench_idle_from_ns,420420
feq_band,bench_idle_to_ns,588090
feq_band,bench_latency,25
feq_band,bench_latency_spread,0
feq_band,bench_symbol_cycles,8192
feq_band,cell_area_um2,301248
feq_band,core_area_um2,1.87281e+06
feq_band,die_area_um2,1.93667e+06
feq_band,excepted_endpoints,542
feq_band,exceptions,4
feq_band,hold_slack_ns,0.080311
feq_band,max_delays_ns,10
feq_band,period_ns,10
feq_band,power_mw,7.82037
feq_band,setup_slack_ns,1.3304
feq_band,synth_cells,16066
feq_band,timed_endpoints,9611
feq_band,wire_length_um,1.16122e+06
feq_band_35b,bench_active_from_ns,848450
feq_band_35b,bench_active_to_ns,1.01254e+06
feq_band_35b,bench_idle_from_ns,512540
feq_band_35b,bench_idle_to_ns,598290
feq_band_35b,bench_latency,25
feq_band_35b,bench_latency_spread,0
feq_band_35b,bench_symbol_cycles,16384
feq_band_35b,cell_area_um2,318877
feq_band_35b,core_area_um2,2.98124e+06
feq_band_35b,die_area_um2,3.06169e+06
feq_band_35b,excepted_endpoints,1066
feq_band_35b,exceptions,6
feq_band_35b,hold_slack_ns,0.086387
feq_band_35b,max_delays_ns,10
feq_band_35b,multicycles,3
feq_band_35b,period_ns,10
feq_band_35b,power_mw,9.61906
feq_band_35b,setup_slack_ns,0.571855
feq_band_35b,synth_cells,16393
feq_band_35b,timed_endpoints,9861
feq_band_35b,wire_length_um,1.3424e+06
feq_band_eco2,bench_active_from_ns,588250
feq_band_eco2,bench_active_to_ns,670420
feq_band_eco2,bench_idle_from_ns,420420
feq_band_eco2,bench_idle_to_ns,588090
feq_band_eco2,bench_latency,25
feq_band_eco2,bench_latency_spread,0
feq_band_eco2,bench_symbol_cycles,8192
feq_band_eco2,cell_area_um2,301248
feq_band_eco2,core_area_um2,1.87281e+06
feq_band_eco2,die_area_um2,1.93667e+06
feq_band_eco2,excepted_endpoints,542
feq_band_eco2,exceptions,4
feq_band_eco2,hold_slack_ns,0.080311
feq_band_eco2,max_delays_ns,10
feq_band_eco2,period_ns,10
feq_band_eco2,power_mw,7.82037
feq_band_eco2,setup_slack_ns,1.3304
feq_band_eco2,synth_cells,16066
feq_band_eco2,timed_endpoints,9611
feq_band_eco2,wire_length_um,1.16122e+06
kowmung_feq,bench_active_from_ns,588250
kowmung_feq,bench_active_to_ns,670420
kowmung_feq,bench_idle_from_ns,420420
kowmung_feq,bench_idle_to_ns,588090
kowmung_feq,bench_latency,25
kowmung_feq,bench_latency_spread,0
kowmung_feq,bench_symbol_cycles,8192
kowmung_feq,cell_area_um2,127861
kowmung_feq,core_area_um2,1.10505e+07
kowmung_feq,die_area_um2,1.13396e+07
kowmung_feq,excepted_endpoints,744
kowmung_feq,exceptions,8
kowmung_feq,hold_slack_ns,0.105897
kowmung_feq,max_delays_ns,10
kowmung_feq,period_ns,10
kowmung_feq,power_mw,35.8767
kowmung_feq,setup_slack_ns,2.15592
kowmung_feq,synth_cells,2621
kowmung_feq,timed_endpoints,6314
kowmung_feq,wire_length_um,1.1935e+06
kowmung_feq_35b,bench_active_from_ns,848450
kowmung_feq_35b,bench_active_to_ns,1.01254e+06
kowmung_feq_35b,bench_idle_from_ns,512540
kowmung_feq_35b,bench_idle_to_ns,598290
kowmung_feq_35b,bench_latency,25
kowmung_feq_35b,bench_latency_spread,0
kowmung_feq_35b,bench_symbol_cycles,16384
kowmung_feq_35b,cell_area_um2,142559
kowmung_feq_35b,core_area_um2,1.72339e+07
kowmung_feq_35b,die_area_um2,1.75945e+07
kowmung_feq_35b,excepted_endpoints,750
kowmung_feq_35b,exceptions,8
kowmung_feq_35b,hold_slack_ns,0.088901
kowmung_feq_35b,max_delays_ns,10
kowmung_feq_35b,period_ns,10
kowmung_feq_35b,power_mw,40.7546
kowmung_feq_35b,setup_slack_ns,1.8036
kowmung_feq_35b,synth_cells,1889
kowmung_feq_35b,timed_endpoints,6395
kowmung_feq_35b,wire_length_um,1.62419e+06
kowmung_feq_eco2,bench_active_from_ns,588250
kowmung_feq_eco2,bench_active_to_ns,670420
kowmung_feq_eco2,bench_idle_from_ns,420420
kowmung_feq_eco2,bench_idle_to_ns,588090
kowmung_feq_eco2,bench_latency,25
kowmung_feq_eco2,bench_latency_spread,0
kowmung_feq_eco2,bench_symbol_cycles,8192
kowmung_feq_eco2,cell_area_um2,120647
kowmung_feq_eco2,core_area_um2,1.10505e+07
kowmung_feq_eco2,die_area_um2,1.13396e+07
kowmung_feq_eco2,excepted_endpoints,776
kowmung_feq_eco2,exceptions,8
kowmung_feq_eco2,hold_slack_ns,0.10967
kowmung_feq_eco2,max_delays_ns,10
kowmung_feq_eco2,period_ns,10
kowmung_feq_eco2,power_mw,35.7853
kowmung_feq_eco2,setup_slack_ns,1.98462
kowmung_feq_eco2,synth_cells,2628
kowmung_feq_eco2,timed_endpoints,6320
kowmung_feq_eco2,wire_length_um,1.17548e+06
