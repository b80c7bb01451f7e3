include = ["signoff/puppis_evb.limits.toml", "signoff/puppis_evb.setup.toml"]
design = "designs/puppis_evb.json"

[files]
synth = "build/synth/puppis_evb/puppis_evb.v"
def = "build/puppis_evb/final.def"
gds = "build/puppis_evb/final.gds"

[decks]
extra_rules = true

[[macro]]
name = "evb_beam"
lef = "build/evb_beam/views/evb_beam.lef"
gds = "build/evb_beam/final.gds"
lib = { slow = "build/evb_beam/views/evb_beam_slow.lib", typical = "build/evb_beam/views/evb_beam_typ.lib", fast = "build/evb_beam/views/evb_beam_fast.lib" }
report = "build/signoff/evb_beam/report.json"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset is ignored"
