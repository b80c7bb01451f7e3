ECO_LEVEL := puppis_evb
ECO_KIND := diodes
# Two data inputs on the east edge each take the free spare diode nearest the pin, beside
# the diode that the base layers put on every input.
ECO_NETS := s_axil_wdata[0] s_axil_wdata[1]
ECO_PORTS := s_axil_wdata*
