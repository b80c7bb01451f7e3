ECO_LEVEL := puppis_evb
ECO_KIND := function
ECO_PATCH := tests/cases/eco_top/change.patch
ECO_RTL := $(ECO_SOURCE)/rtl/evb_regs.sv $(ECO_SOURCE)/rtl/puppis_evb.sv
ECO_BENCH := $(ECO_SOURCE)/tb/tb_puppis_evb.sv
