METAL_DIR := build/metal
METAL_SRC := $(METAL_DIR)/src
METAL_BASE := rtl tb model doc/interface.rst tests/cases design.json
METAL_PATCHES := $(addprefix eco/metal/,rtl.patch interface.patch model.patch bench.patch)
METAL_BENCH_LIST := $(METAL_DIR)/bench.f

.PHONY: metal-source metal-cases metal-source-bad

# PATCHED COPY
# The copy is taken from the committed tree, so its stamp holds the tree's object
# names, which change with content only.
metal-source: $(METAL_DIR)/source.pass

$(METAL_DIR)/source.stamp: FORCE
	$(call stamp,$(METAL_PATCHES) eco/metal/source.mk eco/metal/relocate.py,$(shell git rev-parse $(addprefix HEAD:,$(METAL_BASE))))

$(METAL_DIR)/source.pass: $(METAL_DIR)/source.stamp
	rm -f $@
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	git archive HEAD $(METAL_BASE) | tar -x -C $(METAL_SRC)
	for patch in $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -d $(METAL_SRC) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done

	cd $(METAL_SRC) && python3 model/gen_cases.py > ../gen_cases.log 2>&1 || { tail -20 ../gen_cases.log; exit 1; }
	cd $(METAL_SRC) && python3 model/gen_cases.py --check > ../gen_cases_check.log 2>&1 || { tail -20 ../gen_cases_check.log; exit 1; }
	cd $(METAL_SRC) && python3 model/efov_model.py --self-test > ../self_test.log 2>&1 || { cat ../self_test.log; exit 1; }
	tail -1 $(METAL_DIR)/gen_cases_check.log
	tail -1 $(METAL_DIR)/self_test.log

	python3 eco/metal/relocate.py $(METAL_SRC) $(METAL_BENCH_LIST)
	touch $@

# COPY'S CASES
# Every run of the copy's bench list on the patched RTL, side by side.
METAL_CASES = $(shell python3 -c "import json; print(' '.join(p.replace(' ', ',') for p in json.load(open('$(METAL_SRC)/design.json'))['bench']['plusargs']))")

metal-cases: $(METAL_DIR)/source.pass
	@mkdir -p $(METAL_DIR)/cases
	@printf '%s\n' $(METAL_CASES) | xargs -P $(CASE_JOBS) -I{} sh -c \
	  'name=$$(echo {} | sed "s/,+cases=.*//" | tr -c "a-z0-9_\n" _); start=$$(date +%s); \
	   if $(call simulate,$(METAL_BENCH_LIST),efov_tb,1,$$(echo {} | tr , " ")) > $(METAL_DIR)/cases/$$name.log 2>&1; \
	   then echo "{}: pass, $$(( $$(date +%s) - start )) s"; \
	   else echo "{}: FAIL, $$(( $$(date +%s) - start )) s, see $(METAL_DIR)/cases/$$name.log"; exit 1; fi'

# BAD INPUT
# The copy's vectors on the unpatched RTL, once with the copy's bench and once
# with the locked bench, which compares word 0 alone. Every run whose word 0 the
# change moves must fail, and the target fails if any of them passes.
metal-source-bad: $(METAL_DIR)/source.pass
	sed 's|^$(METAL_SRC)/rtl/|rtl/|' $(METAL_BENCH_LIST) > $(METAL_DIR)/bench_base_rtl.f
	status=0; \
	must_fail() { \
	  if $(call simulate,$$1,efov_tb,1,+test=$$2 +cases=$(METAL_SRC)/tests/cases) > $(METAL_DIR)/bad_$$3.log 2>&1; then \
	    echo "$$3: passed on the unpatched RTL"; status=1; \
	  else \
	    echo "$$3: fails as it must: $$(grep -m1 'BENCH FAIL' $(METAL_DIR)/bad_$$3.log)"; \
	  fi; \
	}; \
	for run in texture settings singular_levels; do \
	  must_fail $(METAL_DIR)/bench_base_rtl.f $$run copy_bench_$$run; \
	done; \
	for run in texture settings; do \
	  must_fail $(BENCH_LIST) $$run locked_bench_$$run; \
	done; \
	exit $$status
