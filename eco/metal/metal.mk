METAL_LAYOUT ?= $(BUILD)/metal
METAL_START ?= $(ECO_DIR)
METAL_THREADS := 4
METAL_STEPS := metal/apply ../flow/final changes

.PHONY: metal-synth metal-map metal-layout metal-gds metal-after

# PATCHED SYNTHESIS
# The patched RTL is the base RTL and the patch, so the stamp follows those.
metal-synth: $(METAL_LAYOUT)/1_synth.v

$(METAL_LAYOUT)/synth.stamp: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) eco/metal/rtl.patch $(FUNC_SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(METAL_LAYOUT)/1_synth.v: $(METAL_LAYOUT)/synth.stamp $(METAL_DIR)/source.pass
	sed 's|^rtl/|$(METAL_SRC)/rtl/|' $(RTL_LIST) > $(METAL_LAYOUT)/rtl.f
	$(let RTL_LIST,$(METAL_LAYOUT)/rtl.f,$(call synthesize,$(METAL_LAYOUT)))

# CHANGE ON THE SPARES
# The patched netlist is simulated beside the kit-update ECO's layout to find
# the new registers, the registers whose next state changes and the layout nets
# where the new logic joins. That logic goes onto the nearest free spares.
metal-map: $(METAL_LAYOUT)/change.tcl

$(METAL_LAYOUT)/change.tcl: $(METAL_LAYOUT)/1_synth.v $(METAL_START)/7_eco.def eco/metal/map_change.py
	python3 eco/metal/map_change.py --liberty $(STD_LIB) --patched $(METAL_LAYOUT)/1_synth.v \
	  --layout $(METAL_START)/7_eco.def --out $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep "^map_change" $@.log | tail -8

# METAL-ONLY STAGE
# The ECO's driver runs the stage on the ECO's database under the kit update,
# with the metal folder as its own.
metal-layout: $(METAL_LAYOUT)/8_metal.odb

$(METAL_LAYOUT)/8_metal.odb $(METAL_LAYOUT)/8_metal.def $(METAL_LAYOUT)/8_metal.v $(METAL_LAYOUT)/changes.rpt &: \
  $(METAL_LAYOUT)/change.tcl $(METAL_START)/7_eco.odb eco/metal/apply.tcl eco/changes.tcl flow/final.tcl \
  $(ECO_SCRIPTS) $(KIT_UPDATE)/check.rpt
	ECO_STEPS="$(METAL_STEPS)" ECO_INPUT_DB=$(METAL_START)/7_eco.odb ECO_OUTPUT=$(METAL_LAYOUT)/8_metal \
	  METAL_CHANGE=$(METAL_LAYOUT)/change.tcl \
	  $(let ECO_DIR ECO_THREADS,$(METAL_LAYOUT) $(METAL_THREADS),$(call eco_session,$(METAL_LAYOUT)/8_metal.log))

metal-after: $(METAL_LAYOUT)/timing_after.rpt

$(METAL_LAYOUT)/timing_after.rpt: $(METAL_LAYOUT)/8_metal.odb eco/timing.tcl
	ECO_STEPS=timing ECO_LABEL=after ECO_INPUT_DB=$< \
	  $(let ECO_DIR ECO_THREADS,$(METAL_LAYOUT) $(METAL_THREADS),$(call eco_session,$(METAL_LAYOUT)/after.log))

# GDS
# Metal fill is made again on every metal layer, since the router moved wires
# beside the changed nets too, with a keep-out list timed on the metal layout
# itself under the kit update, so its rewired nets are judged as well. The fill
# below Metal1 is the ECO's, so the base layers stay as they are.
metal-gds: $(METAL_LAYOUT)/8_metal.gds

$(METAL_LAYOUT)/8_metal_unfilled.gds: $(METAL_LAYOUT)/8_metal.def scripts/merge_gds.py
	$(PYTHON_EXE) scripts/merge_gds.py $< $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(METAL_LAYOUT)/8_first_fill.gds: $(METAL_LAYOUT)/8_metal_unfilled.gds $(METAL_START)/7_eco.gds scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py --threads $(FILL_THREADS) --device-fill-from $(METAL_START)/7_eco.gds \
	  $< $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(METAL_LAYOUT)/8_fill_keepout.txt: $(METAL_LAYOUT)/8_metal.def $(METAL_LAYOUT)/8_first_fill.gds $(FUNC_SDC) \
  $(FILL_KEEPOUT_SCRIPTS) $(UPDATED_RULES) $(UPDATED_TECH_LEF)
	scripts/fill_keepout.sh $< $(METAL_LAYOUT)/8_first_fill.gds $(UPDATED_RULES) $(UPDATED_TECH_LEF) \
	  $(FUNC_SDC) $(FILL_KEEPOUT_SLACK) $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(METAL_LAYOUT)/8_metal.gds: $(METAL_LAYOUT)/8_metal_unfilled.gds $(METAL_LAYOUT)/8_fill_keepout.txt \
  $(METAL_START)/7_eco.gds scripts/fill_gds.py
	$(PYTHON_EXE) scripts/fill_gds.py --threads $(FILL_THREADS) --keep-out $(METAL_LAYOUT)/8_fill_keepout.txt \
	  --device-fill-from $(METAL_START)/7_eco.gds $< $@ > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# HAND-OFF VIEWS
$(eval $(call handoff_views,metal,$(METAL_LAYOUT)/8_metal.odb,$(METAL_LAYOUT)/8_metal.gds,$(UPDATED_TECH_LEF),$(UPDATED_RULES)))

handoff: $(HANDOFF_DIR)/metal/check.log $(HANDOFF_DIR)/metal_pins.cmp

$(HANDOFF_DIR)/metal_pins.cmp: $(HANDOFF_DIR)/frozen/efov.pins $(HANDOFF_DIR)/metal/efov.pins
	cmp $^ > $@ || { echo "handoff: the metal revision's pin order differs from the frozen design's"; diff $^ | head; exit 1; }
