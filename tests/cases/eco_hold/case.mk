ECO_LEVEL := evb_beam
ECO_KIND := timing
ECO_RTL :=
ECO_BENCH :=
ECO_SDC := tests/cases/eco_hold/hold_margin.sdc
