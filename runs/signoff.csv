name,figure,value
evb_beam,bench_cycles,5143
evb_beam,bench_records,1140
evb_beam,cell_area_um2,339598
evb_beam,core_area_um2,885195
evb_beam,die_area_um2,911845
evb_beam,excepted_endpoints,6024
evb_beam,exceptions,6
evb_beam,hold_slack_ns,0.078865
evb_beam,max_delays_ns,48.7
evb_beam,period_ns,8.7
evb_beam,power_mw,11.3973
evb_beam,setup_slack_ns,0.852034
evb_beam,synth_cells,13755
evb_beam,timed_endpoints,27889
evb_beam,wire_length_um,915807
evb_beam_125,bench_cycles,5143
evb_beam_125,bench_records,1140
evb_beam_125,cell_area_um2,339598
evb_beam_125,core_area_um2,885195
evb_beam_125,die_area_um2,911845
evb_beam_125,excepted_endpoints,6024
evb_beam_125,exceptions,6
evb_beam_125,hold_slack_ns,0.078865
evb_beam_125,max_delays_ns,48
evb_beam_125,period_ns,8
evb_beam_125,power_mw,12.393
evb_beam_125,setup_slack_ns,0.354715
evb_beam_125,synth_cells,13755
evb_beam_125,timed_endpoints,27889
evb_beam_125,wire_length_um,915807
puppis_evb,bench_bist_cycles,17927
puppis_evb,bench_cycles,14672
puppis_evb,bench_header_latency_cycles,7
puppis_evb,bench_list_gap_cycles,0
puppis_evb,bench_list_throughput_permille,986
puppis_evb,cell_area_um2,467297
puppis_evb,core_area_um2,5.40984e+06
puppis_evb,die_area_um2,5.53035e+06
puppis_evb,excepted_endpoints,2740
puppis_evb,exceptions,8
puppis_evb,hold_slack_ns,0.068553
puppis_evb,max_delays_ns,66.1
puppis_evb,period_ns,8.7
puppis_evb,power_mw,63.7698
puppis_evb,setup_slack_ns,0.811446
puppis_evb,synth_cells,15412
puppis_evb,timed_endpoints,37423
puppis_evb,wire_length_um,2.10491e+06
puppis_evb_125,bench_bist_cycles,17927
puppis_evb_125,bench_cycles,14672
puppis_evb_125,bench_header_latency_cycles,7
puppis_evb_125,bench_list_gap_cycles,0
puppis_evb_125,bench_list_throughput_permille,986
puppis_evb_125,cell_area_um2,467297
puppis_evb_125,core_area_um2,5.40984e+06
puppis_evb_125,die_area_um2,5.53035e+06
puppis_evb_125,excepted_endpoints,2740
puppis_evb_125,exceptions,8
puppis_evb_125,hold_slack_ns,0.068553
puppis_evb_125,max_delays_ns,64
puppis_evb_125,period_ns,8
puppis_evb_125,power_mw,69.3409
puppis_evb_125,setup_slack_ns,0.411446
puppis_evb_125,synth_cells,15412
puppis_evb_125,timed_endpoints,37423
puppis_evb_125,wire_length_um,2.10491e+06
