# The frozen design: files, kit and vars, shared by signoff/efov.toml and signoff/efov_extra.toml.
design = "$design"

[vars]
design = "design.json"
run = "main"

[files]
synth = "build/flow/$run/1_synth.v"
def = "build/flow/$run/6_final.def"
gds = "build/flow/$run/6_final.gds"

# The layout is made with the kit's own technology and cell LEFs, whose top via
# rules (viaTop1Array, viaTop2Array) the flow's copy of the platform names otherwise.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
]
