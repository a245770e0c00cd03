include = ["signoff/efov.limits.toml", "signoff/efov_power.toml", "signoff/efov_common.toml", "signoff/efov_metal_design.toml"]

# DECKS
# The extra rules run through signoff/efov_metal_extra.toml, outside a release and
# with their own output folder, as for the other two designs.
[decks]
extra_rules = false
