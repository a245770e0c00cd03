HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS := 2
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_model.tcl

HANDOFF_LAYOUT_VIEWS := $(addprefix $(HANDOFF_DIR)/,efov.lef efov.v efov.pins \
  $(foreach corner,$(HANDOFF_CORNERS),efov_$(corner).lib efov_$(corner).spef))
HANDOFF_VIEWS := $(HANDOFF_LAYOUT_VIEWS) $(addprefix $(HANDOFF_DIR)/,efov.gds efov_func.sdc efov_shift.sdc)

.PHONY: handoff

handoff: $(HANDOFF_DIR)/check.log

# COPIES
$(HANDOFF_DIR)/efov.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/efov_%.sdc: constraints/efov_%.sdc
	@mkdir -p $(@D)
	cp $< $@

# TIMING MODEL CONSTRAINTS
# The functional constraints without their driving cells, which the model
# writer would otherwise count into every arc, clock ports included.
$(HANDOFF_DIR)/model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

# ABSTRACT, NETLIST, PINS, PARASITICS AND TIMING MODELS
# The session's own checkpoint is a copy of the final database and is removed.
$(HANDOFF_LAYOUT_VIEWS) &: $(BUILD)/6_final.odb $(HANDOFF_DIR)/model.sdc $(HANDOFF_SCRIPTS) $(FLOW_COMMON)
	rm -rf $(HANDOFF_DIR)/session
	mkdir -p $(HANDOFF_DIR)/session
	FLOW_STEPS=handoff FLOW_INPUT_DB=$(BUILD)/6_final.odb FLOW_OUTPUT=$(HANDOFF_DIR)/session/final \
	  FLOW_THREADS=$(HANDOFF_THREADS) HANDOFF_DIR=$(HANDOFF_DIR) \
	  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  $(let THREADS,$(HANDOFF_THREADS),$(call place_and_route,$(HANDOFF_DIR)/handoff.log))
	rm -rf $(HANDOFF_DIR)/session

# READ-BACK CHECK
# Yosys reads the netlist as strictly as a simulator would. OpenROAD then reads
# every view afresh and holds the LEF, each Liberty and the pin order to the
# netlist's ports.
$(HANDOFF_DIR)/check.log: $(HANDOFF_VIEWS) flow/handoff_check.tcl flow/handoff.mk
	TMPDIR=/tmp yosys -q -l $(HANDOFF_DIR)/netlist.log -p "read_verilog $(HANDOFF_DIR)/efov.v" > /dev/null 2>&1 \
	  || { grep -m5 ERROR $(HANDOFF_DIR)/netlist.log; exit 1; }
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  openroad -threads $(HANDOFF_THREADS) -exit -no_init -no_splash flow/handoff_check.tcl > $@.new 2>&1 \
	  || { grep -E "^handoff|Error" $@.new | tail -20; exit 1; }
	grep -q "^handoff: views agree" $@.new || { echo "handoff: the check gave no verdict"; exit 1; }
	mv $@.new $@
	grep "^handoff:" $@
