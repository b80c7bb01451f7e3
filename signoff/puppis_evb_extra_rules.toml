include = ["signoff/puppis_evb.limits.toml", "signoff/puppis_evb.setup.toml"]
design = "designs/puppis_evb.json"

[decks]
extra_rules = true

[[macro]]
name = "evb_beam"
lef = "build/evb_beam/views/evb_beam.lef"
gds = "build/evb_beam/final.gds"
lib = { slow = "build/evb_beam/views/evb_beam_slow.lib", typical = "build/evb_beam/views/evb_beam_typ.lib", fast = "build/evb_beam/views/evb_beam_fast.lib" }
report = "build/signoff/evb_beam/report.json"
