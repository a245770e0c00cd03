# SYNTHESIS
# $(call synthesize,OUT_DIR): the RTL list, the functional constraints and LANES
synthesize = gatesyn --run-record $(1)/synth.record.json tools/synth.tcl \
  $(RTL_LIST) $(FUNC_SDC) $(LANES) $(THREADS) $(1) > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }

# PLACE AND ROUTE
# $(call place_and_route,LOG): runs flow/run.tcl with the FLOW_* variables of the stage
place_and_route = FLOW_HOOKS=tools/noise.tcl laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(1) flow/run.tcl > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" $(1) | tail -20; exit 1; }

# $(call place_and_route_script,SCRIPT,LOG): runs a driver other than flow/run.tcl, such as eco/run.tcl
place_and_route_script = FLOW_HOOKS=tools/noise.tcl laypnr -exit -no_init -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1 \
  || { grep -E "ERROR|Error" $(2) | tail -20; exit 1; }

# $(LAYOUT_QUERY) SCRIPT: a script that only reads a layout and queries it, such as scripts/net_classes.tcl
LAYOUT_QUERY = laypnr -exit -no_init -no_splash -threads 2

# SIMULATION
# $(call simulate,FILE_LIST,TOP,SEED,PLUSARGS)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) $(4)

# EQUIVALENCE
# $(call equivalence,NETLIST,STAGES,WORK_DIR)
equivalence = tools/equivalence.sh $(RTL_LIST) $(1) $(2) $(3) $(LANES) $(THREADS)


# SIZE REPORT
# $(call size_synthesize,SOURCE_DIR,OUT_DIR): synthesis with every module kept, from the
# rtl/ and constraints/ folders of SOURCE_DIR, for the size report
size_synthesize = cd $(1) && gatesyn --run-record $(abspath $(2))/size.record.json $(abspath tools/size_report.tcl) \
  rtl/efov.f constraints/efov_func.sdc $(LANES) $(THREADS) $(abspath $(2)) > $(abspath $(2))/size.log 2>&1 \
  || { tail -20 $(abspath $(2))/size.log; exit 1; }
