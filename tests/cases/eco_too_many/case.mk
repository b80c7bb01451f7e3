ECO_LEVEL := evb_beam
ECO_KIND := function
ECO_PATCH := tests/cases/eco_too_many/change.patch
ECO_RTL := $(ECO_SOURCE)/rtl/evb_beam.sv
ECO_BENCH :=
