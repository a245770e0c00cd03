include = ["signoff/efov.limits.toml", "signoff/efov_power.toml", "signoff/efov_common.toml", "signoff/efov_design.toml"]

# The same design as signoff/efov.toml with the kit's density rules, which run
# on the filled layout. Run its drc check alone, outside a release, with an
# output folder of its own:
#   signoff run signoff/efov_density.toml --only drc --out build/signoff/efov_density
# The extra rules run through signoff/efov_extra.toml, so they are left out here.
[decks]
density = true
extra_rules = false
