include = ["signoff/efov.limits.toml", "signoff/efov_power.toml", "signoff/efov_common.toml", "signoff/efov_metal_design.toml"]

# The same design as signoff/efov_metal.toml with the kit's density rules, which
# run on the metal layout with its new metal fill. Run its drc check alone, with an
# output folder of its own:
#   signoff run signoff/efov_metal_density.toml --only drc --out build/signoff/efov_metal_density
[decks]
density = true
extra_rules = false
