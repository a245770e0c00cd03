# The ECO: files, kit and vars, shared by signoff/efov_eco.toml and signoff/efov_eco_extra.toml.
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
# Standard-cell places are not kept either: every cell that the ECO does not
# resize stays locked in place, but a cell that repair widens may have no room
# and is then legalized to the nearest free site (8 of 121 resized cells on
# layout idle1). Macros and the supply grid are held by the ECO's own check.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

# ECO TARGETS
# Added, removed and resized cells, over the frozen standard cells without
# fill, decap and tap cells. The frozen count is taken back from the ECO's
# placed cells, which leave out the same classes.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 8
