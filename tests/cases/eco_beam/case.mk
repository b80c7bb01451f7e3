ECO_LEVEL := evb_beam
ECO_KIND := function
ECO_RTL := tests/cases/eco_beam/beam_regs.sv tests/cases/eco_beam/evb_beam.sv
ECO_BENCH := tests/cases/eco_beam/tb_evb_beam.sv tests/cases/eco_beam/beam_model.sv tests/cases/eco_beam/tb_puppis_evb.sv
