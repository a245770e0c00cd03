RUN ?= main
LANES ?= 1
THREADS ?= 8
BUILD := build/flow/$(RUN)
SIGNOFF_LOGS := build/signoff

RTL_LIST := rtl/efov.f
BENCH_LIST := tb/efov_tb.f
FUNC_SDC := constraints/efov_func.sdc
SHIFT_SDC := constraints/efov_shift.sdc
NETLIST ?= $(BUILD)/1_synth.v

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STD_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
SRAM_LIBS := $(foreach master,$(SRAM_MASTERS),$(KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

include tools/tools.mk

RTL_FILES = $(shell sed -e 's|//.*||' -e 's|#.*||' $(RTL_LIST))
FLOW_COMMON := flow/config.tcl flow/procs.tcl flow/protected_nets.tcl flow/open.tcl flow/run.tcl tools/noise.tcl tools/noise_probe.tcl
FLOORPLAN_STEPS := floorplan macros pins pdn scan_swap
PLACE_STEPS := read_registers global_place scan_stitch spares detail_place
GROUTE_STEPS := global_route
step_files = $(addprefix flow/,$(addsuffix .tcl,$(1)))

export FLOW_RUN_DIR := $(BUILD)
export FLOW_THREADS := $(THREADS)
export FLOW_SDC := $(FUNC_SDC)

.PHONY: cases all synth floorplan place groute pictures equivalence early check check-bad ci sim unit signoff-extra-frozen signoff-extra-eco signoff-extra-metal signoff-density-frozen signoff-density-eco signoff-density-metal signoff size-report clean FORCE
.DELETE_ON_ERROR:

all: groute

# CONTENT STAMPS
# A stage's stamp is rewritten only when the content of its inputs changes, so
# a touched but unchanged file redoes nothing.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
synth: $(BUILD)/1_synth.v

$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,LANES=$(LANES))

$(BUILD)/1_synth.v: $(BUILD)/synth.stamp
	$(call synthesize,$(BUILD))

# FLOORPLAN
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/floorplan.stamp: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FUNC_SDC) $(FLOW_COMMON) $(call step_files,$(FLOORPLAN_STEPS)) flow/pin_positions.tcl,)

$(BUILD)/2_floorplan.odb $(BUILD)/2_floorplan.def &: $(BUILD)/floorplan.stamp
	FLOW_STEPS="$(FLOORPLAN_STEPS)" FLOW_NETLIST=$(NETLIST) FLOW_OUTPUT=$(BUILD)/2_floorplan \
	  $(call place_and_route,$(BUILD)/2_floorplan.log)

# PLACEMENT
place: $(BUILD)/3_place.odb

$(BUILD)/place.stamp: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$(BUILD)/2_floorplan.odb $(FUNC_SDC) $(FLOW_COMMON) $(call step_files,$(PLACE_STEPS)),)

$(BUILD)/3_place.odb $(BUILD)/3_place.def &: $(BUILD)/place.stamp
	FLOW_STEPS="$(PLACE_STEPS)" FLOW_INPUT_DB=$(BUILD)/2_floorplan.odb FLOW_OUTPUT=$(BUILD)/3_place \
	  $(call place_and_route,$(BUILD)/3_place.log)

# GLOBAL ROUTE
groute: $(BUILD)/4_groute.odb

$(BUILD)/groute.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(BUILD)/3_place.odb $(FUNC_SDC) $(FLOW_COMMON) $(call step_files,$(GROUTE_STEPS)),)

$(BUILD)/4_groute.odb $(BUILD)/4_groute.def &: $(BUILD)/groute.stamp
	FLOW_STEPS="$(GROUTE_STEPS)" FLOW_INPUT_DB=$(BUILD)/3_place.odb FLOW_OUTPUT=$(BUILD)/4_groute \
	  $(call place_and_route,$(BUILD)/4_groute.log)

# PICTURES
# The router keeps no display, so pictures come from OpenROAD reading the DEF.
picture = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash flow/picture.tcl > $(1) 2>&1 \
  || { tail -20 $(1); exit 1; }

pictures: $(BUILD)/floorplan.png $(BUILD)/placement.png

$(BUILD)/floorplan.png: $(BUILD)/2_floorplan.def flow/picture.tcl
	FLOW_PICTURE_DEF=$< FLOW_PICTURE=$(abspath $@) $(call picture,$(BUILD)/floorplan.png.log)

$(BUILD)/placement.png: $(BUILD)/3_place.def flow/picture.tcl
	FLOW_PICTURE_DEF=$< FLOW_PICTURE=$(abspath $@) $(call picture,$(BUILD)/placement.png.log)

# EQUIVALENCE
# The last netlist of the placement stage against the RTL.
equivalence: $(BUILD)/equivalence.pass

$(BUILD)/equivalence.stamp: $(BUILD)/3_place.odb FORCE
	$(call stamp,$(RTL_LIST) $(RTL_FILES) $(BUILD)/3_place.v tools/equivalence.sh,LANES=$(LANES))

$(BUILD)/equivalence.pass: $(BUILD)/equivalence.stamp
	rm -f $@
	$(call equivalence,$(BUILD)/3_place.v,$(BUILD)/hints,$(BUILD)/equivalence)
	touch $@

# EARLY SIGN-OFF AND LAYOUT CHECK
early: $(BUILD)/3_place.def
	signoff run signoff/efov.toml --early $< -D run=$(RUN)

check: $(BUILD)/3_place.def
	CHECK_DEF=$< openroad -exit -no_init -no_splash scripts/check_layout.tcl > $(BUILD)/check_layout.log 2>&1 \
	  || { grep -E "^FAIL|Error" $(BUILD)/check_layout.log; exit 1; }
	grep -E "^pass|layout check" $(BUILD)/check_layout.log

# A spare flop's scan input leaves its group's tie net, so the check counts it as
# a scan flop that no chain holds. This must fail.
check-bad: $(BUILD)/3_place.def
	sed 's/^\( *- \)spare_00_low_0 /\1loose_low_0 /' $< > $(BUILD)/check_bad.def
	CHECK_DEF=$(BUILD)/check_bad.def openroad -exit -no_init -no_splash scripts/check_layout.tcl > $(BUILD)/check_bad.log 2>&1 \
	  || { grep -E "^FAIL" $(BUILD)/check_bad.log; exit 1; }

# CI
ci:
	signoff run signoff/efov.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) unit
	$(MAKE) place
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check

# SIMULATION
TEST ?= workload
SEED ?= 1
sim:
	$(call simulate,$(BENCH_LIST),efov_tb,$(SEED),+test=$(TEST))

# EXTRA DRC RULES
# The sign-off command's drc check with the deck's extra rules kept, once on each
# release layout. It runs for over an hour, so it stays outside make signoff,
# whose release runs leave the extra rules out, and each run has its own folder.
signoff-extra-frozen:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/efov_extra.toml --only drc -D run=$(RUN) --out $(SIGNOFF_LOGS)/efov_extra

signoff-extra-eco:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/efov_eco_extra.toml --only drc -D run=$(RUN) \
	  -D frozen=$(ECO_INPUT) -D eco=$(ECO_DIR) -D kit_update=$(KIT_UPDATE) --out $(SIGNOFF_LOGS)/efov_eco_extra

signoff-extra-metal:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/efov_metal_extra.toml --only drc -D run=$(RUN) \
	  -D eco=$(ECO_DIR) -D metal=$(METAL_LAYOUT) -D kit_update=$(KIT_UPDATE) --out $(SIGNOFF_LOGS)/efov_metal_extra

# DENSITY
# The sign-off command's drc check with the kit's density rules, on each release
# layout with its fill, each run in its own folder. TopMetal2's rule stands in
# signoff/pending: the chip fills it.
signoff-density-frozen:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/efov_density.toml --only drc -D run=$(RUN) --out $(SIGNOFF_LOGS)/efov_density

signoff-density-eco:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/efov_eco_density.toml --only drc -D run=$(RUN) \
	  -D frozen=$(ECO_INPUT) -D eco=$(ECO_DIR) -D kit_update=$(KIT_UPDATE) --out $(SIGNOFF_LOGS)/efov_eco_density

signoff-density-metal:
	@mkdir -p $(SIGNOFF_LOGS)
	signoff run signoff/efov_metal_density.toml --only drc -D run=$(RUN) \
	  -D eco=$(ECO_DIR) -D metal=$(METAL_LAYOUT) -D kit_update=$(KIT_UPDATE) --out $(SIGNOFF_LOGS)/efov_metal_density

# LOCKED CASES
# Every run of the design's bench list in the simulator, side by side, and the
# same runs through the capture margin probe with MARGINS=1.
CASES := $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('design.json'))['bench']['plusargs']))")
CASE_JOBS ?= 4
CASE_LIST := $(if $(MARGINS),tests/unit/capture_margin_tb.f,$(BENCH_LIST))
CASE_TOP := $(if $(MARGINS),capture_margin_tb,efov_tb)
CASE_DIR := build/cases$(if $(MARGINS),_margin)

cases:
	@mkdir -p $(CASE_DIR)
	@printf '%s\n' $(CASES) | xargs -P $(CASE_JOBS) -I{} sh -c \
	  'name=$$(echo {} | tr -c "a-z0-9_\n" _); \
	   if $(call simulate,$(CASE_LIST),$(CASE_TOP),1,$$(echo {} | tr , " ")) > $(CASE_DIR)/$$name.log 2>&1; \
	   then echo "{}: pass"; else echo "{}: FAIL, see $(CASE_DIR)/$$name.log"; exit 1; fi'

# UNIT TESTBENCHES
UNIT_BENCHES := $(basename $(notdir $(wildcard tests/unit/*_tb.f)))

unit:
	@mkdir -p build/unit
	status=0; \
	for bench in $(UNIT_BENCHES); do \
	  if $(call simulate,tests/unit/$$bench.f,$$bench,1,) > build/unit/$$bench.log 2>&1; then \
	    echo "$$bench: pass"; \
	  else \
	    echo "$$bench: FAIL, see build/unit/$$bench.log"; status=1; \
	  fi; \
	done; \
	exit $$status

# SIGN-OFF
# Each design's whole sign-off on its own kit setup, the frozen one on the kit as
# installed and the ECO and the metal revision on the kit update, with the
# project's own checks of what the command does not measure running beside it.
# The three sign-offs run one after the other. Everything runs even when
# something fails, and any miss fails make.
# SIGNOFF_FLAGS takes --release and --record for a release.
SIGNOFF_FLAGS ?=

# $(call signoff_pair,CONFIG,NAME,CHECKS_TARGET,EXTRA_DEFINES)
define signoff_pair
{ signoff run $(1) -D run=$(RUN) $(4) $(SIGNOFF_FLAGS) --out $(SIGNOFF_LOGS)/$(2) > $(SIGNOFF_LOGS)/$(2).log 2>&1; \
  echo $$? > $(SIGNOFF_LOGS)/$(2).status; } & \
$(MAKE) --no-print-directory $(3) > $(SIGNOFF_LOGS)/$(2)_checks.log 2>&1 || status=1; \
wait; \
cat $(SIGNOFF_LOGS)/$(2).log $(SIGNOFF_LOGS)/$(2)_checks.log; \
[ "$$(cat $(SIGNOFF_LOGS)/$(2).status)" = 0 ] || status=1
endef

signoff: signoff-ready signoff-eco-ready signoff-metal-ready eco handoff
	@mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	$(call signoff_pair,signoff/efov.toml,efov,checks,); \
	$(call signoff_pair,signoff/efov_eco.toml,efov_eco,eco-checks,-D frozen=$(ECO_INPUT) -D eco=$(ECO_DIR) -D kit_update=$(KIT_UPDATE)); \
	$(call signoff_pair,signoff/efov_metal.toml,efov_metal,metal-checks,-D eco=$(ECO_DIR) -D metal=$(METAL_LAYOUT) -D kit_update=$(KIT_UPDATE)); \
	exit $$status

# SIZE REPORT
# Cells and registers by unit, kind and structure of the RTL of SIZE_COMMIT, from a
# synthesis that keeps every module. SIZE_REFERENCE names a flow folder whose flat
# synthesis of the same commit the report is reconciled with.
SIZE_COMMIT ?= 42bec0d
SIZE_REFERENCE ?=
SIZE_DIR := build/size/$(SIZE_COMMIT)
SIZE_LIBS := $(STD_LIB) $(SRAM_LIBS)

size-report:
	rm -rf $(SIZE_DIR)/src
	mkdir -p $(SIZE_DIR)/src
	git archive $(SIZE_COMMIT) rtl constraints | tar -x -C $(SIZE_DIR)/src
	$(call size_synthesize,$(SIZE_DIR)/src,$(SIZE_DIR))
	python3 scripts/size_report.py --netlist $(SIZE_DIR)/size_flat.v --registers $(SIZE_DIR)/size_registers.tsv \
	  --liberty $(SIZE_LIBS) --json $(SIZE_DIR)/size.json --groups $(SIZE_DIR)/size_groups.tsv \
	  $(if $(SIZE_REFERENCE),--reference $(SIZE_REFERENCE)/1_synth.v --reference-registers $(SIZE_REFERENCE)/registers.tsv) \
	  > $(SIZE_DIR)/size_report.rst
	@echo "size report in $(SIZE_DIR)/size_report.rst"

clean:
	rm -rf $(BUILD)

FORCE:

-include flow/back_end.mk
-include scripts/checks.mk
-include flow/handoff.mk
-include eco/eco.mk
-include eco/signoff.mk
-include eco/metal/source.mk
-include eco/metal/metal.mk
-include eco/metal/signoff.mk
