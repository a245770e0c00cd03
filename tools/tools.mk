# SYNTHESIS
# $(call synthesize,OUT_DIR): the RTL list, the functional constraints and LANES
synthesize = gatesyn --run-record $(1)/synth.record.json tools/synth.tcl \
  $(RTL_LIST) $(FUNC_SDC) $(LANES) $(THREADS) $(1) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# PLACE AND ROUTE
# $(call place_and_route,LOG): runs flow/run.tcl with the FLOW_* variables of the stage
place_and_route = laypnr -exit -no_splash -threads $(THREADS) -log $(1) flow/run.tcl > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" $(1) | tail -20; exit 1; }

# PICTURES
# The router keeps no display, so pictures come from OpenROAD reading the DEF.
picture = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/picture.tcl > $(1) 2>&1 \
  || { tail -20 $(1); exit 1; }

# SIMULATION
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# EQUIVALENCE
reference = gatesyn ref --top efov -f $(RTL_LIST) -G LANES=$(LANES) \
  --lib $(STD_LIB) $(addprefix --lib ,$(SRAM_LIBS)) $(addprefix --blackbox ,$(SRAM_MASTERS)) \
  --remove-port 'scan_out*' -o $(1)
equivalence = cd $(1) && eqcheck --config $(2) > eqcheck.log 2>&1 \
  || { tail -20 eqcheck.log; exit 1; }

TOOL_VERSIONS = gatesyn laypnr poppy eqcheck
