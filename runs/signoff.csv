name,figure,value
evb_beam,bench_cycles,5143
evb_beam,bench_records,1140
evb_beam,cell_area_um2,327806
evb_beam,core_area_um2,885195
evb_beam,die_area_um2,911845
evb_beam,excepted_endpoints,5964
evb_beam,exceptions,6
evb_beam,hold_slack_ns,0.075952
evb_beam,max_delays_ns,48.7
evb_beam,period_ns,8.7
evb_beam,power_mw,10.9477
evb_beam,setup_slack_ns,0.661244
evb_beam,synth_cells,13697
evb_beam,timed_endpoints,27602
evb_beam,wire_length_um,900644
puppis_evb,bench_bist_cycles,17927
puppis_evb,bench_cycles,14672
puppis_evb,bench_header_latency_cycles,7
puppis_evb,bench_list_gap_cycles,0
puppis_evb,bench_list_throughput_permille,986
puppis_evb,cell_area_um2,480979
puppis_evb,core_area_um2,5.40984e+06
puppis_evb,die_area_um2,5.53035e+06
puppis_evb,excepted_endpoints,2626
puppis_evb,exceptions,8
puppis_evb,hold_slack_ns,0.078294
puppis_evb,max_delays_ns,66.1
puppis_evb,period_ns,8.7
puppis_evb,power_mw,61.729
puppis_evb,setup_slack_ns,0.577886
puppis_evb,synth_cells,15323
puppis_evb,timed_endpoints,36907
puppis_evb,wire_length_um,2.10591e+06
