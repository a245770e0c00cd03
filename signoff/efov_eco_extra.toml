include = ["signoff/efov.limits.toml", "signoff/efov_power.toml", "signoff/efov_common.toml", "signoff/efov_eco_design.toml"]

# The same design as signoff/efov_eco.toml with the deck's extra rules kept (the
# command's default outside a release). Run its drc check alone, once on each
# release layout, with an output folder of its own:
#   signoff run signoff/efov_eco_extra.toml --only drc --out build/signoff/efov_eco_extra
