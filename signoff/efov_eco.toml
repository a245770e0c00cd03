include = ["signoff/efov.limits.toml", "signoff/efov_power.toml", "signoff/efov_common.toml"]
design = "$design"

[vars]
design = "design.json"
run = "main"
frozen = "build/flow/$run"
eco = "build/flow/$run/eco"
kit_update = "build/kit_update"

# The ECO patches buffers only, so its logic is still that of the frozen
# synthesized netlist, which equivalence proves the ECO netlist against.
[files]
synth = "$frozen/1_synth.v"
def = "$eco/7_eco.def"
gds = "$eco/7_eco.gds"

# KIT UPDATE
[platform]
lef = [
  "$kit_update/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]

[[corner]]
name = "slow_1p08V_125C"
rcx = "$kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
rcx = "$kit_update/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "$kit_update/IHP_rcx_patterns.rules"

# FROZEN DATABASE
# Wires are not kept. The router rewires some untouched nets next to the
# touched ones (clock leaf nets among them) while it clears its markers.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["rebuffer15052", "rebuffer17454"]
reason = "repair sized rebuffer15052 from buf_1 to buf_2 and rebuffer17454 from inv_1 to inv_2, and legalization moved each to the nearest free site beside its old place"

# ECO TARGETS
# Added, removed and resized cells, over the frozen standard cells without
# fill, decap and tap cells. The frozen count is taken back from the ECO's
# placed cells, which leave out the same classes.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 8
