include = ["signoff/efov.limits.toml", "signoff/efov_power.toml", "signoff/efov_common.toml", "signoff/efov_metal_design.toml"]

# The same design as signoff/efov_metal.toml with the deck's extra rules kept. Run
# its drc check alone, once on each release layout, with an output folder of its own:
#   signoff run signoff/efov_metal_extra.toml --only drc --out build/signoff/efov_metal_extra
