name,figure,value
evb_beam,bench_cycles,5143
evb_beam,bench_records,1140
evb_beam,cell_area_um2,326610
evb_beam,core_area_um2,845104
evb_beam,die_area_um2,871144
evb_beam,excepted_endpoints,5964
evb_beam,exceptions,6
evb_beam,hold_slack_ns,0.093643
evb_beam,max_delays_ns,48.7
evb_beam,period_ns,8.7
evb_beam,power_mw,10.9432
evb_beam,setup_slack_ns,0.5416
evb_beam,synth_cells,13623
evb_beam,timed_endpoints,27619
evb_beam,wire_length_um,901928
