METAL_LAYOUT ?= $(BUILD)/metal
METAL_CHECKS := $(METAL_LAYOUT)/checks
METAL_SPEF := $(METAL_LAYOUT)/after_slow.spef
METAL_THREADS ?= 4
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
KIT_LAYER_PROPERTIES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: signoff-metal-ready signoff-metal metal-checks metal-check-base metal-check-base-bad \
  metal-check-scan metal-check-scan-bad metal-check-xprop metal-check-xprop-bad \
  metal-check-idle-power metal-check-idle-power-bad metal-check-noise metal-check-noise-bad \
  fill-timing-metal fill-timing-metal-bad metal-check-banned metal-check-banned-bad \
  metal-check-fixed metal-check-fixed-bad metal-check-ties metal-check-ties-bad density-windows-metal

# SIGN-OFF OF THE METAL REVISION
# Its configuration reads the patched copy's design.json, the synthesis of the
# patched RTL, the metal layout and, as its frozen start, the ECO's final DEF.
signoff-metal-ready: $(METAL_DIR)/source.pass $(METAL_LAYOUT)/1_synth.v $(METAL_LAYOUT)/8_metal.def \
  $(METAL_LAYOUT)/8_metal.gds $(ECO_DIR)/7_eco.def $(KIT_UPDATE)/check.rpt

signoff-metal: signoff-metal-ready
	signoff run signoff/efov_metal.toml -D run=$(RUN) -D eco=$(ECO_DIR) -D metal=$(METAL_LAYOUT) \
	  -D kit_update=$(KIT_UPDATE) --out $(SIGNOFF_LOGS)/efov_metal

# OWN CHECKS
# Every check runs, and a miss in any of them fails the whole.
metal-checks:
	status=0; \
	for check in metal-check-base metal-check-banned metal-check-fixed metal-check-scan metal-check-xprop \
	    metal-check-idle-power metal-check-noise metal-check-ties fill-timing-metal density-windows-metal; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# BASE LAYERS
# Every layer below Metal1 of the filled metal GDS against the ECO's filled GDS,
# flattened, and any other layer outside the metal stack with them.
base_layers = $(PYTHON_EXE) scripts/base_layers.py $(ECO_DIR)/7_eco.gds $(1) --map $(KIT_LAYER_MAP) \
  --layers $(KIT_LAYER_PROPERTIES) --threads $(METAL_THREADS)

metal-check-base: $(METAL_LAYOUT)/8_metal.gds $(ECO_DIR)/7_eco.gds scripts/base_layers.py
	@mkdir -p $(METAL_CHECKS)
	$(call base_layers,$<) > $(METAL_CHECKS)/base_layers.rpt 2>&1 || { cat $(METAL_CHECKS)/base_layers.rpt; exit 1; }
	cat $(METAL_CHECKS)/base_layers.rpt

# One Activ fill shape of the top cell is moved half a micron east. This must fail.
metal-check-base-bad: $(METAL_LAYOUT)/8_metal.gds $(ECO_DIR)/7_eco.gds scripts/base_layers.py
	@mkdir -p $(METAL_CHECKS)/base_bad
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  shapes = layout.top_cell().shapes(layout.layer(1, 22)); shape = next(iter(shapes.each())); \
	  shapes.transform(shape, db.Trans(db.Vector(500, 0))); layout.write(sys.argv[2])" \
	  $< $(METAL_CHECKS)/base_bad/moved_activ.gds
	$(call base_layers,$(METAL_CHECKS)/base_bad/moved_activ.gds) > $(METAL_CHECKS)/base_bad/report.txt 2>&1 \
	  || { grep -E "DIFFERS|MISSING|at \(|FAIL" $(METAL_CHECKS)/base_bad/report.txt; exit 1; }

# BANNED INSTANCES
metal-check-banned: $(METAL_LAYOUT)/8_metal.def $(UPDATED_BANNED) eco/layout_check.tcl
	@mkdir -p $(METAL_CHECKS)
	tclsh eco/layout_check.tcl banned $(UPDATED_BANNED) $< > $(METAL_CHECKS)/banned.rpt \
	  || { cat $(METAL_CHECKS)/banned.rpt; exit 1; }
	cat $(METAL_CHECKS)/banned.rpt

# The first buffer of the metal layout becomes a delay cell. This must fail.
metal-check-banned-bad: $(METAL_LAYOUT)/8_metal.def $(UPDATED_BANNED) eco/layout_check.tcl
	@mkdir -p $(METAL_CHECKS)/banned_bad
	awk '!swapped && $$1 == "-" && $$3 ~ /^sg13g2_buf_/ { $$3 = "sg13g2_dlygate4sd3_1"; swapped = 1 } { print }' \
	  $< > $(METAL_CHECKS)/banned_bad/delay_cell.def
	tclsh eco/layout_check.tcl banned $(UPDATED_BANNED) $(METAL_CHECKS)/banned_bad/delay_cell.def \
	  > $(METAL_CHECKS)/banned_bad/report.txt || { tail -3 $(METAL_CHECKS)/banned_bad/report.txt; exit 1; }

# MACROS, PINS AND SUPPLY GRID
metal-check-fixed: $(ECO_DIR)/7_eco.def $(METAL_LAYOUT)/8_metal.def eco/layout_check.tcl
	@mkdir -p $(METAL_CHECKS)
	tclsh eco/layout_check.tcl fixed $(ECO_DIR)/7_eco.def $(METAL_LAYOUT)/8_metal.def $(SRAM_MASTERS) \
	  > $(METAL_CHECKS)/fixed.rpt || { cat $(METAL_CHECKS)/fixed.rpt; exit 1; }
	cat $(METAL_CHECKS)/fixed.rpt

# The first SRAM of the metal layout is moved one site to the east. This must fail.
metal-check-fixed-bad: $(ECO_DIR)/7_eco.def $(METAL_LAYOUT)/8_metal.def eco/layout_check.tcl
	@mkdir -p $(METAL_CHECKS)/fixed_bad
	awk '!moved && $$3 ~ /^RM_IHPSG13_/ && $$5 == "FIXED" { $$7 += 480; moved = 1 } { print }' \
	  $(METAL_LAYOUT)/8_metal.def > $(METAL_CHECKS)/fixed_bad/moved_macro.def
	tclsh eco/layout_check.tcl fixed $(ECO_DIR)/7_eco.def $(METAL_CHECKS)/fixed_bad/moved_macro.def $(SRAM_MASTERS) \
	  > $(METAL_CHECKS)/fixed_bad/report.txt || { grep -E "only|FAIL" $(METAL_CHECKS)/fixed_bad/report.txt; exit 1; }

# SCAN SHIFT
# The flops of the change are spares stitched into a chain of their domain, so
# every chain of the metal netlist must shift.
metal-check-scan: $(CHECKS)/cells.v $(METAL_LAYOUT)/8_metal.v
	$(call scan_shift,$(METAL_LAYOUT)/8_metal.v,$(METAL_CHECKS)/scan)
	awk -f scripts/scan_report.awk $(METAL_CHECKS)/scan/chains.txt $(METAL_CHECKS)/scan/sim.log > $(METAL_CHECKS)/scan.rpt \
	  || { cat $(METAL_CHECKS)/scan.rpt; exit 1; }
	cat $(METAL_CHECKS)/scan.rpt

# One flop of the metal netlist loses its scan enable. This must fail.
metal-check-scan-bad: $(CHECKS)/cells.v $(METAL_LAYOUT)/8_metal.v
	@mkdir -p $(METAL_CHECKS)/scan_bad
	sed '0,/\.SCE([^)]*)/s//.SCE(1'"'"'b0)/' $(METAL_LAYOUT)/8_metal.v > $(METAL_CHECKS)/scan_bad/broken.v
	$(call scan_shift,$(METAL_CHECKS)/scan_bad/broken.v,$(METAL_CHECKS)/scan_bad/run)

# FOUR-STATE RESET CHECK
# The four-state bench on the patched RTL of the copy, whose sequencer holds the
# new flags. The bench's own list names the base RTL, so the copy's list takes
# its place.
$(METAL_DIR)/xprop_tb.f: $(METAL_DIR)/source.pass tests/xprop/xprop_tb.f
	{ grep -v '^-f rtl/efov.f$$' tests/xprop/xprop_tb.f | grep -v 'tests/xprop/xprop_tb.sv'; \
	  sed 's|^rtl/|$(METAL_SRC)/rtl/|' $(METAL_SRC)/rtl/efov.f; echo tests/xprop/xprop_tb.sv; } > $@
	grep -q '^-f rtl/' $@ && { echo "$@ still names the base RTL"; exit 1; } || true

# $(call metal_xprop,WORK,PLUSARGS)
define metal_xprop
rm -rf $(1)
mkdir -p $(1)
{ echo "-f $(METAL_DIR)/xprop_tb.f"; for word in $(2); do echo "$$word"; done; } > $(1)/sim.f
timeout $(CHECK_TIMEOUT) $(call simulate,$(1)/sim.f,xprop_tb,$(CHECK_SEED)) > $(1)/sim.log 2>&1 \
  || { grep -E "ERROR|rror" $(1)/sim.log | head -20; echo "four-state run failed, see $(1)/sim.log"; exit 1; }
grep -q "^XPROP PASS" $(1)/sim.log || { echo "four-state run gave no verdict"; exit 1; }
endef

metal-check-xprop: $(METAL_DIR)/xprop_tb.f
	$(call metal_xprop,$(METAL_CHECKS)/xprop,)
	grep "^FIGURE" $(METAL_CHECKS)/xprop/sim.log > $(METAL_CHECKS)/xprop.rpt
	echo "xprop check: pass" >> $(METAL_CHECKS)/xprop.rpt
	cat $(METAL_CHECKS)/xprop.rpt

# The fabric reset is left out of the first reset. This must fail.
metal-check-xprop-bad: $(METAL_DIR)/xprop_tb.f
	$(call metal_xprop,$(METAL_CHECKS)/xprop_bad,+omit_reset=fab)

# IDLE POWER
# The slow corner's parasitics of the metal stage, on the updated extraction
# rules, which make metal-after writes beside its timing report: the checks
# depend on that report, as the ECO's do on its own. The workload's expected
# packets are the same in the copy as in the locked cases, so the locked bench
# runs the metal netlist.
metal-check-idle-power metal-check-idle-power-bad: CHECK_SPEF = $(METAL_SPEF)

metal-check-idle-power: $(CHECKS)/cells.v $(METAL_LAYOUT)/8_metal.def $(METAL_LAYOUT)/timing_after.rpt
	$(call idle_power,$(METAL_LAYOUT)/8_metal.def,$(METAL_CHECKS)/power,idle_start_ns idle_end_ns,$(METAL_CHECKS)/idle_power.rpt)

# The idle window is taken over the whole workload. This must fail.
metal-check-idle-power-bad: $(CHECKS)/cells.v $(METAL_LAYOUT)/8_metal.def $(METAL_LAYOUT)/timing_after.rpt
	$(call idle_power,$(METAL_LAYOUT)/8_metal.def,$(METAL_CHECKS)/power_bad,workload_start_ns workload_end_ns,$(METAL_CHECKS)/power_bad/report.txt)

# NOISE ON PROTECTED NETS
metal-check-noise: $(METAL_LAYOUT)/8_metal.def scripts/noise_report.awk
	@mkdir -p $(METAL_CHECKS)
	awk -f scripts/noise_report.awk $(METAL_LAYOUT)/noise.rpt > $(METAL_CHECKS)/noise.rpt || { cat $(METAL_CHECKS)/noise.rpt; exit 1; }
	cat $(METAL_CHECKS)/noise.rpt

# The report loses its summary line. This must fail.
metal-check-noise-bad: $(METAL_LAYOUT)/8_metal.def scripts/noise_report.awk
	@mkdir -p $(METAL_CHECKS)/noise_bad
	grep -v "^protected_flagged" $(METAL_LAYOUT)/noise.rpt > $(METAL_CHECKS)/noise_bad/noise.rpt
	awk -f scripts/noise_report.awk $(METAL_CHECKS)/noise_bad/noise.rpt

# TIE NET LENGTH
metal-check-ties: $(METAL_LAYOUT)/8_metal.def scripts/tie_nets.py
	@mkdir -p $(METAL_CHECKS)
	$(call tie_nets,$<) > $(METAL_CHECKS)/ties.rpt || { cat $(METAL_CHECKS)/ties.rpt; exit 1; }
	cat $(METAL_CHECKS)/ties.rpt

# One standard-cell tie cell of the metal layout is moved 300 um from its load. This must fail.
metal-check-ties-bad: $(METAL_LAYOUT)/8_metal.def scripts/tie_nets.py
	@mkdir -p $(METAL_CHECKS)/ties_bad
	$(call tie_moved,$<,$(METAL_CHECKS)/ties_bad/layout.def)
	$(call tie_nets,$(METAL_CHECKS)/ties_bad/layout.def) > $(METAL_CHECKS)/ties_bad/report.txt \
	  || { grep "^FAIL" $(METAL_CHECKS)/ties_bad/report.txt; grep -F -- "$$(cat $(METAL_CHECKS)/ties_bad/layout.def.moved)" \
	  $(METAL_CHECKS)/ties_bad/report.txt; exit 1; }

# DENSITY WINDOWS
# The metal layers are filled again, so the windows are measured on the metal
# layout's own fill.
density-windows-metal: $(METAL_LAYOUT)/8_metal.gds
	@mkdir -p $(METAL_CHECKS)
	$(call density_windows,$<) > $(METAL_CHECKS)/density_windows.rpt || { cat $(METAL_CHECKS)/density_windows.rpt; exit 1; }
	cat $(METAL_CHECKS)/density_windows.rpt

# TIMING WITH FILL
# The metal fill is new, so the metal layout is timed with it on the kit
# update's technology and rules, as the ECO is.
fill-timing-metal: $(METAL_LAYOUT)/8_metal.def $(METAL_LAYOUT)/8_metal.gds
	FILL_JOBS=$(FILL_JOBS) scripts/fill_timing.sh $^ $(UPDATED_RULES) $(UPDATED_TECH_LEF) $(METAL_CHECKS)/fill_timing

# The metal GDS with its fill layers cleared. This must fail.
fill-timing-metal-bad: $(METAL_LAYOUT)/8_metal.def $(METAL_LAYOUT)/8_metal.gds
	@mkdir -p $(METAL_CHECKS)/fill_timing_bad
	python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  [layout.clear_layer(index) for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]; \
	  layout.write(sys.argv[2])" $(METAL_LAYOUT)/8_metal.gds $(METAL_CHECKS)/fill_timing_bad/unfilled.gds
	FILL_JOBS=$(FILL_JOBS) scripts/fill_timing.sh $< $(METAL_CHECKS)/fill_timing_bad/unfilled.gds $(UPDATED_RULES) \
	  $(UPDATED_TECH_LEF) $(METAL_CHECKS)/fill_timing_bad/work

# EXTRA CHECKS OF THE METAL REVISION
# The metal variants of make antenna-strict, idle-power-fill and noise-bound
# (scripts/checks.mk), on the metal layout. Not part of make metal-checks, for
# their run time.
.PHONY: antenna-strict-metal idle-power-fill-metal idle-power-nofill-metal noise-bound-metal

antenna-strict-metal: $(METAL_LAYOUT)/8_metal.gds
	scripts/antenna_strict.sh $< efov $(METAL_CHECKS)/antenna

# On the parasitics that make fill-timing-metal extracts, without and with the
# fill as a grounded net.
idle-power-nofill-metal: CHECK_SPEF = $(METAL_CHECKS)/fill_timing/nofill.spef
idle-power-fill-metal: CHECK_SPEF = $(METAL_CHECKS)/fill_timing/fill.spef

idle-power-nofill-metal idle-power-fill-metal: $(CHECKS)/cells.v
	test -s $(CHECK_SPEF) || { echo "idle power: no $(CHECK_SPEF), run make fill-timing-metal first"; exit 1; }
	$(call idle_power,$(METAL_LAYOUT)/8_metal.def,$(METAL_CHECKS)/$@,idle_start_ns idle_end_ns,$(METAL_CHECKS)/$@.rpt)

# On the slow-corner parasitics of the metal revision's whole sign-off.
noise-bound-metal: $(METAL_LAYOUT)/8_metal.def $(SIGNOFF_LOGS)/efov_metal/parasitics/slow_1p08V_125C.spef
	$(call noise_bound,$<,$(SIGNOFF_LOGS)/efov_metal/parasitics/slow_1p08V_125C.spef,$(METAL_CHECKS)/noise_bound)
