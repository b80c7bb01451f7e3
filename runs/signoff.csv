name,figure,value
evb_beam,bench_cycles,5143
evb_beam,bench_records,1140
evb_beam,cell_area_um2,330243
evb_beam,core_area_um2,885195
evb_beam,die_area_um2,911845
evb_beam,excepted_endpoints,5964
evb_beam,exceptions,6
evb_beam,hold_slack_ns,0.08343
evb_beam,max_delays_ns,48.7
evb_beam,period_ns,8.7
evb_beam,power_mw,11.1547
evb_beam,setup_slack_ns,0.685801
evb_beam,synth_cells,13755
evb_beam,timed_endpoints,27621
evb_beam,wire_length_um,922342
evb_beam_125,bench_cycles,5143
evb_beam_125,bench_records,1140
evb_beam_125,cell_area_um2,330243
evb_beam_125,core_area_um2,885195
evb_beam_125,die_area_um2,911845
evb_beam_125,excepted_endpoints,5964
evb_beam_125,exceptions,6
evb_beam_125,hold_slack_ns,0.08343
evb_beam_125,max_delays_ns,48
evb_beam_125,period_ns,8
evb_beam_125,power_mw,12.1292
evb_beam_125,setup_slack_ns,0.201066
evb_beam_125,synth_cells,13755
evb_beam_125,timed_endpoints,27621
evb_beam_125,wire_length_um,922342
puppis_evb,bench_bist_cycles,17927
puppis_evb,bench_cycles,14672
puppis_evb,bench_header_latency_cycles,7
puppis_evb,bench_list_gap_cycles,0
puppis_evb,bench_list_throughput_permille,986
puppis_evb,cell_area_um2,469200
puppis_evb,core_area_um2,5.40984e+06
puppis_evb,die_area_um2,5.53035e+06
puppis_evb,excepted_endpoints,2626
puppis_evb,exceptions,8
puppis_evb,hold_slack_ns,0.082407
puppis_evb,max_delays_ns,66.1
puppis_evb,period_ns,8.7
puppis_evb,power_mw,62.3068
puppis_evb,setup_slack_ns,0.644737
puppis_evb,synth_cells,15412
puppis_evb,timed_endpoints,36912
puppis_evb,wire_length_um,2.08435e+06
puppis_evb_125,bench_bist_cycles,17927
puppis_evb_125,bench_cycles,14672
puppis_evb_125,bench_header_latency_cycles,7
puppis_evb_125,bench_list_gap_cycles,0
puppis_evb_125,bench_list_throughput_permille,986
puppis_evb_125,cell_area_um2,469200
puppis_evb_125,core_area_um2,5.40984e+06
puppis_evb_125,die_area_um2,5.53035e+06
puppis_evb_125,excepted_endpoints,2626
puppis_evb_125,exceptions,8
puppis_evb_125,hold_slack_ns,0.082407
puppis_evb_125,max_delays_ns,64
puppis_evb_125,period_ns,8
puppis_evb_125,power_mw,67.7498
puppis_evb_125,setup_slack_ns,0.230402
puppis_evb_125,synth_cells,15412
puppis_evb_125,timed_endpoints,36912
puppis_evb_125,wire_length_um,2.08435e+06
