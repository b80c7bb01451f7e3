include = ["signoff/puppis_evb.limits.toml", "signoff/puppis_evb.setup.toml"]

[decks]
extra_rules = false
