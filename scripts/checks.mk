CHECKS := build/checks
CHECK_NETLIST ?= $(BUILD)/3_place.v
CHECK_SEED ?= 1
CHECK_TIMEOUT ?= 1200
OPENROAD_BATCH := openroad -threads 2 -exit -no_init -no_splash

.PHONY: check-scan check-scan-bad check-xprop check-xprop-bad check-idle-power \
  check-idle-power-bad check-clocks check-clocks-bad checks

checks: check-scan check-xprop check-idle-power check-clocks

# CELL MODELS
# Netlists are simulated with cells built from the Liberty functions, which keep
# every flop on nonblocking updates and so free of races behind clock gates. The
# clock gate has no function there and is modelled by hand.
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
	awk -f scripts/scan_report.awk $(CHECKS)/scan/chains.txt $(CHECKS)/scan/sim.log > $(CHECKS)/scan.rpt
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
