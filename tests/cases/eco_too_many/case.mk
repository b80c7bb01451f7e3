ECO_LEVEL := evb_beam
ECO_KIND := function
ECO_RTL := tests/cases/eco_too_many/evb_beam.sv
ECO_BENCH :=
