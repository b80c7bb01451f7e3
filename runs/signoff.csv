name,figure,value
eco_beam,bench_cycles,5143
eco_beam,bench_records,1140
eco_beam,cell_area_um2,339598
eco_beam,core_area_um2,885195
eco_beam,die_area_um2,911845
eco_beam,excepted_endpoints,6024
eco_beam,exceptions,6
eco_beam,hold_slack_ns,0.078547
eco_beam,max_delays_ns,48.7
eco_beam,period_ns,8.7
eco_beam,power_mw,11.4002
eco_beam,setup_slack_ns,0.857709
eco_beam,synth_cells,13699
eco_beam,timed_endpoints,27895
eco_beam,wire_length_um,916962
eco_beam_125,bench_cycles,5143
eco_beam_125,bench_records,1140
eco_beam_125,cell_area_um2,339598
eco_beam_125,core_area_um2,885195
eco_beam_125,die_area_um2,911845
eco_beam_125,excepted_endpoints,6024
eco_beam_125,exceptions,6
eco_beam_125,hold_slack_ns,0.078547
eco_beam_125,max_delays_ns,48
eco_beam_125,period_ns,8
eco_beam_125,power_mw,12.3962
eco_beam_125,setup_slack_ns,0.354797
eco_beam_125,synth_cells,13699
eco_beam_125,timed_endpoints,27895
eco_beam_125,wire_length_um,916962
eco_beam_top,bench_bist_cycles,17927
eco_beam_top,bench_cycles,14672
eco_beam_top,bench_header_latency_cycles,7
eco_beam_top,bench_list_gap_cycles,0
eco_beam_top,bench_list_throughput_permille,986
eco_beam_top,cell_area_um2,467297
eco_beam_top,core_area_um2,5.40984e+06
eco_beam_top,die_area_um2,5.53035e+06
eco_beam_top,excepted_endpoints,2740
eco_beam_top,exceptions,8
eco_beam_top,hold_slack_ns,0.055146
eco_beam_top,max_delays_ns,66.1
eco_beam_top,period_ns,8.7
eco_beam_top,power_mw,63.7816
eco_beam_top,setup_slack_ns,0.848642
eco_beam_top,synth_cells,15412
eco_beam_top,timed_endpoints,37423
eco_beam_top,wire_length_um,2.10491e+06
eco_beam_top_125,bench_bist_cycles,17927
eco_beam_top_125,bench_cycles,14672
eco_beam_top_125,bench_header_latency_cycles,7
eco_beam_top_125,bench_list_gap_cycles,0
eco_beam_top_125,bench_list_throughput_permille,986
eco_beam_top_125,cell_area_um2,467297
eco_beam_top_125,core_area_um2,5.40984e+06
eco_beam_top_125,die_area_um2,5.53035e+06
eco_beam_top_125,excepted_endpoints,2740
eco_beam_top_125,exceptions,8
eco_beam_top_125,hold_slack_ns,0.055146
eco_beam_top_125,max_delays_ns,64
eco_beam_top_125,period_ns,8
eco_beam_top_125,power_mw,69.3537
eco_beam_top_125,setup_slack_ns,0.41252
eco_beam_top_125,synth_cells,15412
eco_beam_top_125,timed_endpoints,37423
eco_beam_top_125,wire_length_um,2.10491e+06
eco_hold,bench_cycles,5143
eco_hold,bench_records,1140
eco_hold,cell_area_um2,339598
eco_hold,core_area_um2,885195
eco_hold,die_area_um2,911845
eco_hold,excepted_endpoints,6027
eco_hold,exceptions,7
eco_hold,hold_slack_ns,0.078871
eco_hold,max_delays_ns,48.7
eco_hold,period_ns,8.7
eco_hold,power_mw,11.3989
eco_hold,setup_slack_ns,0.852034
eco_hold,synth_cells,13755
eco_hold,timed_endpoints,27889
eco_hold,wire_length_um,916356
eco_hold_125,bench_cycles,5143
eco_hold_125,bench_records,1140
eco_hold_125,cell_area_um2,339598
eco_hold_125,core_area_um2,885195
eco_hold_125,die_area_um2,911845
eco_hold_125,excepted_endpoints,6027
eco_hold_125,exceptions,7
eco_hold_125,hold_slack_ns,0.078871
eco_hold_125,max_delays_ns,48
eco_hold_125,period_ns,8
eco_hold_125,power_mw,12.3948
eco_hold_125,setup_slack_ns,0.354703
eco_hold_125,synth_cells,13755
eco_hold_125,timed_endpoints,27889
eco_hold_125,wire_length_um,916356
eco_top,bench_bist_cycles,17927
eco_top,bench_cycles,14672
eco_top,bench_header_latency_cycles,7
eco_top,bench_list_gap_cycles,0
eco_top,bench_list_throughput_permille,986
eco_top,cell_area_um2,467297
eco_top,core_area_um2,5.40984e+06
eco_top,die_area_um2,5.53035e+06
eco_top,excepted_endpoints,2744
eco_top,exceptions,8
eco_top,hold_slack_ns,0.068553
eco_top,max_delays_ns,66.1
eco_top,period_ns,8.7
eco_top,power_mw,63.7754
eco_top,setup_slack_ns,0.810472
eco_top,synth_cells,15401
eco_top,timed_endpoints,37429
eco_top,wire_length_um,2.10851e+06
eco_top_125,bench_bist_cycles,17927
eco_top_125,bench_cycles,14672
eco_top_125,bench_header_latency_cycles,7
eco_top_125,bench_list_gap_cycles,0
eco_top_125,bench_list_throughput_permille,986
eco_top_125,cell_area_um2,467297
eco_top_125,core_area_um2,5.40984e+06
eco_top_125,die_area_um2,5.53035e+06
eco_top_125,excepted_endpoints,2744
eco_top_125,exceptions,8
eco_top_125,hold_slack_ns,0.068553
eco_top_125,max_delays_ns,64
eco_top_125,period_ns,8
eco_top_125,power_mw,69.3469
eco_top_125,setup_slack_ns,0.410472
eco_top_125,synth_cells,15401
eco_top_125,timed_endpoints,37429
eco_top_125,wire_length_um,2.10851e+06
evb_beam,bench_cycles,5143
evb_beam,bench_records,1140
evb_beam,cell_area_um2,374374
evb_beam,core_area_um2,885195
evb_beam,die_area_um2,911845
evb_beam,excepted_endpoints,6110
evb_beam,exceptions,6
evb_beam,hold_slack_ns,0.102356
evb_beam,max_delays_ns,40
evb_beam,period_ns,8.7
evb_beam,power_mw,12.9385
evb_beam,setup_slack_ns,0.673005
evb_beam,synth_cells,15401
evb_beam,timed_endpoints,28331
evb_beam,wire_length_um,1.05291e+06
evb_beam_125,bench_cycles,5143
evb_beam_125,bench_records,1140
evb_beam_125,cell_area_um2,374374
evb_beam_125,core_area_um2,885195
evb_beam_125,die_area_um2,911845
evb_beam_125,excepted_endpoints,6110
evb_beam_125,exceptions,6
evb_beam_125,hold_slack_ns,0.102356
evb_beam_125,max_delays_ns,40
evb_beam_125,period_ns,8
evb_beam_125,power_mw,14.0692
evb_beam_125,setup_slack_ns,0.444993
evb_beam_125,synth_cells,15401
evb_beam_125,timed_endpoints,28331
evb_beam_125,wire_length_um,1.05291e+06
partial_writes,bench_bist_cycles,17927
partial_writes,bench_cycles,14694
partial_writes,bench_header_latency_cycles,7
partial_writes,bench_list_gap_cycles,0
partial_writes,bench_list_throughput_permille,986
partial_writes,bench_refused_writes,91
partial_writes,cell_area_um2,467297
partial_writes,core_area_um2,5.40984e+06
partial_writes,die_area_um2,5.53035e+06
partial_writes,excepted_endpoints,2740
partial_writes,exceptions,8
partial_writes,hold_slack_ns,0.068553
partial_writes,max_delays_ns,66.1
partial_writes,period_ns,8.7
partial_writes,power_mw,63.7058
partial_writes,setup_slack_ns,0.810835
partial_writes,synth_cells,15363
partial_writes,timed_endpoints,37423
partial_writes,wire_length_um,2.10983e+06
partial_writes_125,bench_bist_cycles,17927
partial_writes_125,bench_cycles,14694
partial_writes_125,bench_header_latency_cycles,7
partial_writes_125,bench_list_gap_cycles,0
partial_writes_125,bench_list_throughput_permille,986
partial_writes_125,bench_refused_writes,91
partial_writes_125,cell_area_um2,467297
partial_writes_125,core_area_um2,5.40984e+06
partial_writes_125,die_area_um2,5.53035e+06
partial_writes_125,excepted_endpoints,2740
partial_writes_125,exceptions,8
partial_writes_125,hold_slack_ns,0.068553
partial_writes_125,max_delays_ns,64
partial_writes_125,period_ns,8
partial_writes_125,power_mw,69.2713
partial_writes_125,setup_slack_ns,0.410834
partial_writes_125,synth_cells,15363
partial_writes_125,timed_endpoints,37423
partial_writes_125,wire_length_um,2.10983e+06
puppis_evb,bench_bist_cycles,17927
puppis_evb,bench_cycles,14694
puppis_evb,bench_header_latency_cycles,7
puppis_evb,bench_list_gap_cycles,0
puppis_evb,bench_list_throughput_permille,986
puppis_evb,bench_refused_writes,91
puppis_evb,cell_area_um2,529527
puppis_evb,core_area_um2,5.40984e+06
puppis_evb,die_area_um2,5.53035e+06
puppis_evb,excepted_endpoints,2787
puppis_evb,exceptions,8
puppis_evb,hold_slack_ns,0.080219
puppis_evb,max_delays_ns,66.1
puppis_evb,period_ns,8.7
puppis_evb,power_mw,69.739
puppis_evb,setup_slack_ns,0.802415
puppis_evb,synth_cells,15348
puppis_evb,timed_endpoints,37473
puppis_evb,wire_length_um,2.08902e+06
puppis_evb_125,bench_bist_cycles,17927
puppis_evb_125,bench_cycles,14694
puppis_evb_125,bench_header_latency_cycles,7
puppis_evb_125,bench_list_gap_cycles,0
puppis_evb_125,bench_list_throughput_permille,986
puppis_evb_125,bench_refused_writes,91
puppis_evb_125,cell_area_um2,529527
puppis_evb_125,core_area_um2,5.40984e+06
puppis_evb_125,die_area_um2,5.53035e+06
puppis_evb_125,excepted_endpoints,2787
puppis_evb_125,exceptions,8
puppis_evb_125,hold_slack_ns,0.080219
puppis_evb_125,max_delays_ns,64
puppis_evb_125,period_ns,8
puppis_evb_125,power_mw,75.8332
puppis_evb_125,setup_slack_ns,0.329964
puppis_evb_125,synth_cells,15348
puppis_evb_125,timed_endpoints,37473
puppis_evb_125,wire_length_um,2.08902e+06
release12_new_views,bench_bist_cycles,17927
release12_new_views,bench_cycles,14672
release12_new_views,bench_header_latency_cycles,7
release12_new_views,bench_list_gap_cycles,0
release12_new_views,bench_list_throughput_permille,986
release12_new_views,cell_area_um2,467297
release12_new_views,core_area_um2,5.40984e+06
release12_new_views,die_area_um2,5.53035e+06
release12_new_views,excepted_endpoints,2740
release12_new_views,exceptions,8
release12_new_views,hold_slack_ns,0.068553
release12_new_views,max_delays_ns,66.1
release12_new_views,period_ns,8.7
release12_new_views,power_mw,63.7675
release12_new_views,setup_slack_ns,0.875173
release12_new_views,synth_cells,15412
release12_new_views,timed_endpoints,37423
release12_new_views,wire_length_um,2.10491e+06
release12_new_views_125,bench_bist_cycles,17927
release12_new_views_125,bench_cycles,14672
release12_new_views_125,bench_header_latency_cycles,7
release12_new_views_125,bench_list_gap_cycles,0
release12_new_views_125,bench_list_throughput_permille,986
release12_new_views_125,cell_area_um2,467297
release12_new_views_125,core_area_um2,5.40984e+06
release12_new_views_125,die_area_um2,5.53035e+06
release12_new_views_125,excepted_endpoints,2740
release12_new_views_125,exceptions,8
release12_new_views_125,hold_slack_ns,0.068553
release12_new_views_125,max_delays_ns,64
release12_new_views_125,period_ns,8
release12_new_views_125,power_mw,69.3384
release12_new_views_125,setup_slack_ns,0.41252
release12_new_views_125,synth_cells,15412
release12_new_views_125,timed_endpoints,37423
release12_new_views_125,wire_length_um,2.10491e+06
strobe_diodes,bench_bist_cycles,17927
strobe_diodes,bench_cycles,14694
strobe_diodes,bench_header_latency_cycles,7
strobe_diodes,bench_list_gap_cycles,0
strobe_diodes,bench_list_throughput_permille,986
strobe_diodes,bench_refused_writes,91
strobe_diodes,cell_area_um2,467297
strobe_diodes,core_area_um2,5.40984e+06
strobe_diodes,die_area_um2,5.53035e+06
strobe_diodes,excepted_endpoints,2740
strobe_diodes,exceptions,8
strobe_diodes,hold_slack_ns,0.068553
strobe_diodes,max_delays_ns,66.1
strobe_diodes,period_ns,8.7
strobe_diodes,power_mw,63.7039
strobe_diodes,setup_slack_ns,0.874561
strobe_diodes,synth_cells,15363
strobe_diodes,timed_endpoints,37423
strobe_diodes,wire_length_um,2.10984e+06
strobe_diodes_125,bench_bist_cycles,17927
strobe_diodes_125,bench_cycles,14694
strobe_diodes_125,bench_header_latency_cycles,7
strobe_diodes_125,bench_list_gap_cycles,0
strobe_diodes_125,bench_list_throughput_permille,986
strobe_diodes_125,bench_refused_writes,91
strobe_diodes_125,cell_area_um2,467297
strobe_diodes_125,core_area_um2,5.40984e+06
strobe_diodes_125,die_area_um2,5.53035e+06
strobe_diodes_125,excepted_endpoints,2740
strobe_diodes_125,exceptions,8
strobe_diodes_125,hold_slack_ns,0.068553
strobe_diodes_125,max_delays_ns,64
strobe_diodes_125,period_ns,8
strobe_diodes_125,power_mw,69.2693
strobe_diodes_125,setup_slack_ns,0.41252
strobe_diodes_125,synth_cells,15363
strobe_diodes_125,timed_endpoints,37423
strobe_diodes_125,wire_length_um,2.10984e+06
