include = ["signoff/puppis_evb.limits.toml", "signoff/puppis_evb.setup.toml"]
design = "designs/puppis_evb.json"

[decks]
extra_rules = true
