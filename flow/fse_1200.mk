# ============================================================================
# fse_1200.mk  Speed grade 1200: release 1.2 closed at 0.833 ns
# ============================================================================

GRADE_DIR       := build/fse_1200
GRADE_FLOW      := $(GRADE_DIR)/flow
GRADE_CONFIG    := signoff/fse_1200.toml
GRADE_SETTINGS  := flow/fse_1200.tcl
GRADE_PERIOD_NS := 0.833
GRADE_SDC       := constraints/fse_1200_func.sdc
GRADE_SDC_FILES := constraints/fse_common.sdc constraints/fse_shift.sdc \
                   constraints/fse_1200_func.sdc constraints/fse_1200_shift.sdc

# Mean insertion delay of clk in release 1.2 at the slow and fast corners, by
# the clock report of run S7, which the chip's clock offset equals
GRADE_CLOCK_OFFSET := slow 290.2 fast 171.5

.PHONY: fse_1200-src fse_1200-synth fse_1200-equiv fse_1200-place fse_1200-groute fse_1200 fse_1200-gds \
        fse_1200-views fse_1200-views-update fse_1200-picture fse_1200-bench fse_1200-ci fse_1200-check \
        fse_1200-release-notes signoff-fse_1200

# ----------------------------------------------------------------------------
# Design description
# ----------------------------------------------------------------------------
# The grade's RTL, testbench and vectors are release 1.2's, the patched copy
# of ECO 1. Its description carries the grade's period, constraints and
# settings.
$(GRADE_DIR)/design.json: $(ECO1_DIR)/design.json scripts/grade_design.py $(GRADE_SDC_FILES) $(GRADE_SETTINGS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/grade_design.py --design $< --period-ns $(GRADE_PERIOD_NS) \
	  --sdc $(GRADE_SDC) --settings $(GRADE_SETTINGS) --out $@

fse_1200-src: eco1-src $(GRADE_DIR)/design.json

fse_1200-bench: fse_1200-src
	$(SIGNOFF) run $(GRADE_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/fse_1200_bench

fse_1200-ci: fse_1200-bench

# ----------------------------------------------------------------------------
# Synthesis at the grade's period
# ----------------------------------------------------------------------------
$(GRADE_DIR)/synth/inputs.md5: $(ECO1_DIR)/files.f FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO1_DIR)/files.f $$(grep -v '^//' $(ECO1_DIR)/files.f) $(GRADE_SDC_FILES) $(SYNTH_INPUTS) > $@.new
	@echo "LANES $(LANES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GRADE_DIR)/synth/fse.v: $(GRADE_DIR)/synth/inputs.md5
	$(call SYNTHESIZE,$(GRADE_DIR)/synth,$(LANES),$(ECO1_DIR)/files.f,$(GRADE_SDC))

fse_1200-synth: $(GRADE_DIR)/synth/fse.v

fse_1200-equiv: $(GRADE_DIR)/synth/fse.v
	$(call PROVE,$(GRADE_DIR)/synth)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow's own stages and rules, pointed at the grade's folder, netlist,
# constraints and settings
GRADE_VARS = FLOW_BUILD=$(GRADE_FLOW) FLOW_NETLIST=$(GRADE_DIR)/synth/fse.v FLOW_SDC=$(GRADE_SDC) \
             FLOW_SDC_FILES="$(GRADE_SDC_FILES)" FLOW_GRADE=$(GRADE_SETTINGS) FLOW_RTL=$(ECO1_DIR)/files.f
GRADE_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(GRADE_VARS)

fse_1200-place: fse_1200-synth
	$(GRADE_MAKE) place

fse_1200-groute: fse_1200-synth
	$(GRADE_MAKE) groute

fse_1200: fse_1200-synth
	$(GRADE_MAKE) final

fse_1200-gds: fse_1200
	$(GRADE_MAKE) gds

fse_1200-picture: fse_1200
	$(GRADE_MAKE) routed-picture

# The README's picture, the routed layout at 320 pixels in 256 colours
doc/fse_1200_layout.png: $(GRADE_FLOW)/routed.png
	convert $< -resize 320x -colors 256 $@

fse_1200-views: fse_1200-gds
	$(GRADE_MAKE) VIEWS_DIR=$(GRADE_DIR)/views views

# The abstract and timing models of release 1.3 are committed in
# views/fse_1200.
fse_1200-views-update: fse_1200-views
	@mkdir -p views/fse_1200
	cp $(addprefix $(GRADE_DIR)/views/,fse.lef fse_slow.lib fse_typical.lib fse_fast.lib) views/fse_1200/

fse_1200-release-notes: fse_1200-views
	$(GRADE_MAKE) VIEWS_DIR=$(GRADE_DIR)/views RELEASE_CHECKSUMS=doc/release_checksums_1_3.rst release-notes

# ----------------------------------------------------------------------------
# Own checks on the grade's layout
# ----------------------------------------------------------------------------
GRADE_CHECKS := check-floorplan clock-report scan-shift reset-x slvt-share bench-checks views-check \
                exceptions-report fse_1200-equiv
GRADE_CHECK_VARS = \
  CHECK_BUILD=$(GRADE_DIR)/checks CLOCK_SDC_PREFIX=fse_1200_ CLOCK_OFFSET="$(GRADE_CLOCK_OFFSET)" \
  EXC_SDC_PREFIX=fse_1200_ \
  RESET_RTL=$(ECO1_DIR)/files.f \
  BENCH_DESIGN=$(GRADE_DIR)/design.json BENCH_FILES=$(ECO1_DIR)/files.f BENCH_TB=$(ECO1_SRC)/tb \
  CHECKS_DIR=$(GRADE_DIR)/bench-checks \
  VIEWS_DIR=$(GRADE_DIR)/views

# One own check on the grade's layout, for example make fse_1200-check CHECK=scan-shift
fse_1200-check:
	@$(GRADE_MAKE) $(GRADE_CHECK_VARS) $(CHECK)

# ----------------------------------------------------------------------------
# Sign-off of the grade
# ----------------------------------------------------------------------------
signoff-fse_1200: fse_1200-src fse_1200-views
	@$(GRADE_MAKE) $(GRADE_CHECK_VARS) SIGNOFF_CONFIG=$(GRADE_CONFIG) \
	  SIGNOFF_OUT=build/signoff/fse_1200 SIGNOFF_CHECKS="$(GRADE_CHECKS)" signoff-run
