name,figure,value
evb_beam,bench_cycles,5143
evb_beam,bench_records,1140
evb_beam,cell_area_um2,327666
evb_beam,core_area_um2,846976
evb_beam,die_area_um2,873060
evb_beam,excepted_endpoints,5964
evb_beam,exceptions,6
evb_beam,hold_slack_ns,0.074154
evb_beam,max_delays_ns,48.7
evb_beam,period_ns,8.7
evb_beam,power_mw,10.931
evb_beam,setup_slack_ns,0.49428
evb_beam,synth_cells,13697
evb_beam,timed_endpoints,27613
evb_beam,wire_length_um,919017
