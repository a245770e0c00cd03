CHECKS := build/checks
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 3600
OPENROAD_BATCH := openroad -threads 2 -exit -no_init -no_splash

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-idle-power \
  check-idle-power-bad check-clocks check-clocks-bad check-noise check-noise-bad check-bypass \
  check-bypass-bad check-spares check-spares-bad check-ties check-ties-bad checks power-groups

# Every check runs, and a miss in any of them fails the whole.
checks:
	status=0; \
	for check in check-scan check-xprop check-idle-power check-clocks check-noise check-bypass check-spares check-ties fill-timing density-windows; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# LAYOUT UNDER CHECK
# The routed layout of the run once it exists, else the placed one. Power and
# clocks then read the slow corner's extracted parasitics.
CHECK_DIR ?= $(BUILD)
CHECK_FINAL := $(wildcard $(CHECK_DIR)/6_final.def)
CHECK_STAGE := $(if $(CHECK_FINAL),routed,placed)
CHECK_NETLIST ?= $(CHECK_DIR)/$(if $(CHECK_FINAL),6_final.v,3_place.v)
CHECK_DEF ?= $(CHECK_DIR)/$(if $(CHECK_FINAL),6_final.def,3_place.def)
CHECK_SPEF ?= $(if $(CHECK_FINAL),$(CHECK_DIR)/post_route_slow.spef)

# CELL MODELS
# Netlists are simulated with cells built from the Liberty functions, as the
# sign-off's netlist runs are, so every flop takes nonblocking updates however
# deep its clock gating. The clock gate has no function there and is modelled
# by hand.
$(CHECKS)/cells.v: $(STD_LIB)
	@mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -l $(CHECKS)/cells.log -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new"
	mv $@.new $@

# SCAN SHIFT
# $(call scan_shift,NETLIST,WORK): traces the chains, then shifts a pattern through them
define scan_shift
rm -rf $(2)
mkdir -p $(2)
cp $(1) $(2)/netlist.v
CHECK_NETLIST=$(2)/netlist.v CHECK_CHAINS=$(2)/chains.txt \
  $(OPENROAD_BATCH) scripts/scan_chains.tcl > $(2)/chains.log 2>&1 \
  || { grep -E "^FAIL|Error" $(2)/chains.log; exit 1; }
{ echo "-f tests/scan/scan_tb.f"; echo "$(2)/netlist.v"; \
  awk '{ printf "+length%d=%d\n+inverted%d=%d\n", $$2, $$4, $$2, $$6 }' $(2)/chains.txt; } > $(2)/sim.f
timeout $(CHECK_TIMEOUT) $(call simulate,$(2)/sim.f,scan_tb,$(CHECK_SEED)) > $(2)/sim.log 2>&1 \
  || { grep -E "^chain|ERROR|rror" $(2)/sim.log | head -20; echo "scan shift failed, see $(2)/sim.log"; exit 1; }
grep -q "^SCAN PASS" $(2)/sim.log || { echo "scan shift gave no verdict"; exit 1; }
endef

check-scan: $(CHECKS)/cells.v
	$(call scan_shift,$(CHECK_NETLIST),$(CHECKS)/scan)
	awk -f scripts/scan_report.awk $(CHECKS)/scan/chains.txt $(CHECKS)/scan/sim.log > $(CHECKS)/scan.rpt \
	  || { cat $(CHECKS)/scan.rpt; exit 1; }
	cat $(CHECKS)/scan.rpt

# One flop of the netlist loses its scan enable, so shift mode loads its
# functional input and the chain through it breaks. This must fail.
check-scan-bad: $(CHECKS)/cells.v
	@mkdir -p $(CHECKS)/scan_bad
	sed '0,/\.SCE([^)]*)/s//.SCE(1'"'"'b0)/' $(CHECK_NETLIST) > $(CHECKS)/scan_bad/broken.v
	$(call scan_shift,$(CHECKS)/scan_bad/broken.v,$(CHECKS)/scan_bad/run)

# FOUR-STATE RESET CHECK
# $(call xprop,WORK,PLUSARGS): the RTL from unknown state through each reset
define xprop
rm -rf $(1)
mkdir -p $(1)
{ echo "-f tests/xprop/xprop_tb.f"; for word in $(2); do echo "$$word"; done; } > $(1)/sim.f
timeout $(CHECK_TIMEOUT) $(call simulate,$(1)/sim.f,xprop_tb,$(CHECK_SEED)) > $(1)/sim.log 2>&1 \
  || { grep -E "ERROR|rror" $(1)/sim.log | head -20; echo "four-state run failed, see $(1)/sim.log"; exit 1; }
grep -q "^XPROP PASS" $(1)/sim.log || { echo "four-state run gave no verdict"; exit 1; }
endef

check-xprop:
	$(call xprop,$(CHECKS)/xprop,)
	grep "^FIGURE" $(CHECKS)/xprop/sim.log > $(CHECKS)/xprop.rpt
	echo "xprop check: pass" >> $(CHECKS)/xprop.rpt
	cat $(CHECKS)/xprop.rpt

# The fabric reset is left out of the first reset, so the fabric side never
# leaves its unknown power-up state. This must fail.
check-xprop-bad:
	$(call xprop,$(CHECKS)/xprop_bad,+omit_reset=fab)

# IDLE POWER
# The netlist is written from the layout, its workload run of the testbench
# gives the windows, then one run for each window records its activity. Power
# comes from the layout with the functional constraints.
IDLE_POWER_LIMIT_PCT := 15

# $(call netlist_workload,WORK,RUN_NAME,PLUSARGS)
define netlist_workload
{ echo "-f tests/scan/cells.f"; echo "$(1)/netlist.v"; echo "tb/efov_tb.sv"; echo "scripts/power_window.sv"; \
  echo "+test=workload"; echo "+period_ns=8.695"; for word in $(3); do echo "$$word"; done; } > $(1)/$(2).f
timeout $(CHECK_TIMEOUT) $(call simulate,$(1)/$(2).f,$(if $(3),power_window,efov_tb),$(CHECK_SEED)) > $(1)/$(2).log 2>&1 \
  || { grep -E "BENCH FAIL|ERROR" $(1)/$(2).log | head -10; echo "netlist run $(2) failed, see $(1)/$(2).log"; exit 1; }
endef

figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" { print $$3 }' $(1))

# $(call idle_power,DEF,WORK,IDLE_FROM IDLE_TO,REPORT[,GROUPS]): the figures that bound the
# idle window, and with GROUPS the power of each clock, gate and register group too
define idle_power
rm -rf $(2)
mkdir -p $(2)
cp $(1) $(2)/layout.def
$(if $(CHECK_SPEF),cp $(CHECK_SPEF) $(2)/layout.spef)
CHECK_DEF=$(2)/layout.def CHECK_NETLIST=$(2)/netlist.v \
  $(OPENROAD_BATCH) scripts/def_netlist.tcl > $(2)/netlist.log 2>&1 \
  || { grep -E "Error|ERROR" $(2)/netlist.log | head -10; exit 1; }
$(call netlist_workload,$(2),workload,)
grep -q "^BENCH PASS" $(2)/workload.log || { echo "the workload run did not pass on the netlist"; exit 1; }
for name in workload_start_ns workload_end_ns idle_start_ns idle_end_ns; do \
  grep -q "^FIGURE $$name " $(2)/workload.log || { echo "the workload run printed no $$name"; exit 1; }; \
done
$(call netlist_workload,$(2),busy,+window_from_ns=$(call figure,$(2)/workload.log,workload_start_ns) \
  +window_to_ns=$(call figure,$(2)/workload.log,workload_end_ns) +window_vcd=$(2)/busy.vcd)
$(call netlist_workload,$(2),idle,+window_from_ns=$(call figure,$(2)/workload.log,$(word 1,$(3))) \
  +window_to_ns=$(call figure,$(2)/workload.log,$(word 2,$(3))) +window_vcd=$(2)/idle.vcd)
grep -q "^WINDOW DONE" $(2)/busy.log && grep -q "^WINDOW DONE" $(2)/idle.log \
  || { echo "an activity window was not recorded to its end"; exit 1; }
CHECK_WORK=$(2) CHECK_DEF=$(2)/layout.def CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(if $(CHECK_SPEF),$(2)/layout.spef) \
  $(OPENROAD_BATCH) scripts/idle_power.tcl > $(2)/power.log 2>&1 \
  || { grep -E "Error|ERROR" $(2)/power.log | head -10; exit 1; }
$(if $(5),CHECK_WORK=$(2) CHECK_DEF=$(2)/layout.def CHECK_SDC=$(FUNC_SDC) CHECK_SPEF=$(if $(CHECK_SPEF),$(2)/layout.spef) \
  GROUPS_WORK=$(2)/groups $(OPENROAD_BATCH) scripts/power_groups.tcl > $(2)/groups.log 2>&1 \
  || { grep -E "Error|ERROR" $(2)/groups.log | head -10; exit 1; }
python3 scripts/power_groups.py $(2)/groups > $(5))
rm -f $(2)/busy.vcd $(2)/idle.vcd
awk -v limit=$(IDLE_POWER_LIMIT_PCT) -f scripts/idle_power_report.awk $(2)/power.txt > $(4) \
  || { cat $(4); exit 1; }
cat $(4)
endef

check-idle-power: $(CHECKS)/cells.v
	$(call idle_power,$(CHECK_DEF),$(CHECKS)/power,idle_start_ns idle_end_ns,$(CHECKS)/idle_power.rpt)

# The same with power split by group, for finding where idle power goes. It is
# not part of the checks.
power-groups: $(CHECKS)/cells.v
	$(call idle_power,$(CHECK_DEF),$(CHECKS)/power_groups,idle_start_ns idle_end_ns,$(CHECKS)/power_groups/idle_power.rpt,$(CHECKS)/power_groups.rpt)
	cat $(CHECKS)/power_groups.rpt

# The idle window is taken over the whole workload, so idle draws as much as
# full load. This must fail.
check-idle-power-bad: $(CHECKS)/cells.v
	$(call idle_power,$(CHECK_DEF),$(CHECKS)/power_bad,workload_start_ns workload_end_ns,$(CHECKS)/power_bad/report.txt)

# CLOCKS AND BANNED CELLS
BANNED_CHANGE_LIMIT_PCT := 5
# Delay cells on SRAM input nets and scan paths in the first full pass (record R04)
HELD_DELAY_CELL_LIMIT := 35

# $(call clock_report,DEF,STAGE,SPEF,WORK,REPORT)
define clock_report
rm -rf $(4)
mkdir -p $(4)
CHECK_DEF=$(1) CHECK_STAGE=$(2) CHECK_SPEF=$(3) CHECK_SDC=$(FUNC_SDC) CHECK_REPORT=$(4)/figures.txt \
  $(OPENROAD_BATCH) scripts/clock_report.tcl > $(4)/clocks.log 2>&1 \
  || { grep -E "Error|ERROR" $(4)/clocks.log | head -10; exit 1; }
awk -v limit=$(BANNED_CHANGE_LIMIT_PCT) -v delay_limit=$(HELD_DELAY_CELL_LIMIT) -f scripts/clock_report.awk $(4)/figures.txt > $(5) \
  || { cat $(5); exit 1; }
cat $(5)
endef

check-clocks:
	$(call clock_report,$(CHECK_DEF),$(CHECK_STAGE),$(CHECK_SPEF),$(CHECKS)/clocks,$(CHECKS)/clocks.rpt)

# A routed layout given without its parasitics can't be timed. This must fail.
check-clocks-bad:
	$(call clock_report,$(CHECK_DEF),routed,,$(CHECKS)/clocks_bad,$(CHECKS)/clocks_bad/report.txt)

# NOISE ON PROTECTED NETS
# The final stage's noise report: no reset, test_mode, clock or synchroniser
# net may be flagged by the router's noise analysis.
check-noise: $(CHECK_DIR)/noise.rpt scripts/noise_report.awk
	@mkdir -p $(CHECKS)
	awk -f scripts/noise_report.awk $< > $(CHECKS)/noise.rpt || { cat $(CHECKS)/noise.rpt; exit 1; }
	cat $(CHECKS)/noise.rpt

# One hop net of the core reset tree is flagged as on the 1.1 layout. This must fail.
check-noise-bad: $(CHECK_DIR)/noise.rpt scripts/noise_report.awk
	@mkdir -p $(CHECKS)/noise_bad
	awk '$$1 == "protected_flagged" { print "flag reset_tree   reset        0.69 reset_tree_u_rst_core_entry_hop_0_1_net"; $$2 += 1 } { print }' \
	  $< > $(CHECKS)/noise_bad/noise.rpt
	awk -f scripts/noise_report.awk $(CHECKS)/noise_bad/noise.rpt

# SPARE REACH
# Every flop outside the pyramid channels, and every flop in them, must stand
# within 200 um of a complete spare group.
SPARE_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lef/$(master).lef)

check-spares: $(CHECK_DEF) scripts/spare_reach.py
	@mkdir -p $(CHECKS)
	python3 scripts/spare_reach.py $(CHECK_DEF) --lef $(SPARE_LEFS) > $(CHECKS)/spares.rpt || { cat $(CHECKS)/spares.rpt; exit 1; }
	cat $(CHECKS)/spares.rpt

# The groups numbered below 40 lose their names, so half the core has none. This must fail.
check-spares-bad: $(CHECK_DEF) scripts/spare_reach.py
	@mkdir -p $(CHECKS)/spares_bad
	sed -E 's/^( *- )spare_([0-3][0-9])_/\1gone_\2_/' $(CHECK_DEF) > $(CHECKS)/spares_bad/layout.def
	python3 scripts/spare_reach.py $(CHECKS)/spares_bad/layout.def --lef $(SPARE_LEFS)

# TIE NET LENGTH
# The longer of routed wire and pin-to-pin reach, against one limit for tie
# nets to standard-cell pins and another, the 40 um halo plus 30 um, for tie
# nets to SRAM pins, whose tie cells can't stand inside the halo.
TIE_CELL_LIMIT := 50
TIE_MACRO_LIMIT := 70
tie_nets = python3 scripts/tie_nets.py $(1) --lef $(SPARE_LEFS) --cell-limit $(TIE_CELL_LIMIT) --macro-limit $(TIE_MACRO_LIMIT)

# $(call tie_moved,DEF,COPY): the first tie cell not named after an SRAM moves
# 300 um along its row, and its name is written beside the copy
define tie_moved
awk '!moved && $$1 == "-" && $$3 ~ /^sg13g2_tie(hi|lo)$$/ && $$2 !~ /u_macro_[0-9]+$$/ { \
    for (field = 4; field < NF && $$field != "("; field++); \
    $$(field + 1) += $$(field + 1) > 1500000 ? -300000 : 300000; \
    print $$2 > "$(2).moved"; moved = 1 } { print }' $(1) > $(2)
test -s $(2).moved || { echo "tie nets: no tie cell to move in $(1)"; exit 1; }
endef

check-ties: $(CHECK_DEF) scripts/tie_nets.py
	@mkdir -p $(CHECKS)
	$(call tie_nets,$(CHECK_DEF)) > $(CHECKS)/ties.rpt || { cat $(CHECKS)/ties.rpt; exit 1; }
	cat $(CHECKS)/ties.rpt

# One standard-cell tie cell is moved 300 um from its load. This must fail.
check-ties-bad: $(CHECK_DEF) scripts/tie_nets.py
	@mkdir -p $(CHECKS)/ties_bad
	$(call tie_moved,$(CHECK_DEF),$(CHECKS)/ties_bad/layout.def)
	$(call tie_nets,$(CHECKS)/ties_bad/layout.def) > $(CHECKS)/ties_bad/report.txt \
	  || { grep "^FAIL" $(CHECKS)/ties_bad/report.txt; grep -F -- "$$(cat $(CHECKS)/ties_bad/layout.def.moved)" \
	  $(CHECKS)/ties_bad/report.txt; exit 1; }

# RESET BYPASS CELLS
# Each cell that bypasses a reset synchroniser in test mode has both arms high
# in functional mode, and must hold its output while its select moves.
check-bypass:
	rm -rf $(CHECKS)/bypass
	mkdir -p $(CHECKS)/bypass
	python3 scripts/bypass_cells.py $(CHECK_NETLIST) --cell-list $(CHECKS)/bypass/cells.txt > $(CHECKS)/bypass/cells.rpt \
	  || { cat $(CHECKS)/bypass/cells.rpt; exit 1; }
	grep -q " no$$" $(CHECKS)/bypass/cells.rpt && { cat $(CHECKS)/bypass/cells.rpt; echo "a bypass cell has an arm low in functional mode"; exit 1; } || true
	python3 tests/cells/bypass_glitch/glitch.py $$(cat $(CHECKS)/bypass/cells.txt) --out $(CHECKS)/bypass/spice \
	  > $(CHECKS)/bypass/glitch.rpt || { cat $(CHECKS)/bypass/glitch.rpt; exit 1; }
	cat $(CHECKS)/bypass/cells.rpt $(CHECKS)/bypass/glitch.rpt

# A mux built as two levels of NAND gates drops its output when the select
# falls. This must fail.
check-bypass-bad:
	rm -rf $(CHECKS)/bypass_bad
	python3 tests/cells/bypass_glitch/glitch.py nand_nand --out $(CHECKS)/bypass_bad

# RESET AND TEST NET TREES
# Shape, insertion delay and slack of each reset net and of scan_en and
# test_mode, one session for each mode and corner. The resets are timed in
# functional mode, the test ports in shift mode. Another layout can be given
# with RESET_DEF and its parasitics with RESET_SPEF_SLOW and RESET_SPEF_FAST.
RESET_WORK ?= $(CHECKS)/reset
RESET_DEF ?= $(CHECK_DIR)/6_final.def
RESET_SPEF_SLOW ?= $(CHECK_DIR)/post_route_slow.spef
RESET_SPEF_FAST ?= $(CHECK_DIR)/post_route_fast.spef

.PHONY: reset-report
reset-report:
	rm -rf $(RESET_WORK)
	mkdir -p $(RESET_WORK)
	status=0; jobs=; \
	for session in "func slow_1p08V_125C $(RESET_SPEF_SLOW)" "func fast_1p32V_m40C $(RESET_SPEF_FAST)" \
	    "shift slow_1p08V_125C $(RESET_SPEF_SLOW)" "shift fast_1p32V_m40C $(RESET_SPEF_FAST)"; do \
	  set -- $$session; \
	  CHECK_MODE=$$1 CHECK_CORNER=$$2 CHECK_SPEF=$$3 CHECK_DEF=$(RESET_DEF) CHECK_SDC=constraints/efov_$$1.sdc \
	    CHECK_REPORT=$(RESET_WORK)/$$1_$$2.txt $(OPENROAD_BATCH) scripts/reset_report.tcl > $(RESET_WORK)/$$1_$$2.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	[ $$status = 0 ] || { grep -h -E "Error|ERROR" $(RESET_WORK)/*.log | head -10; exit 1; }
	awk -f scripts/reset_report.awk $(RESET_WORK)/func_slow_1p08V_125C.txt $(RESET_WORK)/func_fast_1p32V_m40C.txt \
	  $(RESET_WORK)/shift_slow_1p08V_125C.txt $(RESET_WORK)/shift_fast_1p32V_m40C.txt > $(RESET_WORK)/reset.rpt \
	  || { cat $(RESET_WORK)/reset.rpt; exit 1; }
	cat $(RESET_WORK)/reset.rpt

# TIMING WITH FILL
# The extraction reads the database, which holds no fill. The metal fill of the
# filled GDS's top cell is added to a copy of the routed DEF as a grounded net,
# both are extracted with the same rules and timed in both modes at the slow and
# fast corners. The ECO is measured on the kit update's technology and rules.
# At most FILL_JOBS single-thread sessions run at once. Part of make checks and
# make eco-checks: a setup or hold slack below zero with fill fails.
FILL_JOBS ?= 4
FILL_WORK ?= $(CHECKS)/fill_timing
FILL_ECO_WORK ?= $(CHECKS)/fill_timing_eco
FILL_DEF ?= $(CHECK_DIR)/6_final.def
FILL_GDS ?= $(CHECK_DIR)/6_final.gds
FILL_ECO_DEF ?= $(CHECK_DIR)/eco/7_eco.def
FILL_ECO_GDS ?= $(CHECK_DIR)/eco/7_eco.gds
FILL_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
FILL_TECH_LEF ?= $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef

.PHONY: fill-timing fill-timing-eco fill-timing-bad

fill-timing: $(FILL_DEF) $(FILL_GDS)
	FILL_JOBS=$(FILL_JOBS) scripts/fill_timing.sh $(FILL_DEF) $(FILL_GDS) $(FILL_RULES) $(FILL_TECH_LEF) $(FILL_WORK)

fill-timing-eco: $(FILL_ECO_DEF) $(FILL_ECO_GDS)
	FILL_JOBS=$(FILL_JOBS) scripts/fill_timing.sh $(FILL_ECO_DEF) $(FILL_ECO_GDS) $(UPDATED_RULES) $(UPDATED_TECH_LEF) $(FILL_ECO_WORK)

# The filled GDS with its fill layers cleared, so no fill reaches the
# extraction. This must fail.
fill-timing-bad:
	@mkdir -p $(CHECKS)/fill_timing_bad
	python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  [layout.clear_layer(index) for index in layout.layer_indexes() if layout.get_info(index).datatype == 22]; \
	  layout.write(sys.argv[2])" $(FILL_GDS) $(CHECKS)/fill_timing_bad/unfilled.gds
	FILL_JOBS=$(FILL_JOBS) scripts/fill_timing.sh $(FILL_DEF) $(CHECKS)/fill_timing_bad/unfilled.gds $(FILL_RULES) \
	  $(FILL_TECH_LEF) $(CHECKS)/fill_timing_bad/work

# STRICT ANTENNA CHECK
# The kit's antenna deck takes any diffusion on a net as protection, also one
# that only a higher metal joins; the strict copy that scripts/antenna_strict.sh
# writes from it at run time takes only a diode. It runs on the filled GDS of
# the frozen design and of the ECO (about 40 minutes each on one thread) and
# fails on any marker. Not part of make checks, for its run time.
ANTENNA_GDS ?= $(CHECK_DIR)/6_final.gds
ANTENNA_ECO_GDS ?= $(CHECK_DIR)/eco/7_eco.gds

.PHONY: antenna-strict antenna-strict-eco antenna-strict-bad

antenna-strict: $(ANTENNA_GDS)
	scripts/antenna_strict.sh $(ANTENNA_GDS) efov $(CHECKS)/antenna

antenna-strict-eco: $(ANTENNA_ECO_GDS)
	scripts/antenna_strict.sh $(ANTENNA_ECO_GDS) efov $(CHECKS)/antenna_eco

# An inverter with a 500 um Metal2 wire on its input and no diode: the check
# must fail on it with markers, and this target fails unless it does (a check
# that fails for another reason, such as a report it could not write, does not
# count).
antenna-strict-bad:
	@mkdir -p $(CHECKS)/antenna_bad
	$(PYTHON_EXE) scripts/antenna_bad_gds.py $(CHECKS)/antenna_bad/antenna_bad.gds
	if scripts/antenna_strict.sh $(CHECKS)/antenna_bad/antenna_bad.gds antenna_bad $(CHECKS)/antenna_bad \
	    > $(CHECKS)/antenna_bad/check.log; then \
	  echo "antenna: the check passed an unprotected 500 um wire"; exit 1; fi
	cat $(CHECKS)/antenna_bad/check.log
	grep -qE "^antenna: [1-9][0-9]* markers$$" $(CHECKS)/antenna_bad/check.log \
	  || { echo "antenna: the check failed without marking the wire"; exit 1; }
	@echo "antenna: the check marked the unprotected wire"

# IDLE POWER WITH FILL
# The idle power check on the parasitics that the timing-with-fill check
# extracts (make fill-timing, make fill-timing-eco first): once without fill and
# once with the fill as a grounded net, the upper bound for floating fill. Each
# fails as the idle power check does. Not part of make checks.
.PHONY: idle-power-fill idle-power-nofill-frozen idle-power-fill-frozen idle-power-nofill-eco idle-power-fill-eco

idle-power-fill: idle-power-nofill-frozen idle-power-fill-frozen idle-power-nofill-eco idle-power-fill-eco

idle-power-nofill-frozen: CHECK_SPEF = $(FILL_WORK)/nofill.spef
idle-power-fill-frozen: CHECK_SPEF = $(FILL_WORK)/fill.spef
idle-power-nofill-eco: CHECK_SPEF = $(FILL_ECO_WORK)/nofill.spef
idle-power-fill-eco: CHECK_SPEF = $(FILL_ECO_WORK)/fill.spef

idle-power-nofill-frozen idle-power-fill-frozen: $(CHECKS)/cells.v
	test -s $(CHECK_SPEF) || { echo "idle power: no $(CHECK_SPEF), run make fill-timing first"; exit 1; }
	$(call idle_power,$(FILL_DEF),$(CHECKS)/$@,idle_start_ns idle_end_ns,$(CHECKS)/$@.rpt)

idle-power-nofill-eco idle-power-fill-eco: $(CHECKS)/cells.v
	test -s $(CHECK_SPEF) || { echo "idle power: no $(CHECK_SPEF), run make fill-timing-eco first"; exit 1; }
	$(call idle_power,$(FILL_ECO_DEF),$(CHECKS)/$@,idle_start_ns idle_end_ns,$(CHECKS)/$@.rpt)

# NOISE BOUND
# Coupling over total capacitance (wire and input pins) times the slow corner's
# supply, for every net by class, from the slow-corner parasitics of a whole
# sign-off run. It leaves out the driver, which holds the net, so it bounds the
# glitch from above. The router's noise analysis judges only nets ahead of set
# and reset pins and SRAM inputs, and prints no threshold. Half the supply is
# taken here, below the lowest figure it has flagged (0.63, record R19). Fails
# when a clock or crossing net of the protected set is over it, or an input
# can't be read. Not part of make checks.
NOISE_SUPPLY := 1.08
NOISE_THRESHOLD := 0.5
NOISE_DEF ?= $(CHECK_DIR)/6_final.def
NOISE_SPEF ?= $(SIGNOFF_LOGS)/efov/parasitics/slow_1p08V_125C.spef
NOISE_ECO_DEF ?= $(CHECK_DIR)/eco/7_eco.def
NOISE_ECO_SPEF ?= $(SIGNOFF_LOGS)/efov_eco/parasitics/slow_1p08V_125C.spef
NOISE_LIBS := $(STD_LIB) $(SRAM_LIBS)
noise_bound_script = python3 scripts/noise_bound.py $(1) $(2) --supply $(NOISE_SUPPLY) --threshold $(NOISE_THRESHOLD) \
  $(addprefix --liberty ,$(NOISE_LIBS))

.PHONY: noise-bound noise-bound-eco noise-bound-bad

# $(call noise_bound,DEF,SPEF,WORK)
define noise_bound
rm -rf $(3)
mkdir -p $(3)
CHECK_DEF=$(1) CHECK_CLASSES=$(3)/classes.txt $(LAYOUT_QUERY) scripts/net_classes.tcl > $(3)/classes.log 2>&1 \
  || { grep -E "Error|ERROR" $(3)/classes.log | head -10; exit 1; }
$(call noise_bound_script,$(2),$(3)/classes.txt) > $(3)/noise_bound.rpt || { cat $(3)/noise_bound.rpt; exit 1; }
cat $(3)/noise_bound.rpt
endef

noise-bound: $(NOISE_DEF) $(NOISE_SPEF)
	$(call noise_bound,$(NOISE_DEF),$(NOISE_SPEF),$(CHECKS)/noise_bound)

noise-bound-eco: $(NOISE_ECO_DEF) $(NOISE_ECO_SPEF)
	$(call noise_bound,$(NOISE_ECO_DEF),$(NOISE_ECO_SPEF),$(CHECKS)/noise_bound_eco)

# The sign-off's parasitics without the net of the core reset port, read with
# the classes of make noise-bound. The script must fail on the missing net, and
# this target fails unless it does.
noise-bound-bad: $(NOISE_SPEF)
	test -s $(CHECKS)/noise_bound/classes.txt || { echo "noise bound: run make noise-bound first"; exit 1; }
	@mkdir -p $(CHECKS)/noise_bound_bad
	awk '$$1 == "*D_NET" && $$2 == "*4" { skip = 1 } !skip { print } $$1 == "*END" { skip = 0 }' $(NOISE_SPEF) \
	  > $(CHECKS)/noise_bound_bad/cut.spef
	grep -q "^\*4 core_rst_n$$" $(CHECKS)/noise_bound_bad/cut.spef || { echo "noise bound: *4 is not core_rst_n here"; exit 1; }
	if $(call noise_bound_script,$(CHECKS)/noise_bound_bad/cut.spef,$(CHECKS)/noise_bound/classes.txt) \
	    > $(CHECKS)/noise_bound_bad/report.txt 2>&1; then \
	  echo "noise bound: a protected net without parasitics passed"; exit 1; fi
	cat $(CHECKS)/noise_bound_bad/report.txt
	grep -q "^FAIL protected net core_rst_n (reset_port) has no parasitics$$" $(CHECKS)/noise_bound_bad/report.txt \
	  || { echo "noise bound: the script failed for another reason"; exit 1; }
	@echo "noise bound: the missing reset port net was found"

# DENSITY WINDOWS
# The lowest and highest window of each layer of a filled GDS, on the window
# grid of the kit's density deck, and every layer in the window that record R21
# watches. Another design's GDS can be given with DENSITY_GDS. Fails on a GDS
# it can't read or that lacks a layer that a routed block draws, and when a
# layer's lowest window keeps less than DENSITY_MARGIN points over its floor.
DENSITY_GDS ?= $(CHECK_DIR)/6_final.gds
DENSITY_ECO_GDS ?= $(CHECK_DIR)/eco/7_eco.gds
DENSITY_THREADS ?= 4
DENSITY_WINDOW := 400,400,1200,1200
DENSITY_MARGIN := 0.5
density_windows = $(PYTHON_EXE) scripts/density_windows.py --threads $(DENSITY_THREADS) --window $(DENSITY_WINDOW) \
  --min-margin $(if $(2),$(2),$(DENSITY_MARGIN)) $(1)

.PHONY: density-windows density-windows-eco density-windows-bad density-windows-margin-bad

density-windows: $(DENSITY_GDS)
	@mkdir -p $(CHECKS)
	$(call density_windows,$<) > $(CHECKS)/density_windows.rpt || { cat $(CHECKS)/density_windows.rpt; exit 1; }
	cat $(CHECKS)/density_windows.rpt

density-windows-eco: $(DENSITY_ECO_GDS)
	@mkdir -p $(CHECKS)
	$(call density_windows,$<) > $(CHECKS)/density_windows_eco.rpt || { cat $(CHECKS)/density_windows_eco.rpt; exit 1; }
	cat $(CHECKS)/density_windows_eco.rpt

# A GDS of the block's outline with one Metal1 box and no other layer. The
# script must fail on the missing layers, and this target fails unless it does.
density-windows-bad:
	@mkdir -p $(CHECKS)/density_bad
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.dbu = 0.001; top = layout.create_cell('efov'); \
	  top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 2437920, 1625400)); \
	  top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000000, 1000000)); layout.write(sys.argv[1])" \
	  $(CHECKS)/density_bad/outline.gds
	if $(call density_windows,$(CHECKS)/density_bad/outline.gds) > $(CHECKS)/density_bad/report.txt 2>&1; then \
	  echo "density windows: a GDS without most layers passed"; exit 1; fi
	cat $(CHECKS)/density_bad/report.txt
	grep -q "lacks the drawn layer of Activ, GatPoly, Metal2" $(CHECKS)/density_bad/report.txt \
	  || { echo "density windows: the script failed for another reason"; exit 1; }
	@echo "density windows: the missing layers were found"

# The frozen layout held to 20 points over every floor, which no layer keeps.
# The script must fail on the margin, and this target fails unless it does.
density-windows-margin-bad: $(DENSITY_GDS)
	@mkdir -p $(CHECKS)/density_bad
	if $(call density_windows,$<,20) > $(CHECKS)/density_bad/margin.txt 2>&1; then \
	  echo "density windows: a margin of 20 points passed"; exit 1; fi
	grep "^FAIL" $(CHECKS)/density_bad/margin.txt
	grep -q "^FAIL lowest window under 20 points over the floor: " $(CHECKS)/density_bad/margin.txt \
	  || { echo "density windows: the script failed for another reason"; exit 1; }
