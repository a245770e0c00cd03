ECO_CHECKS := $(ECO_DIR)/checks
ECO_SPEF := $(ECO_DIR)/after_slow.spef

.PHONY: signoff-eco-ready signoff-eco eco-checks eco-check-banned eco-check-banned-bad \
  eco-check-fixed eco-check-fixed-bad eco-check-idle-power eco-check-idle-power-bad \
  eco-check-scan eco-check-scan-bad eco-check-noise eco-check-noise-bad eco-check-ties eco-check-ties-bad

# SIGN-OFF OF THE ECO
# The ECO's own configuration, on the kit update's views, with its own folder.
signoff-eco-ready: $(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.gds $(KIT_UPDATE)/check.rpt

signoff-eco: signoff-eco-ready
	signoff run signoff/efov_eco.toml -D run=$(RUN) -D frozen=$(ECO_INPUT) -D eco=$(ECO_DIR) \
	  -D kit_update=$(KIT_UPDATE) --out build/signoff/efov_eco

# OWN CHECKS
# Every check runs, and a miss in any of them fails the whole.
eco-checks:
	status=0; \
	for check in eco-check-banned eco-check-fixed eco-check-scan eco-check-idle-power eco-check-noise eco-check-ties fill-timing-eco density-windows-eco; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# BANNED INSTANCES
eco-check-banned: $(ECO_DIR)/7_eco.def $(UPDATED_BANNED) eco/layout_check.tcl
	@mkdir -p $(ECO_CHECKS)
	tclsh eco/layout_check.tcl banned $(UPDATED_BANNED) $< > $(ECO_CHECKS)/banned.rpt \
	  || { cat $(ECO_CHECKS)/banned.rpt; exit 1; }
	cat $(ECO_CHECKS)/banned.rpt

# The frozen layout still holds its delay cells. This must fail.
eco-check-banned-bad: $(ECO_INPUT)/6_final.def $(UPDATED_BANNED) eco/layout_check.tcl
	@mkdir -p $(ECO_CHECKS)/banned_bad
	tclsh eco/layout_check.tcl banned $(UPDATED_BANNED) $< > $(ECO_CHECKS)/banned_bad/report.txt \
	  || { tail -3 $(ECO_CHECKS)/banned_bad/report.txt; exit 1; }

# MACROS, PINS AND SUPPLY GRID
eco-check-fixed: $(ECO_INPUT)/6_final.def $(ECO_DIR)/7_eco.def eco/layout_check.tcl
	@mkdir -p $(ECO_CHECKS)
	tclsh eco/layout_check.tcl fixed $(ECO_INPUT)/6_final.def $(ECO_DIR)/7_eco.def $(SRAM_MASTERS) \
	  > $(ECO_CHECKS)/fixed.rpt || { cat $(ECO_CHECKS)/fixed.rpt; exit 1; }
	cat $(ECO_CHECKS)/fixed.rpt

# The first SRAM of the ECO layout is moved one site to the east. This must fail.
eco-check-fixed-bad: $(ECO_INPUT)/6_final.def $(ECO_DIR)/7_eco.def eco/layout_check.tcl
	@mkdir -p $(ECO_CHECKS)/fixed_bad
	awk '!moved && $$3 ~ /^RM_IHPSG13_/ && $$5 == "FIXED" { $$7 += 480; moved = 1 } { print }' \
	  $(ECO_DIR)/7_eco.def > $(ECO_CHECKS)/fixed_bad/moved_macro.def
	tclsh eco/layout_check.tcl fixed $(ECO_INPUT)/6_final.def $(ECO_CHECKS)/fixed_bad/moved_macro.def $(SRAM_MASTERS) \
	  > $(ECO_CHECKS)/fixed_bad/report.txt || { grep -E "only|FAIL" $(ECO_CHECKS)/fixed_bad/report.txt; exit 1; }

# SCAN SHIFT
eco-check-scan: $(CHECKS)/cells.v $(ECO_DIR)/7_eco.v
	$(call scan_shift,$(ECO_DIR)/7_eco.v,$(ECO_CHECKS)/scan)
	awk -f scripts/scan_report.awk $(ECO_CHECKS)/scan/chains.txt $(ECO_CHECKS)/scan/sim.log > $(ECO_CHECKS)/scan.rpt \
	  || { cat $(ECO_CHECKS)/scan.rpt; exit 1; }
	cat $(ECO_CHECKS)/scan.rpt

# One flop of the ECO netlist loses its scan enable. This must fail.
eco-check-scan-bad: $(CHECKS)/cells.v $(ECO_DIR)/7_eco.v
	@mkdir -p $(ECO_CHECKS)/scan_bad
	sed '0,/\.SCE([^)]*)/s//.SCE(1'"'"'b0)/' $(ECO_DIR)/7_eco.v > $(ECO_CHECKS)/scan_bad/broken.v
	$(call scan_shift,$(ECO_CHECKS)/scan_bad/broken.v,$(ECO_CHECKS)/scan_bad/run)

# IDLE POWER
# The slow corner's parasitics of the ECO stage, which come from the updated
# extraction rules, as the frozen layout's check reads its own slow ones.
eco-check-idle-power eco-check-idle-power-bad: CHECK_SPEF = $(ECO_SPEF)

eco-check-idle-power: $(CHECKS)/cells.v $(ECO_DIR)/7_eco.def $(ECO_DIR)/timing_after.rpt
	$(call idle_power,$(ECO_DIR)/7_eco.def,$(ECO_CHECKS)/power,idle_start_ns idle_end_ns,$(ECO_CHECKS)/idle_power.rpt)

# The idle window is taken over the whole workload. This must fail.
eco-check-idle-power-bad: $(CHECKS)/cells.v $(ECO_DIR)/7_eco.def $(ECO_DIR)/timing_after.rpt
	$(call idle_power,$(ECO_DIR)/7_eco.def,$(ECO_CHECKS)/power_bad,workload_start_ns workload_end_ns,$(ECO_CHECKS)/power_bad/report.txt)

# NOISE ON PROTECTED NETS
# The ECO's final stage runs the same noise analysis on its own routes and
# updated extraction rules.
eco-check-noise: $(ECO_DIR)/7_eco.def scripts/noise_report.awk
	@mkdir -p $(ECO_CHECKS)
	awk -f scripts/noise_report.awk $(ECO_DIR)/noise.rpt > $(ECO_CHECKS)/noise.rpt || { cat $(ECO_CHECKS)/noise.rpt; exit 1; }
	cat $(ECO_CHECKS)/noise.rpt

# The report loses its summary line. This must fail.
eco-check-noise-bad: $(ECO_DIR)/7_eco.def scripts/noise_report.awk
	@mkdir -p $(ECO_CHECKS)/noise_bad
	grep -v "^protected_flagged" $(ECO_DIR)/noise.rpt > $(ECO_CHECKS)/noise_bad/noise.rpt
	awk -f scripts/noise_report.awk $(ECO_CHECKS)/noise_bad/noise.rpt

# TIE NET LENGTH
eco-check-ties: $(ECO_DIR)/7_eco.def scripts/tie_nets.py
	@mkdir -p $(ECO_CHECKS)
	$(call tie_nets,$<) > $(ECO_CHECKS)/ties.rpt || { cat $(ECO_CHECKS)/ties.rpt; exit 1; }
	cat $(ECO_CHECKS)/ties.rpt

# One standard-cell tie cell of the ECO layout is moved 300 um from its load. This must fail.
eco-check-ties-bad: $(ECO_DIR)/7_eco.def scripts/tie_nets.py
	@mkdir -p $(ECO_CHECKS)/ties_bad
	$(call tie_moved,$<,$(ECO_CHECKS)/ties_bad/layout.def)
	$(call tie_nets,$(ECO_CHECKS)/ties_bad/layout.def) > $(ECO_CHECKS)/ties_bad/report.txt \
	  || { grep "^FAIL" $(ECO_CHECKS)/ties_bad/report.txt; grep -F -- "$$(cat $(ECO_CHECKS)/ties_bad/layout.def.moved)" \
	  $(ECO_CHECKS)/ties_bad/report.txt; exit 1; }

# HAND-OFF VIEWS
# The ECO's views come from its database, which holds the updated technology
# LEF, and from the updated extraction rules. It keeps every pin, so both pin
# orders must be the same file.
$(eval $(call handoff_views,eco,$(ECO_DIR)/7_eco.odb,$(ECO_DIR)/7_eco.gds,$(UPDATED_TECH_LEF),$(UPDATED_RULES)))

handoff: $(HANDOFF_DIR)/eco/check.log $(HANDOFF_DIR)/pins.cmp

$(HANDOFF_DIR)/pins.cmp: $(HANDOFF_DIR)/frozen/efov.pins $(HANDOFF_DIR)/eco/efov.pins
	cmp $^ > $@ || { echo "handoff: the ECO's pin order differs from the frozen design's"; diff $^ | head; exit 1; }
