HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS := 2
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_model.tcl
HANDOFF_TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
HANDOFF_LAYOUT_FILES := efov.lef efov.v efov.pins \
  $(foreach corner,$(HANDOFF_CORNERS),efov_$(corner).lib efov_$(corner).spef)

.PHONY: handoff handoff-check-bad

handoff: $(HANDOFF_DIR)/frozen/check.log

# VIEWS OF ONE DESIGN
# $(call handoff_views,SET,DATABASE,GDS,TECHNOLOGY_LEF,EXTRACTION_RULES): the
# views of one database in $(HANDOFF_DIR)/SET, and their read-back check
define handoff_views
$(HANDOFF_DIR)/$(1)/efov.gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/efov_%.sdc: constraints/efov_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# The functional constraints without their driving cells, which the model
# writer would otherwise count into every arc, clock ports included.
$(HANDOFF_DIR)/$(1)/model.sdc: $(FUNC_SDC)
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$< > $$@

# The session's own checkpoint is a copy of the database and is removed.
$(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_LAYOUT_FILES)) &: $(2) $(5) $(HANDOFF_DIR)/$(1)/model.sdc \
  $(HANDOFF_SCRIPTS) $(FLOW_COMMON)
	rm -rf $(HANDOFF_DIR)/$(1)/session
	mkdir -p $(HANDOFF_DIR)/$(1)/session
	FLOW_STEPS=handoff FLOW_INPUT_DB=$(2) FLOW_OUTPUT=$(HANDOFF_DIR)/$(1)/session/final \
	  FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR)/$(1) HANDOFF_RULES=$(5) \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $$(let THREADS,$(HANDOFF_THREADS),$$(call place_and_route,$(HANDOFF_DIR)/$(1)/handoff.log))
	rm -rf $(HANDOFF_DIR)/$(1)/session

$(HANDOFF_DIR)/$(1)/check.log: $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_LAYOUT_FILES) efov.gds efov_func.sdc \
  efov_shift.sdc) flow/handoff_check.tcl flow/handoff_corners.py flow/handoff.mk
	$$(call handoff_check,$(HANDOFF_DIR)/$(1),$(4),$$@)
endef

# READ-BACK CHECK
# $(call handoff_check,DIR,TECHNOLOGY_LEF,LOG): Yosys reads the netlist as
# strictly as a simulator would. OpenROAD then reads every view afresh and
# holds the LEF, each Liberty and the pin order to the netlist's ports. Last,
# every delay table of the fast view must lie below the typical one's, and
# that below the slow one's (HANDOFF_CORNERS lists slow, typical, fast): a
# view written with several corners loaded takes the slow delays.
define handoff_check
TMPDIR=/tmp yosys -q -l $(1)/netlist.log -p "read_verilog $(1)/efov.v" > /dev/null 2>&1 \
  || { grep -m5 ERROR $(1)/netlist.log; exit 1; }
HANDOFF_DIR=$(1) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_TECH_LEF=$(2) \
  openroad -threads $(HANDOFF_THREADS) -exit -no_init -no_splash flow/handoff_check.tcl > $(3).new 2>&1 \
  || { grep -E "^handoff|Error" $(3).new | tail -20; exit 1; }
grep -q "^handoff: views agree" $(3).new || { echo "handoff: the check gave no verdict"; exit 1; }
python3 flow/handoff_corners.py $(1) $(HANDOFF_CORNERS) >> $(3).new 2>&1 \
  || { grep "^handoff" $(3).new | tail -8; echo "handoff: the corners are out of order"; exit 1; }
grep -q "^handoff: corners in order" $(3).new || { echo "handoff: the corner check gave no verdict"; exit 1; }
mv $(3).new $(3)
grep "^handoff:" $(3)
endef

# FROZEN DESIGN
$(eval $(call handoff_views,frozen,$(BUILD)/6_final.odb,$(BUILD)/6_final.gds,$(HANDOFF_TECH_LEF),$(HANDOFF_RULES)))

# Two bad copies of the views. In the first, one input pin is dropped from the
# pin order, and the check must find it missing. In the second, the fast view
# is the slow one under the fast library's name, as a view written with both
# corners loaded would be, and the check must find the corners out of order.
# The target fails unless both copies fail the check.
HANDOFF_BAD := $(HANDOFF_DIR)/bad
HANDOFF_BAD_CORNERS := $(HANDOFF_DIR)/bad_corners
HANDOFF_SLOW := $(word 1,$(HANDOFF_CORNERS))
HANDOFF_FAST := $(word 3,$(HANDOFF_CORNERS))

handoff-check-bad: $(HANDOFF_DIR)/frozen/check.log
	if $(MAKE) --no-print-directory handoff-bad-pins; then \
	  echo "handoff: the check passed a pin order that lacks a pin"; exit 1; fi
	if $(MAKE) --no-print-directory handoff-bad-corners; then \
	  echo "handoff: the check passed a fast view with the slow delays"; exit 1; fi
	@echo "handoff: both bad copies failed the check"

.PHONY: handoff-bad-pins handoff-bad-corners

handoff-bad-pins:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)
	cp $(addprefix $(HANDOFF_DIR)/frozen/,efov.v efov.lef $(foreach corner,$(HANDOFF_CORNERS),efov_$(corner).lib)) $(HANDOFF_BAD)
	grep -v " s_frame_tlast " $(HANDOFF_DIR)/frozen/efov.pins > $(HANDOFF_BAD)/efov.pins
	$(call handoff_check,$(HANDOFF_BAD),$(HANDOFF_TECH_LEF),$(HANDOFF_BAD)/check.log)

handoff-bad-corners:
	rm -rf $(HANDOFF_BAD_CORNERS)
	mkdir -p $(HANDOFF_BAD_CORNERS)
	cp $(addprefix $(HANDOFF_DIR)/frozen/,efov.v efov.lef efov.pins $(foreach corner,$(HANDOFF_CORNERS),efov_$(corner).lib)) \
	  $(HANDOFF_BAD_CORNERS)
	sed 's/efov_$(HANDOFF_SLOW)/efov_$(HANDOFF_FAST)/' $(HANDOFF_DIR)/frozen/efov_$(HANDOFF_SLOW).lib \
	  > $(HANDOFF_BAD_CORNERS)/efov_$(HANDOFF_FAST).lib
	$(call handoff_check,$(HANDOFF_BAD_CORNERS),$(HANDOFF_TECH_LEF),$(HANDOFF_BAD_CORNERS)/check.log)
