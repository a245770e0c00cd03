include = ["signoff/efov.limits.toml", "signoff/efov_power.toml", "signoff/efov_common.toml", "signoff/efov_eco_design.toml"]

# DECKS
# Above 10,000 cells a release runs the main deck alone, and the extra rules take
# over an hour here, so routine runs skip them as well. They run through
# signoff/efov_eco_extra.toml, which is this configuration without this section, with its own
# output folder and outside a release.
[decks]
extra_rules = false
