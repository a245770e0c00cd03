KIT_UPDATE := build/kit_update
KIT_UPDATE_SCALE := 1.12
KIT_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FLOW_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
FLOW_LAYER_RC := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
KIT_CORNER_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)

UPDATED_BANNED := $(KIT_UPDATE)/banned_cells.txt
UPDATED_TECH_LEF := $(KIT_UPDATE)/sg13g2_tech.lef
UPDATED_RULES := $(KIT_UPDATE)/IHP_rcx_patterns.rules
UPDATED_LAYER_RC := $(KIT_UPDATE)/setRC.tcl
KIT_UPDATE_VIEWS := $(UPDATED_BANNED) $(UPDATED_TECH_LEF) $(UPDATED_RULES) $(UPDATED_LAYER_RC)

.PHONY: kit-update kit-update-check kit-update-bad-banned kit-update-bad-lef kit-update-bad-rules \
  kit-update-bad-rc kit-update-bad-check

# KIT UPDATE VIEWS
kit-update: $(KIT_UPDATE)/check.rpt

$(UPDATED_BANNED): eco/banned_list.tcl eco/banned_masters.tcl $(KIT_CORNER_LIBS)
	@mkdir -p $(@D)
	tclsh eco/banned_list.tcl $@ $(KIT_CORNER_LIBS)

$(UPDATED_TECH_LEF): eco/tech_lef.tcl $(KIT_TECH_LEF)
	@mkdir -p $(@D)
	tclsh eco/tech_lef.tcl $(KIT_TECH_LEF) $@ $(KIT_UPDATE_SCALE)

# Sign-off extracts every corner from this one nominal file and scales it to
# the corner by its name, so the generated copy keeps the name.
$(UPDATED_RULES): eco/rcx_rules.tcl eco/routing_layers.tcl $(KIT_RULES) $(FLOW_RULES) $(KIT_TECH_LEF)
	@mkdir -p $(@D)
	cmp -s $(KIT_RULES) $(FLOW_RULES) || { echo "the flow's extraction rules differ from the kit's"; exit 1; }
	tclsh eco/rcx_rules.tcl $(KIT_RULES) $@ $(KIT_UPDATE_SCALE) $(KIT_TECH_LEF)

$(UPDATED_LAYER_RC): eco/layer_rc.tcl $(FLOW_LAYER_RC)
	@mkdir -p $(@D)
	tclsh eco/layer_rc.tcl $(FLOW_LAYER_RC) $@ $(KIT_UPDATE_SCALE)

# RATIO CHECK
$(KIT_UPDATE)/check.rpt: eco/kit_check.tcl $(KIT_UPDATE_VIEWS)
	{ tclsh eco/kit_check.tcl lef $(KIT_TECH_LEF) $(UPDATED_TECH_LEF) $(KIT_UPDATE_SCALE) \
	  && tclsh eco/kit_check.tcl rules $(KIT_RULES) $(UPDATED_RULES) $(KIT_UPDATE_SCALE) $(KIT_TECH_LEF) \
	  && tclsh eco/kit_check.tcl rc $(FLOW_LAYER_RC) $(UPDATED_LAYER_RC) $(KIT_UPDATE_SCALE); } > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	grep -E "FAIL|pass" $@

kit-update-check: $(KIT_UPDATE)/check.rpt
	cat $<

# STRIPPED INPUTS
# Each generator gets a copy of its input that lacks something it must change,
# and each of these targets must fail.
KIT_UPDATE_BAD := $(KIT_UPDATE)/bad

kit-update-bad-banned:
	@mkdir -p $(KIT_UPDATE_BAD)
	sed '/^\s*cell\s*(\s*"\?sg13g2_mux4_1"\?\s*)/,/^  }/d' $(word 1,$(KIT_CORNER_LIBS)) > $(KIT_UPDATE_BAD)/no_mux4.lib
	tclsh eco/banned_list.tcl $(KIT_UPDATE_BAD)/banned_cells.txt $(KIT_UPDATE_BAD)/no_mux4.lib

kit-update-bad-lef:
	@mkdir -p $(KIT_UPDATE_BAD)
	sed '/^LAYER Metal3$$/,/^END Metal3$$/{/EDGECAPACITANCE/d}' $(KIT_TECH_LEF) > $(KIT_UPDATE_BAD)/no_edge.lef
	tclsh eco/tech_lef.tcl $(KIT_UPDATE_BAD)/no_edge.lef $(KIT_UPDATE_BAD)/tech.lef $(KIT_UPDATE_SCALE)

kit-update-bad-rules:
	@mkdir -p $(KIT_UPDATE_BAD)
	awk '/^Metal / { skip = ($$2 == 4) } !skip' $(KIT_RULES) > $(KIT_UPDATE_BAD)/no_metal4.rules
	tclsh eco/rcx_rules.tcl $(KIT_UPDATE_BAD)/no_metal4.rules $(KIT_UPDATE_BAD)/rules $(KIT_UPDATE_SCALE) $(KIT_TECH_LEF)

kit-update-bad-rc:
	@mkdir -p $(KIT_UPDATE_BAD)
	grep -v -- '-layer Metal2 ' $(FLOW_LAYER_RC) > $(KIT_UPDATE_BAD)/no_metal2.tcl
	tclsh eco/layer_rc.tcl $(KIT_UPDATE_BAD)/no_metal2.tcl $(KIT_UPDATE_BAD)/setRC.tcl $(KIT_UPDATE_SCALE)

# The installed LEF given as the generated one has no raised layer.
kit-update-bad-check:
	tclsh eco/kit_check.tcl lef $(KIT_TECH_LEF) $(KIT_TECH_LEF) $(KIT_UPDATE_SCALE)

# ECO STAGE
# The frozen layout of the run is read, never written. Everything of the ECO
# goes to its own folder.
ECO_INPUT ?= $(BUILD)
ECO_DIR ?= $(BUILD)/eco
ECO_THREADS := 4
ECO_SCRIPTS := eco/run.tcl eco/open.tcl eco/procs.tcl eco/banned_masters.tcl flow/config.tcl flow/procs.tcl flow/protected_nets.tcl tools/noise.tcl tools/noise_probe.tcl
# Three rounds of repair, each on the last routed layout. On the 1.3 ECO the
# second round's estimate of +0.075 ns came back at -0.034 ns once routed.
ECO_STEPS := replace repair protect place route extract repair protect place route extract repair protect place route quiet \
  ../flow/fill ../flow/final changes
ECO_INPUTS := $(ECO_INPUT)/6_final.def $(KIT_UPDATE)/check.rpt $(FUNC_SDC) $(SHIFT_SDC) $(ECO_SCRIPTS) scripts/banned_cells.tcl

# The router runs eco/run.tcl with the ECO_* variables of the step.
eco_session = $(if $(value place_and_route_script),,$(error tools/tools.mk defines no place_and_route_script)) \
  ECO_DIR=$(ECO_DIR) KIT_UPDATE=$(KIT_UPDATE) ECO_THREADS=$(ECO_THREADS) \
  $(let THREADS,$(ECO_THREADS),$(call place_and_route_script,eco/run.tcl,$(1)))

.PHONY: eco eco-before eco-layout eco-after eco-gds eco-report-bad

eco: $(ECO_DIR)/eco.rpt

eco-before: $(ECO_DIR)/timing_before.rpt

$(ECO_DIR)/timing_before.rpt: $(ECO_INPUTS) eco/timing.tcl
	@mkdir -p $(@D)
	ECO_STEPS=timing ECO_LABEL=before ECO_INPUT_DEF=$(ECO_INPUT)/6_final.def $(call eco_session,$(ECO_DIR)/before.log)

eco-layout: $(ECO_DIR)/7_eco.odb

$(ECO_DIR)/7_eco.odb $(ECO_DIR)/7_eco.def $(ECO_DIR)/7_eco.v $(ECO_DIR)/changes.rpt &: $(ECO_INPUTS) \
  $(foreach step,$(ECO_STEPS),eco/$(step).tcl)
	@mkdir -p $(@D)
	ECO_STEPS="$(ECO_STEPS)" ECO_INPUT_DEF=$(ECO_INPUT)/6_final.def ECO_OUTPUT=$(ECO_DIR)/7_eco \
	  $(call eco_session,$(ECO_DIR)/7_eco.log)

eco-after: $(ECO_DIR)/timing_after.rpt

$(ECO_DIR)/timing_after.rpt: $(ECO_DIR)/7_eco.odb eco/timing.tcl
	ECO_STEPS=timing ECO_LABEL=after ECO_INPUT_DB=$< $(call eco_session,$(ECO_DIR)/after.log)

eco-gds: $(ECO_DIR)/7_eco.gds

$(ECO_DIR)/7_eco_unfilled.gds: $(ECO_DIR)/7_eco.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Fill as in the frozen flow, timed on the kit update's technology and rules.
$(ECO_DIR)/7_first_fill.gds: $(ECO_DIR)/7_eco_unfilled.gds scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py --threads $(FILL_THREADS) $< $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(ECO_DIR)/7_fill_keepout.txt: $(ECO_DIR)/7_eco.def $(ECO_DIR)/7_first_fill.gds $(FUNC_SDC) $(FILL_KEEPOUT_SCRIPTS) \
  $(UPDATED_RULES) $(UPDATED_TECH_LEF)
	scripts/fill_keepout.sh $< $(ECO_DIR)/7_first_fill.gds $(UPDATED_RULES) $(UPDATED_TECH_LEF) \
	  $(FUNC_SDC) $(FILL_KEEPOUT_SLACK) $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(ECO_DIR)/7_eco.gds: $(ECO_DIR)/7_eco_unfilled.gds $(ECO_DIR)/7_fill_keepout.txt scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py --threads $(FILL_THREADS) --keep-out $(ECO_DIR)/7_fill_keepout.txt $< $@ > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

# ECO REPORT
# Fails when a banned cell is left, more than 8% of the cells changed, a
# macro, pin or supply shape moved, the router left violations, or any mode
# and corner misses setup, hold or a limit.
ECO_CHANGE_LIMIT_PCT := 8

$(ECO_DIR)/eco.rpt: $(ECO_DIR)/timing_before.rpt $(ECO_DIR)/timing_after.rpt $(ECO_DIR)/changes.rpt \
  $(ECO_DIR)/7_eco.gds eco/report.tcl
	tclsh eco/report.tcl $(ECO_CHANGE_LIMIT_PCT) $(ECO_DIR)/timing_before.rpt $(ECO_DIR)/timing_after.rpt \
	  $(ECO_DIR)/changes.rpt $(ECO_DIR)/7_eco.log > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The frozen layout's own figures, given as the ECO's, still hold banned cells
# and capacitance violations. This must fail.
eco-report-bad: $(ECO_DIR)/timing_before.rpt $(ECO_DIR)/changes.rpt
	sed 's/^before /after /' $(ECO_DIR)/timing_before.rpt > $(ECO_DIR)/timing_unchanged.rpt
	tclsh eco/report.tcl $(ECO_CHANGE_LIMIT_PCT) $(ECO_DIR)/timing_before.rpt $(ECO_DIR)/timing_unchanged.rpt \
	  $(ECO_DIR)/changes.rpt $(ECO_DIR)/7_eco.log
