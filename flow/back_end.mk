CTS_STEPS := cts reset_tree post_cts
ROUTE_STEPS := route
POST_ROUTE_STEPS := post_route
FINAL_STEPS := fill final
ROUTE_THREADS := 6
PYTHON_EXE ?= python3

.PHONY: cts route post_route final gds routed-picture signoff-ready

# CLOCK TREE
cts: $(BUILD)/4_cts.odb

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(call step_files,$(CTS_STEPS)),)

$(BUILD)/4_cts.odb $(BUILD)/4_cts.def &: $(BUILD)/cts.stamp
	FLOW_STEPS="$(CTS_STEPS)" FLOW_INPUT_DB=$(BUILD)/3_place.odb FLOW_OUTPUT=$(BUILD)/4_cts \
	  $(call place_and_route,$(BUILD)/4_cts.log)

# ROUTING
# Detailed routing is held to its own thread count, so it can share the machine
# with a front-end run.
route: $(BUILD)/5_2_route.odb

$(BUILD)/route.stamp: $(BUILD)/4_cts.odb FORCE
	$(call stamp,$(BUILD)/4_cts.odb $(FUNC_SDC) $(FLOW_COMMON) $(call step_files,$(ROUTE_STEPS)),)

$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.def &: $(BUILD)/route.stamp
	FLOW_STEPS="$(ROUTE_STEPS)" FLOW_INPUT_DB=$(BUILD)/4_cts.odb FLOW_OUTPUT=$(BUILD)/5_2_route FLOW_THREADS=$(ROUTE_THREADS) \
	  $(let THREADS,$(ROUTE_THREADS),$(call place_and_route,$(BUILD)/5_2_route.log))

# TIMING REPAIR AFTER ROUTING
post_route: $(BUILD)/5_3_post_route.odb

$(BUILD)/post_route.stamp: $(BUILD)/5_2_route.odb FORCE
	$(call stamp,$(BUILD)/5_2_route.odb $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_COMMON) $(call step_files,$(POST_ROUTE_STEPS)),)

$(BUILD)/5_3_post_route.odb $(BUILD)/5_3_post_route.def &: $(BUILD)/post_route.stamp
	FLOW_STEPS="$(POST_ROUTE_STEPS)" FLOW_INPUT_DB=$(BUILD)/5_2_route.odb FLOW_OUTPUT=$(BUILD)/5_3_post_route FLOW_THREADS=$(ROUTE_THREADS) \
	  $(let THREADS,$(ROUTE_THREADS),$(call place_and_route,$(BUILD)/5_3_post_route.log))

# FILL AND FINAL DATABASE
final: $(BUILD)/6_final.odb

$(BUILD)/final.stamp: $(BUILD)/5_3_post_route.odb FORCE
	$(call stamp,$(BUILD)/5_3_post_route.odb $(FUNC_SDC) $(FLOW_COMMON) $(call step_files,$(FINAL_STEPS)) scripts/banned_cells.tcl eco/banned_masters.tcl,)

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v &: $(BUILD)/final.stamp
	FLOW_STEPS="$(FINAL_STEPS)" FLOW_INPUT_DB=$(BUILD)/5_3_post_route.odb FLOW_OUTPUT=$(BUILD)/6_final \
	  $(call place_and_route,$(BUILD)/6_final.log)

# GDS
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final_unfilled.gds: $(BUILD)/6_final.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# METAL AND FRONT-END FILL
# Fill goes into the GDS's top cell only, so the database stays as routed.
# A first fill is timed as a grounded net, the upper bound for floating fill.
# The final fill keeps 1 um clear of the wires of every net whose setup slack
# under the first fill is below FILL_KEEPOUT_SLACK ns, on their own and the
# neighbouring metal layers. Taking fill away only speeds a path, so a path at
# or over the limit under the first fill stays there under the final one.
FILL_THREADS := 4
FILL_KEEPOUT_SLACK := 0.1
FILL_KEEPOUT_SCRIPTS := scripts/fill_keepout.sh scripts/fill_keepout.tcl scripts/fill_def.py flow/config.tcl
FLOW_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

$(BUILD)/6_first_fill.gds: $(BUILD)/6_final_unfilled.gds scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py --threads $(FILL_THREADS) $< $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(BUILD)/6_fill_keepout.txt: $(BUILD)/6_final.def $(BUILD)/6_first_fill.gds $(FUNC_SDC) $(FILL_KEEPOUT_SCRIPTS)
	scripts/fill_keepout.sh $< $(BUILD)/6_first_fill.gds $(FLOW_RULES) $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	  $(FUNC_SDC) $(FILL_KEEPOUT_SLACK) $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(BUILD)/6_final.gds: $(BUILD)/6_final_unfilled.gds $(BUILD)/6_fill_keepout.txt scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py --threads $(FILL_THREADS) --keep-out $(BUILD)/6_fill_keepout.txt $< $@ > $@.log 2>&1 \
	  || { tail -20 $@.log; exit 1; }

routed-picture: $(BUILD)/routed.png

$(BUILD)/routed.png: $(BUILD)/6_final.def flow/picture.tcl
	FLOW_PICTURE_DEF=$< FLOW_PICTURE=$(abspath $@) $(call picture,$@.log)

# SIGN-OFF INPUTS
# The sign-off configuration reads the final DEF and GDS of the run.
signoff-ready: $(BUILD)/6_final.def $(BUILD)/6_final.gds
