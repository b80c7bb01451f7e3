ECO_LEVEL := evb_beam
ECO_KIND := function
ECO_PATCH := tests/cases/eco_beam/change.patch
ECO_RTL := $(ECO_SOURCE)/rtl/beam_regs.sv $(ECO_SOURCE)/rtl/evb_beam.sv
ECO_BENCH := $(ECO_SOURCE)/tb/tb_evb_beam.sv $(ECO_SOURCE)/model/beam_model.sv $(ECO_SOURCE)/tb/tb_puppis_evb.sv
