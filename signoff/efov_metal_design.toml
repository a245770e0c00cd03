# The metal revision: files, kit and vars, shared by signoff/efov_metal.toml and its
# density and extra-rule variants.
design = "$design"

# The copy's design.json names the patched RTL, bench, cases, model and
# specification under build/metal/src, so the bench, coverage and mutants run on
# the change. make metal-source writes it.
[vars]
design = "build/metal/src/design.json"
run = "main"
eco = "build/flow/$run/eco"
metal = "build/flow/$run/metal"
kit_update = "build/kit_update"

# Equivalence proves the metal netlist against the synthesis of the patched RTL.
[files]
synth = "$metal/1_synth.v"
def = "$metal/8_metal.def"
gds = "$metal/8_metal.gds"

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

# ECO DATABASE
# The change is made in metal only, on the kit-update ECO's final layout. Every
# cell, fill cells included, keeps its master and place, so placement and the
# base layers are kept with the ports, pins and outline. Logic, netlist and wires
# are not kept: the change maps new logic onto spare cells and rewires them, and
# the router also moves untouched nets beside the new wires.
[frozen]
start = "$eco/7_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "a metal-only change on the kit-update ECO's layout: no cell may be added, removed, resized or moved, and the layers below Metal1 are compared with the ECO's filled GDS by the project's own check"

# METAL REVISION TARGETS
[[goal]]
figure = "metal_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
