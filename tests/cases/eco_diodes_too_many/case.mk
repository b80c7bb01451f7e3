ECO_LEVEL := puppis_evb
ECO_KIND := diodes
# Sixteen data pins on the east edge ask for a diode each, and only four clusters lie
# within reach of them, so twelve nets are left without one.
ECO_NETS := $(foreach bit,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,s_axil_wdata[$(bit)])
