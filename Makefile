# ============================================================================
# Makefile  Build, test and sign-off of the skew estimator
# ============================================================================

include tools/tools.mk
include flow/flow.mk
-include signoff.mk
-include tests/bad_inputs/bad_inputs.mk
include eco/eco1.mk
include flow/fse_1200.mk
include flow/fse_lanes2.mk
include flow/fse_lp.mk

LANES    ?= 3
PYTHON   ?= python3
SIGNOFF  ?= signoff
CONFIG   := signoff/fse.toml
JOBS     ?= 4

RTL      := $(shell grep -v '^//' rtl/files.f)
SDC      := constraints/fse_common.sdc constraints/fse_func.sdc constraints/fse_shift.sdc

.PHONY: all test ci model cases cases-check bench bench-checks mutants coverage synth equiv \
        early signoff-ci signoff picture clean

all: test

# ----------------------------------------------------------------------------
# Model and vectors
# ----------------------------------------------------------------------------
model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

cases:
	$(PYTHON) model/gen_cases.py
	$(PYTHON) model/gen_skews_cases.py

# CASES_DIR points the check at another copy of the vectors.
CASES_DIR ?= tests/cases

cases-check:
	$(PYTHON) model/gen_cases.py --check --dir $(CASES_DIR)
	$(PYTHON) model/gen_skews_cases.py --check --dir $(CASES_DIR)/skews

# ----------------------------------------------------------------------------
# Testbench, mutants and coverage
# ----------------------------------------------------------------------------
bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only coverage --out build/signoff/coverage

# Every run of design.json on the RTL, with the internal checks bound into the
# testbench. The sign-off command judges the testbench at the ports alone, so
# these checks of clock gates, SRAM clocks and the APB reset run here. Each
# run takes its plusargs from design.json, its vector folder among them.
# BENCH_DESIGN, BENCH_FILES and BENCH_TB point the checks at another copy of
# the sources, such as an ECO's, and BENCH_ONLY names some runs alone.
BENCH_DESIGN ?= design.json
BENCH_FILES  ?= rtl/files.f
BENCH_TB     ?= tb
BENCH_ARGS   ?=
BENCH_ONLY   ?=
BENCH_RUNS    = $(shell $(PYTHON) -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']))")
BENCH_PERIOD  = $(shell $(PYTHON) -c "import json; print(json.load(open('$(BENCH_DESIGN)'))['clocks'][0]['period_ns'])")
CHECKS_DIR   ?= build/bench-checks
CHECKS_BENCH  = $(BENCH_TB)/fse_tb.sv $(BENCH_TB)/fse_checks.sv $(SIM_OWN_MODELS)

bench-checks:
	@mkdir -p $(CHECKS_DIR)
	@test -n "$(BENCH_RUNS)" || { echo "no runs in design.json"; exit 1; }
	@status=0; ran=0; \
	for entry in $(BENCH_RUNS); do \
	  run=$${entry%%,*}; run=$${run#+test=}; \
	  if [ -n "$(BENCH_ONLY)" ] && ! echo " $(BENCH_ONLY) " | grep -q " $$run "; then continue; fi; \
	  ran=$$((ran + 1)); \
	  log=$(CHECKS_DIR)/$$run.log; \
	  taskset -c $(FLOW_CPUS) $(call SIMULATE_RTL,fse_tb,$(CHECKS_BENCH),$(BENCH_FILES),$$(echo $$entry | tr , ' ') $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD)) \
	    > $$log 2>&1 || status=1; \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS $$run: $$(grep '^internal checks' $$log)"; \
	  else \
	    echo "FAIL $$run: $$(grep -m1 'BENCH FAIL' $$log)"; status=1; \
	  fi; \
	done; \
	if [ $$ran = 0 ]; then echo "no run of design.json matches $(BENCH_ONLY)"; status=1; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------
# Synthesis runs again only when the checksum of its inputs changes
build/synth/inputs.md5: FORCE
	@mkdir -p $(@D)
	@md5sum rtl/files.f $(RTL) $(SDC) $(SYNTH_INPUTS) > $@.new
	@echo "LANES $(LANES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/synth/fse.v: build/synth/inputs.md5
	$(call SYNTHESIZE,build/synth,$(LANES))

synth: build/synth/fse.v

equiv: build/synth/fse.v
	$(call PROVE,build/synth)

# ----------------------------------------------------------------------------
# Constraint check on the placed layout
# ----------------------------------------------------------------------------
early: $(FLOW_BUILD)/6_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --early $(FLOW_BUILD)/6_place.def --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: model cases-check mutants bench-checks check-floorplan early equiv-placed eco1-ci fse_1200-ci fse_lanes2-ci fse_lp-ci

test: ci

clean:
	rm -rf build/*
