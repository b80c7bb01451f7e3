ECO_LEVEL := puppis_evb
ECO_KIND := function
ECO_RTL := tests/cases/eco_top/evb_regs.sv tests/cases/eco_top/puppis_evb.sv
ECO_BENCH := tests/cases/eco_top/tb_puppis_evb.sv
