include = "signoff/efov.limits.toml"
design = "$design"

[vars]
design = "design.json"
run = "main"

[files]
synth = "build/flow/$run/1_synth.v"
def = "build/flow/$run/6_final.def"
gds = "build/flow/$run/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/efov_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/efov_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the clock gates' test pins are put in after synthesis; scan_out is tied low in the RTL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"
