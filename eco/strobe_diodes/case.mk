ECO_LEVEL := puppis_evb
ECO_KIND := diodes
# Taken in this order, each pin's nearest free diode lies in the cluster of its own
# strobe's buffer (c41, c29, c40, c28), so each net gains only a short branch there. In
# port order, s_axil_wstrb[0] would take c41's diode, 100 um from its buffer in c29.
ECO_NETS := s_axil_wstrb[1] s_axil_wstrb[0] s_axil_wstrb[3] s_axil_wstrb[2]
ECO_PORTS := s_axil_wstrb*

# The pass runs with BUILD on release 1.3's folder, whose top holds the partial-write
# change, so the check compares against that change's netlist and map.
ECO_REFERENCE_NETLIST := $(BUILD)/change/synth/puppis_evb/puppis_evb.v
ECO_REFERENCE_MAP := $(BUILD)/1_edit_map.txt
ifeq ($(wildcard $(ECO_REFERENCE_NETLIST)),)
$(error no $(ECO_REFERENCE_NETLIST): run this pass with BUILD on release 1.3's folder, $(BUILD)/eco/partial_writes for this build)
endif
