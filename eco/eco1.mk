# ============================================================================
# eco1.mk  ECO 1: patched sources, metal-only layout, views and checks
# ============================================================================

ECO1_DIR    := build/eco1
ECO1_SRC    := $(ECO1_DIR)/src
ECO1_FLOW   := $(ECO1_DIR)/flow
ECO1_PATCH  := eco/eco1.patch
ECO1_COPY   := rtl tb tests model sim design.json
ECO1_CONFIG := signoff/fse_eco1.toml
ECO1_STAGE  := eco/eco1.tcl eco/eco1_cells.tcl

.PHONY: eco1-src eco1-synth eco1-equiv eco1 eco1-gds eco1-views eco1-picture eco1-bench eco1-mutants \
        eco1-model eco1-cases-check eco1-frozen-rtl eco1-ci signoff-eco1 eco1-check eco1-views-update eco1-release-notes

# ----------------------------------------------------------------------------
# Patched copy of the sources
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. The patch applies to a copy, which is
# made again only when the patch or a copied file changes.
$(ECO1_DIR)/src.md5: FORCE
	@mkdir -p $(@D)
	@{ md5sum $(ECO1_PATCH); find $(ECO1_COPY) -type f | LC_ALL=C sort | xargs md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/design.json: $(ECO1_DIR)/src.md5 scripts/eco_design.py
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPY) $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) scripts/eco_design.py --source $(ECO1_SRC) --out $@

$(ECO1_DIR)/files.f: $(ECO1_DIR)/design.json
	sed 's|^rtl/|$(ECO1_SRC)/rtl/|' $(ECO1_SRC)/rtl/files.f > $@

eco1-src: $(ECO1_DIR)/design.json $(ECO1_DIR)/files.f

# ----------------------------------------------------------------------------
# Model, vectors and testbench of the patched sources
# ----------------------------------------------------------------------------
eco1-model: eco1-src
	cd $(ECO1_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

eco1-cases-check: eco1-src
	cd $(ECO1_SRC) && $(PYTHON) model/gen_cases.py --check
	cd $(ECO1_SRC) && $(PYTHON) model/gen_skews_cases.py --check

eco1-bench: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/eco1_bench

eco1-mutants: eco1-src
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/eco1_mutants

# The patched testbench and vectors on the frozen RTL. The new cases must
# fail there, which shows what the change is for; the target passes when
# they do.
ECO1_FROZEN_RUNS ?= coherence degenerate

eco1-frozen-rtl: eco1-src
	@mkdir -p $(ECO1_DIR)/frozen_rtl
	@status=0; \
	for run in $(ECO1_FROZEN_RUNS); do \
	  log=$(ECO1_DIR)/frozen_rtl/$$run.log; \
	  taskset -c $(FLOW_CPUS) $(call SIMULATE_RTL,fse_tb,$(ECO1_SRC)/tb/fse_tb.sv $(SIM_OWN_MODELS),rtl/files.f,+test=$$run +cases=$(ECO1_SRC)/tests/cases +period_ns=$(BENCH_PERIOD)) \
	    > $$log 2>&1; \
	  if grep -q 'BENCH FAIL' $$log; then \
	    echo "frozen RTL fails $$run as expected: $$(grep -m1 'BENCH FAIL' $$log)"; \
	  else \
	    echo "frozen RTL passes $$run: the patched cases do not show the change"; status=1; \
	  fi; \
	done; \
	exit $$status

# The patched sources in continuous integration: model tests, vectors,
# testbench, coverage and mutants, and the new cases on the frozen RTL
eco1-ci: eco1-model eco1-cases-check eco1-mutants eco1-frozen-rtl

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of equivalence
# ----------------------------------------------------------------------------
$(ECO1_DIR)/synth/inputs.md5: $(ECO1_DIR)/files.f FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO1_DIR)/files.f $$(grep -v '^//' $(ECO1_DIR)/files.f) $(SDC) $(SYNTH_INPUTS) > $@.new
	@echo "LANES $(LANES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_DIR)/synth/fse.v: $(ECO1_DIR)/synth/inputs.md5
	$(call SYNTHESIZE,$(ECO1_DIR)/synth,$(LANES),$(ECO1_DIR)/files.f)

# The reference of the sign-off's equivalence check keeps the RTL's register
# names without the tags that synthesis appends, as the ECO's flops carry
# them on their QN nets.
$(ECO1_DIR)/synth/fse_names.v: $(ECO1_DIR)/synth/fse.v scripts/register_names.py
	$(PYTHON) scripts/register_names.py $< $@

eco1-synth: $(ECO1_DIR)/synth/fse.v $(ECO1_DIR)/synth/fse_names.v

eco1-equiv: $(ECO1_DIR)/synth/fse.v
	$(call PROVE,$(ECO1_DIR)/synth)

# ----------------------------------------------------------------------------
# ECO stage on the routed 1.1 database
# ----------------------------------------------------------------------------
$(ECO1_FLOW)/eco1.md5: $(FLOW_BUILD)/final.odb $(ECO1_DIR)/synth/fse.v FORCE
	@mkdir -p $(@D)
	@md5sum $(FLOW_BUILD)/final.odb $(FLOW_BUILD)/spares.rpt $(ECO1_DIR)/synth/fse.v $(ECO1_STAGE) \
	  $(FLOW_COMMON) $(PNR_HOOKS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Sub-makes that point the flow's folder at the ECO's take its database as
# built, so the rule stands only where the two folders differ.
ifneq ($(FLOW_BUILD),$(ECO1_FLOW))
$(ECO1_FLOW)/final.odb: $(ECO1_FLOW)/eco1.md5
	$(FLOW_ENV) ECO_BUILD=$(ECO1_FLOW) ECO_REFERENCE=$(ECO1_DIR)/synth/fse.v \
	  taskset -c $(FLOW_CPUS) $(PNR) -threads $(FLOW_THREADS) \
	  -log $(ECO1_FLOW)/eco1.log eco/eco1.tcl > /dev/null
endif

eco1: $(ECO1_FLOW)/final.odb

# The layout's GDS, picture and views are made by the rules of release 1.1,
# pointed at the ECO's folders, with its database taken as built.
ECO1_KEEP := -o $(ECO1_FLOW)/final.odb -o $(ECO1_FLOW)/final.gds -o $(ECO1_FLOW)/6_place.odb
ECO1_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -o $(ECO1_FLOW)/final.odb

eco1-gds: eco1
	$(ECO1_MAKE) FLOW_BUILD=$(ECO1_FLOW) $(ECO1_FLOW)/final.gds

# The spare cells over the SRAMs, the used ones in a second colour
$(ECO1_FLOW)/eco1_spares.png: $(ECO1_FLOW)/final.odb flow/picture.tcl flow/settings.tcl
	$(FLOW_ENV) FLOW_PICTURE_DEF=$(ECO1_FLOW)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=600 \
	  FLOW_PICTURE_SPARES=1 FLOW_PICTURE_MARK=$(ECO1_FLOW)/used_spares.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(ECO1_FLOW)/eco1_spares_png.log 2>&1

eco1-picture: $(ECO1_FLOW)/eco1_spares.png

eco1-views: eco1-gds
	$(ECO1_MAKE) -o $(ECO1_FLOW)/final.gds VIEWS_DIR=$(ECO1_DIR)/views VIEWS_DB=$(ECO1_FLOW)/final.odb \
	  VIEWS_GDS=$(ECO1_FLOW)/final.gds views

# ----------------------------------------------------------------------------
# Own checks on the ECO's layout
# ----------------------------------------------------------------------------
ECO1_CHECKS := check-floorplan clock-report scan-shift reset-x slvt-share bench-checks views-check eco1-equiv \
               exceptions-report
ECO1_CHECK_VARS = \
  FLOW_BUILD=$(ECO1_FLOW) CHECK_BUILD=$(ECO1_DIR)/checks \
  CHECK_FLOORPLAN=$(FLOW_BUILD)/1_floorplan.def CHECK_PLACED=$(FLOW_BUILD)/6_place.def \
  CHECK_ROUTED=$(ECO1_FLOW)/final.def \
  CLOCK_DB=$(ECO1_FLOW)/final.odb CLOCK_DIR=$(ECO1_FLOW)/clock \
  SCAN_NETLIST=$(ECO1_FLOW)/final.v SCAN_CHAINS=$(ECO1_FLOW)/scan_chains.rpt \
  RESET_RTL=$(ECO1_DIR)/files.f RESET_NETLIST=$(ECO1_FLOW)/final.v \
  SLVT_LAYOUT=$(ECO1_FLOW)/final.def \
  BENCH_DESIGN=$(ECO1_DIR)/design.json BENCH_FILES=$(ECO1_DIR)/files.f BENCH_TB=$(ECO1_SRC)/tb \
  CHECKS_DIR=$(ECO1_DIR)/bench-checks \
  VIEWS_DIR=$(ECO1_DIR)/views VIEWS_DB=$(ECO1_FLOW)/final.odb VIEWS_GDS=$(ECO1_FLOW)/final.gds

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------
signoff-eco1: eco1-src eco1-synth eco1-views
	@$(ECO1_MAKE) $(ECO1_KEEP) $(ECO1_CHECK_VARS) SIGNOFF_KEEP="$(ECO1_KEEP)" SIGNOFF_CONFIG=$(ECO1_CONFIG) \
	  SIGNOFF_OUT=build/signoff/fse_eco1 SIGNOFF_CHECKS="$(ECO1_CHECKS)" signoff-run

# One own check on the ECO's layout, for example make eco1-check CHECK=scan-shift
eco1-check:
	@$(ECO1_MAKE) $(ECO1_KEEP) $(ECO1_CHECK_VARS) $(CHECK)

# Checksums of the views of release 1.2, for the release notes
eco1-release-notes: eco1-views
	$(ECO1_MAKE) -o $(ECO1_FLOW)/final.gds VIEWS_DIR=$(ECO1_DIR)/views VIEWS_DB=$(ECO1_FLOW)/final.odb \
	  VIEWS_GDS=$(ECO1_FLOW)/final.gds RELEASE_CHECKSUMS=doc/release_checksums_1_2.rst release-notes

# The abstract and timing models of release 1.2 are committed in views/eco1.
eco1-views-update: eco1-views
	@mkdir -p views/eco1
	cp $(addprefix $(ECO1_DIR)/views/,fse.lef fse_slow.lib fse_typical.lib fse_fast.lib) views/eco1/
