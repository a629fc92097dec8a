# ============================================================================
# fse_lanes2.mk  Two-lane derivative: release 1.2 with six SRAMs in its own
#                outline
# ============================================================================

LANES2_DIR      := build/fse_lanes2
LANES2_SRC      := $(LANES2_DIR)/src
LANES2_FLOW     := $(LANES2_DIR)/flow
LANES2_PATCH    := eco/fse_lanes2.patch
LANES2_CONFIG   := signoff/fse_lanes2.toml
LANES2_SETTINGS := flow/fse_lanes2.tcl
LANES2_LANES    := 2
LANES2_CASES    := tests/cases/lanes2
LANES2_SDC      := constraints/fse_func.sdc
LANES2_SDC_FILES := constraints/fse_common.sdc constraints/fse_func.sdc constraints/fse_shift.sdc

.PHONY: fse_lanes2-src fse_lanes2-cases fse_lanes2-cases-check fse_lanes2-model fse_lanes2-bench \
        fse_lanes2-mutants fse_lanes2-synth fse_lanes2-equiv fse_lanes2-floorplan fse_lanes2-place \
        fse_lanes2-groute fse_lanes2 fse_lanes2-gds fse_lanes2-views fse_lanes2-views-update \
        fse_lanes2-picture fse_lanes2-ci fse_lanes2-check fse_lanes2-release-notes signoff-fse_lanes2 \
        fse_lanes2-compare fse_lanes2-contacts \
        fse_lanes2-srams

# ----------------------------------------------------------------------------
# Sources: release 1.2's with the derivative's patch
# ----------------------------------------------------------------------------
# The copy of release 1.2's sources (the frozen sources with ECO 1) takes one
# further patch, which sets the default of LANES to 2 in the RTL and in the
# internal checks, and makes the vector generator's checks follow the lane
# count. The copy is made again only when a patch or a copied file changes.
$(LANES2_DIR)/src.md5: $(ECO1_DIR)/src.md5 FORCE
	@mkdir -p $(@D)
	@{ md5sum $(ECO1_DIR)/src.md5 $(LANES2_PATCH); find $(LANES2_CASES) -type f | LC_ALL=C sort | xargs md5sum; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANES2_DIR)/design.json: $(LANES2_DIR)/src.md5 $(ECO1_DIR)/design.json scripts/eco_design.py \
                           scripts/grade_design.py $(LANES2_SETTINGS)
	rm -rf $(LANES2_SRC)
	mkdir -p $(LANES2_SRC)
	cp -r $(ECO1_SRC)/. $(LANES2_SRC)/
	patch -p1 -s -d $(LANES2_SRC) < $(LANES2_PATCH)
	$(PYTHON) scripts/eco_design.py --source $(LANES2_SRC) --cases $(LANES2_CASES) --out $@.copy
	$(PYTHON) scripts/grade_design.py --design $@.copy --period-ns 0.889 --sdc $(LANES2_SDC) \
	  --settings $(LANES2_SETTINGS) --out $@
	rm $@.copy

$(LANES2_DIR)/files.f: $(LANES2_DIR)/design.json
	sed 's|^rtl/|$(LANES2_SRC)/rtl/|' $(LANES2_SRC)/rtl/files.f > $@

fse_lanes2-src: eco1-src $(LANES2_DIR)/design.json $(LANES2_DIR)/files.f

# ----------------------------------------------------------------------------
# Model, two-lane vectors and testbench
# ----------------------------------------------------------------------------
# The patched generator writes every case of release 1.2 at two lanes into
# the derivative's own folder, and checks it by writing it again.
fse_lanes2-cases: fse_lanes2-src
	cd $(LANES2_SRC) && $(PYTHON) model/gen_cases.py --dir $(CURDIR)/$(LANES2_CASES)
	cd $(LANES2_SRC) && $(PYTHON) model/gen_skews_cases.py --dir $(CURDIR)/$(LANES2_CASES)_skews

fse_lanes2-cases-check: fse_lanes2-src
	cd $(LANES2_SRC) && $(PYTHON) model/gen_cases.py --check --dir $(CURDIR)/$(LANES2_CASES)
	cd $(LANES2_SRC) && $(PYTHON) model/gen_skews_cases.py --check --dir $(CURDIR)/$(LANES2_CASES)_skews

fse_lanes2-model: fse_lanes2-src
	cd $(LANES2_SRC) && $(PYTHON) -m pytest -q -p no:cacheprovider model

fse_lanes2-bench: fse_lanes2-src
	$(SIGNOFF) run $(LANES2_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/fse_lanes2_bench

fse_lanes2-mutants: fse_lanes2-src
	$(SIGNOFF) run $(LANES2_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/fse_lanes2_mutants

fse_lanes2-ci: fse_lanes2-cases-check fse_lanes2-bench

# ----------------------------------------------------------------------------
# Synthesis at two lanes
# ----------------------------------------------------------------------------
$(LANES2_DIR)/synth/inputs.md5: $(LANES2_DIR)/files.f FORCE
	@mkdir -p $(@D)
	@md5sum $(LANES2_DIR)/files.f $$(grep -v '^//' $(LANES2_DIR)/files.f) $(LANES2_SDC_FILES) $(SYNTH_INPUTS) > $@.new
	@echo "LANES $(LANES2_LANES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANES2_DIR)/synth/fse.v: $(LANES2_DIR)/synth/inputs.md5
	$(call SYNTHESIZE,$(LANES2_DIR)/synth,$(LANES2_LANES),$(LANES2_DIR)/files.f,$(LANES2_SDC))

fse_lanes2-synth: $(LANES2_DIR)/synth/fse.v

fse_lanes2-equiv: $(LANES2_DIR)/synth/fse.v
	$(call PROVE,$(LANES2_DIR)/synth)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow's own stages and rules, pointed at the derivative's folder,
# netlist and settings
LANES2_VARS = FLOW_BUILD=$(LANES2_FLOW) FLOW_NETLIST=$(LANES2_DIR)/synth/fse.v FLOW_SDC=$(LANES2_SDC) \
              FLOW_SDC_FILES="$(LANES2_SDC_FILES)" FLOW_GRADE=$(LANES2_SETTINGS) FLOW_RTL=$(LANES2_DIR)/files.f \
              FLOW_LANES=$(LANES2_LANES)
LANES2_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LANES2_VARS)

fse_lanes2-floorplan: fse_lanes2-synth
	$(LANES2_MAKE) $(LANES2_FLOW)/1_floorplan.odb

fse_lanes2-place: fse_lanes2-synth
	$(LANES2_MAKE) place

fse_lanes2-groute: fse_lanes2-synth
	$(LANES2_MAKE) groute

fse_lanes2: fse_lanes2-synth
	$(LANES2_MAKE) final

fse_lanes2-gds: fse_lanes2
	$(LANES2_MAKE) gds

fse_lanes2-picture: fse_lanes2
	$(LANES2_MAKE) routed-picture

# The README's picture, the routed layout at 320 pixels in 256 colours
doc/fse_lanes2_layout.png: $(LANES2_FLOW)/routed.png
	convert $< -resize 320x -colors 256 $@

fse_lanes2-views: fse_lanes2-gds
	$(LANES2_MAKE) VIEWS_DIR=$(LANES2_DIR)/views views

# The abstract and timing models of release 1.4 are committed in
# views/fse_lanes2.
fse_lanes2-views-update: fse_lanes2-views
	@mkdir -p views/fse_lanes2
	cp $(addprefix $(LANES2_DIR)/views/,fse.lef fse_slow.lib fse_typical.lib fse_fast.lib) views/fse_lanes2/

fse_lanes2-release-notes: fse_lanes2-views
	$(LANES2_MAKE) VIEWS_DIR=$(LANES2_DIR)/views RELEASE_CHECKSUMS=doc/release_checksums_1_4.rst release-notes

# ----------------------------------------------------------------------------
# Comparison of the three-column and two-column floorplans
# ----------------------------------------------------------------------------
# Both arrangements at their first global placement: the fill of each region
# as the placer reports it, the worst paths by class on estimated wires and
# the overflow of a trial global route. The two-column arrangement runs
# without lane regions, since with them its placement stops (GPL-0301).
LANES2_TWO_COLUMNS := $(LANES2_DIR)/two_columns
LANES2_TWO_VARS     = FLOW_BUILD=$(LANES2_TWO_COLUMNS) FLOW_GRADE=flow/fse_lanes2_two_columns.tcl \
  FLOW_COMMON="flow/settings.tcl flow/fse_lanes2.tcl flow/fse_lanes2_two_columns.tcl $(LANES2_SDC_FILES)"

fse_lanes2-compare: fse_lanes2-synth
	@for vars in "FLOW_BUILD=$(LANES2_FLOW)" '$(LANES2_TWO_VARS)'; do \
	  eval "$(LANES2_MAKE) $$vars compare-first" || exit 1; \
	done

# ----------------------------------------------------------------------------
# Contact plan
# ----------------------------------------------------------------------------
# The chip's contacts stand over the SRAM columns of the routed layout. The
# plan is committed in signoff/fse_lanes2_contacts.toml and written again
# here when the layout changes.
fse_lanes2-contacts: fse_lanes2
	$(PYTHON) scripts/feed_points.py $(LANES2_FLOW)/final.def --over-srams --output signoff/fse_lanes2_contacts.toml

# ----------------------------------------------------------------------------
# Own checks on the derivative's layout
# ----------------------------------------------------------------------------
# srams counts the SRAMs of the RTL's elaboration (the internal checks'
# summary of the workload) and of the netlists.
LANES2_CHECKS := check-floorplan clock-report scan-shift reset-x slvt-share bench-checks views-check \
                 exceptions-report fse_lanes2-srams fse_lanes2-equiv
LANES2_CHECK_VARS = \
  CHECK_BUILD=$(LANES2_DIR)/checks \
  RESET_RTL=$(LANES2_DIR)/files.f \
  BENCH_DESIGN=$(LANES2_DIR)/design.json BENCH_FILES=$(LANES2_DIR)/files.f BENCH_TB=$(LANES2_SRC)/tb \
  CHECKS_DIR=$(LANES2_DIR)/bench-checks \
  VIEWS_DIR=$(LANES2_DIR)/views

# One own check on the derivative's layout, for example make fse_lanes2-check CHECK=scan-shift
fse_lanes2-check:
	@$(LANES2_MAKE) $(LANES2_CHECK_VARS) $(CHECK)

LANES2_SRAMS       := 6
LANES2_SRAM_MASTER := fakeregfile_128x64
LANES2_SRAMS_SYNTH ?= $(LANES2_DIR)/synth/fse.v

fse_lanes2-srams:
	@status=0; \
	rtl=$$(sed -n 's/.* \([0-9]*\) SRAM clock edges.*/\1/p' $(LANES2_DIR)/bench-checks/workload.log | tail -n 1); \
	cycles=$$(sed -n 's/.*fits and .* aborts checked, .*, \([0-9]*\) clk cycles.*/\1/p' $(LANES2_DIR)/bench-checks/workload.log | tail -n 1); \
	if [ -z "$$rtl" ] || [ -z "$$cycles" ]; then \
	  echo "FAIL srams: no SRAM clock count in $(LANES2_DIR)/bench-checks/workload.log"; exit 1; \
	fi; \
	rtl_srams=$$(( rtl / (2 * cycles) )); \
	synth=$$(grep -c '^ *$(LANES2_SRAM_MASTER) ' $(LANES2_SRAMS_SYNTH) || true); \
	final=$$(grep -c '^ *$(LANES2_SRAM_MASTER) ' $(LANES2_FLOW)/final.v || true); \
	echo "SRAMs: RTL $$rtl_srams ($$rtl clock edges of two pins over $$cycles cycles), synthesized $$synth, final $$final"; \
	for count in $$rtl_srams $$synth $$final; do [ "$$count" = $(LANES2_SRAMS) ] || status=1; done; \
	if [ $$(( rtl % (2 * cycles) )) != 0 ]; then status=1; fi; \
	if [ $$status = 0 ]; then echo "PASS srams: $(LANES2_SRAMS) in each"; else echo "FAIL srams: $(LANES2_SRAMS) expected in each"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of the derivative
# ----------------------------------------------------------------------------
signoff-fse_lanes2: fse_lanes2-src fse_lanes2-views
	@$(LANES2_MAKE) $(LANES2_CHECK_VARS) SIGNOFF_CONFIG=$(LANES2_CONFIG) \
	  SIGNOFF_OUT=build/signoff/fse_lanes2 SIGNOFF_CHECKS="$(LANES2_CHECKS)" signoff-run
