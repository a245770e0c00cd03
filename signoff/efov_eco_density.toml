include = ["signoff/efov.limits.toml", "signoff/efov_power.toml", "signoff/efov_common.toml", "signoff/efov_eco_design.toml"]

# The same design as signoff/efov_eco.toml with the kit's density rules, which
# run on the filled ECO layout. Run its drc check alone, outside a release, with
# an output folder of its own:
#   signoff run signoff/efov_eco_density.toml --only drc --out build/signoff/efov_eco_density
# The extra rules run through signoff/efov_eco_extra.toml, so they are left out here.
[decks]
density = true
extra_rules = false
