run,commit,level,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2,cells,note
s1,before ae89d9c,puppis_evb,synthesis,,,,,,361728,16713,N_SLOTS 16; partitions as black boxes
s1,before ae89d9c,puppis_evb,synthesis,,,,,,332058,15758,N_SLOTS 12
s1,before ae89d9c,puppis_evb,synthesis,,,,,,301697,14769,N_SLOTS 8; chosen
p1,3558da5,evb_beam,3_place,0.000,0.000,-0.691,,,247385,13623,slow corner func; worst setup slack +0.783 ns; utilization 55.8%
p1,3558da5,puppis_evb,3_place,0.000,0.000,-0.426,,,306960,15323,slow corner func; worst setup slack +0.202 ns; own cells only
