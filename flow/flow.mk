# ============================================================================
# flow.mk  Layout stages from floorplan to GDS
# ============================================================================

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

FLOW_BUILD   ?= build/flow
FLOW_NETLIST ?= build/synth/fse.v
FLOW_SDC     ?= constraints/fse_func.sdc
FLOW_GRADE   ?=
FLOW_LANES   ?= 3
FLOW_RTL     ?= rtl/files.f
FLOW_THREADS ?= 4
FLOW_CPUS    ?= 0-3
OPENROAD     ?= openroad
PYTHON       ?= python3
FLOW_KLAYOUT ?= $(or $(PYTHON_EXE),python3)
FLOW_KIT     ?= $(FLOW_HOME)/platforms/asap7

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_GRADE=$(FLOW_GRADE) \
           FLOW_HOOKS=$(PNR_HOOKS)
FLOW_RUN = $(FLOW_ENV) taskset -c $(FLOW_CPUS) $(PNR) -threads $(FLOW_THREADS)

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage runs again only when the checksum of its inputs changes, so an
# edit that leaves a file as it was, or a new date, costs nothing. A speed
# grade adds its settings and names its own constraint files.
FLOW_SDC_FILES ?= constraints/fse_common.sdc constraints/fse_func.sdc constraints/fse_shift.sdc
FLOW_COMMON    := flow/settings.tcl $(FLOW_GRADE) $(FLOW_SDC_FILES)

FLOW_INPUTS_1_floorplan  = $(FLOW_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
FLOW_INPUTS_2_pdn        = $(FLOW_BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
FLOW_INPUTS_3_scan       = $(FLOW_BUILD)/2_pdn.odb $(FLOW_COMMON) flow/scan.tcl
FLOW_INPUTS_4_place_scan = $(FLOW_BUILD)/3_scan.odb $(FLOW_COMMON) flow/place.tcl
FLOW_INPUTS_5_stitch     = $(FLOW_BUILD)/4_place_scan.odb $(FLOW_COMMON) flow/scan.tcl
FLOW_INPUTS_6_place      = $(FLOW_BUILD)/5_stitch.odb $(FLOW_COMMON) flow/place.tcl flow/spares.tcl
FLOW_INPUTS_7_cts        = $(FLOW_BUILD)/6_place.odb $(FLOW_COMMON) flow/cts.tcl flow/clock_gates.tcl
FLOW_INPUTS_8_groute     = $(FLOW_BUILD)/7_cts.odb $(FLOW_COMMON) flow/groute.tcl
FLOW_INPUTS_9_route      = $(FLOW_BUILD)/8_groute.odb $(FLOW_COMMON) $(PNR_HOOKS) flow/droute.tcl
FLOW_INPUTS_10_eco       = $(FLOW_BUILD)/9_route.odb $(FLOW_COMMON) flow/eco.tcl flow/clock_gates.tcl
FLOW_INPUTS_6_place_v    = $(FLOW_BUILD)/6_place.odb flow/settings.tcl flow/netlist.tcl
FLOW_INPUTS_final        = $(FLOW_BUILD)/10_eco.odb $(FLOW_COMMON) $(PNR_HOOKS) flow/finish.tcl
FLOW_INPUTS_gds          = $(FLOW_BUILD)/final.def scripts/merge_gds.py
FLOW_INPUTS_routed_png   = $(FLOW_BUILD)/final.def flow/settings.tcl flow/picture.tcl
FLOW_INPUTS_placed_png   = $(FLOW_BUILD)/6_place.def flow/settings.tcl flow/picture.tcl
FLOW_INPUTS_spares_png   = $(FLOW_BUILD)/6_place.def flow/settings.tcl flow/picture.tcl

$(FLOW_BUILD)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(FLOW_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/1_floorplan.md5:  $(FLOW_NETLIST)
$(FLOW_BUILD)/2_pdn.md5:        $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/3_scan.md5:       $(FLOW_BUILD)/2_pdn.odb
$(FLOW_BUILD)/4_place_scan.md5: $(FLOW_BUILD)/3_scan.odb
$(FLOW_BUILD)/5_stitch.md5:     $(FLOW_BUILD)/4_place_scan.odb
$(FLOW_BUILD)/6_place.md5:      $(FLOW_BUILD)/5_stitch.odb
$(FLOW_BUILD)/7_cts.md5:        $(FLOW_BUILD)/6_place.odb
$(FLOW_BUILD)/8_groute.md5:     $(FLOW_BUILD)/7_cts.odb
$(FLOW_BUILD)/9_route.md5:      $(FLOW_BUILD)/8_groute.odb
$(FLOW_BUILD)/10_eco.md5:       $(FLOW_BUILD)/9_route.odb
$(FLOW_BUILD)/6_place_v.md5:    $(FLOW_BUILD)/6_place.odb
$(FLOW_BUILD)/final.md5:        $(FLOW_BUILD)/10_eco.odb
$(FLOW_BUILD)/gds.md5:          $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/routed_png.md5:   $(FLOW_BUILD)/final.odb
$(FLOW_BUILD)/placed_png.md5:   $(FLOW_BUILD)/6_place.odb
$(FLOW_BUILD)/spares_png.md5:   $(FLOW_BUILD)/6_place.odb

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/1_floorplan.md5
	$(FLOW_RUN) -log $(FLOW_BUILD)/1_floorplan.log flow/floorplan.tcl > /dev/null

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.md5
	$(FLOW_RUN) -log $(FLOW_BUILD)/2_pdn.log flow/pdn.tcl > /dev/null

$(FLOW_BUILD)/3_scan.odb: $(FLOW_BUILD)/3_scan.md5
	FLOW_STEP=swap $(FLOW_RUN) -log $(FLOW_BUILD)/3_scan.log flow/scan.tcl > /dev/null

$(FLOW_BUILD)/4_place_scan.odb: $(FLOW_BUILD)/4_place_scan.md5
	FLOW_STEP=scan $(FLOW_RUN) -log $(FLOW_BUILD)/4_place_scan.log flow/place.tcl > /dev/null

$(FLOW_BUILD)/5_stitch.odb: $(FLOW_BUILD)/5_stitch.md5
	FLOW_STEP=stitch $(FLOW_RUN) -log $(FLOW_BUILD)/5_stitch.log flow/scan.tcl > /dev/null

$(FLOW_BUILD)/6_place.odb: $(FLOW_BUILD)/6_place.md5
	FLOW_STEP=final $(FLOW_RUN) -log $(FLOW_BUILD)/6_place.log flow/place.tcl > /dev/null

$(FLOW_BUILD)/7_cts.odb: $(FLOW_BUILD)/7_cts.md5
	$(FLOW_RUN) -log $(FLOW_BUILD)/7_cts.log flow/cts.tcl > /dev/null

$(FLOW_BUILD)/8_groute.odb: $(FLOW_BUILD)/8_groute.md5
	$(FLOW_RUN) -log $(FLOW_BUILD)/8_groute.log flow/groute.tcl > /dev/null

$(FLOW_BUILD)/9_route.odb: $(FLOW_BUILD)/9_route.md5
	$(FLOW_RUN) -log $(FLOW_BUILD)/9_route.log flow/droute.tcl > /dev/null

# The ECO repairs what the extracted routes still miss, and writes its
# database even when it has nothing to fix.
$(FLOW_BUILD)/10_eco.odb: $(FLOW_BUILD)/10_eco.md5
	$(FLOW_RUN) -log $(FLOW_BUILD)/10_eco.log flow/eco.tcl > /dev/null

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.md5
	$(FLOW_RUN) -log $(FLOW_BUILD)/final.log flow/finish.tcl > /dev/null

# The SRAM has no layout in the platform, so its cell stays empty in the GDS.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.md5
	$(FLOW_KLAYOUT) scripts/merge_gds.py --top fse \
	  --tech $(FLOW_KIT)/KLayout/asap7.lyt \
	  --lef $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --lef $(FLOW_KIT)/lef/fakeregfile_128x64.lef \
	  $(foreach vt,R L SL,--gds $(FLOW_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	  --allow-empty 'fakeregfile_128x64' \
	  $(FLOW_BUILD)/final.def $@ > $(FLOW_BUILD)/final_gds.log

$(FLOW_BUILD)/routed.png: $(FLOW_BUILD)/routed_png.md5
	$(FLOW_ENV) FLOW_PICTURE_DEF=$(FLOW_BUILD)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=600 \
	  FLOW_PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(FLOW_BUILD)/routed_png.log 2>&1

$(FLOW_BUILD)/6_place.v: $(FLOW_BUILD)/6_place_v.md5
	FLOW_NETLIST_DB=$(FLOW_BUILD)/6_place.odb FLOW_NETLIST_OUT=$@ $(FLOW_RUN) -log $(FLOW_BUILD)/6_place_v.log flow/netlist.tcl > /dev/null

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed_png.md5
	$(FLOW_ENV) FLOW_PICTURE_DEF=$(FLOW_BUILD)/6_place.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(FLOW_BUILD)/placed_png.log 2>&1

$(FLOW_BUILD)/spares.png: $(FLOW_BUILD)/spares_png.md5
	$(FLOW_ENV) FLOW_PICTURE_DEF=$(FLOW_BUILD)/6_place.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=600 \
	  FLOW_PICTURE_SPARES=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(FLOW_BUILD)/spares_png.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan pdn scan place cts groute route eco final gds routed-picture placed-picture \
        spares-picture check-floorplan clock-report path-classes equiv-placed FORCE

floorplan:      $(FLOW_BUILD)/1_floorplan.odb
pdn:            $(FLOW_BUILD)/2_pdn.odb
scan:           $(FLOW_BUILD)/5_stitch.odb
place:          $(FLOW_BUILD)/6_place.odb
cts:            $(FLOW_BUILD)/7_cts.odb
groute:         $(FLOW_BUILD)/8_groute.odb
route:          $(FLOW_BUILD)/9_route.odb
eco:            $(FLOW_BUILD)/10_eco.odb
final:          $(FLOW_BUILD)/final.odb
gds:            $(FLOW_BUILD)/final.gds
routed-picture: $(FLOW_BUILD)/routed.png
placed-picture: $(FLOW_BUILD)/placed.png
spares-picture: $(FLOW_BUILD)/spares.png

CHECK_FLOORPLAN ?= $(FLOW_BUILD)/1_floorplan.def
CHECK_PLACED    ?= $(FLOW_BUILD)/6_place.def
CHECK_SETTINGS  ?= flow/settings.tcl
CHECK_ROUTED    ?=
CHECK_SRAM_REFERENCE ?=

# CHECK_ROUTED names the routed DEF of a metal-only change of the placed
# layout, whose chains and spare cells are then checked, and
# CHECK_SRAM_REFERENCE a released layout whose SRAM places this one keeps.
check-floorplan: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) $(PYTHON) scripts/check_floorplan.py \
	  --floorplan $(CHECK_FLOORPLAN) \
	  --placed    $(CHECK_PLACED) \
	  --settings  $(CHECK_SETTINGS) $(if $(CHECK_ROUTED),--routed $(CHECK_ROUTED)) \
	  $(if $(CHECK_SRAM_REFERENCE),--sram-reference $(CHECK_SRAM_REFERENCE))

# ----------------------------------------------------------------------------
# Clock tree on the final layout
# ----------------------------------------------------------------------------
# One session for each mode and corner; every one runs, and any failure fails
# the target.
CLOCK_MODES            := func shift
CLOCK_CORNERS          := slow typical fast
CLOCK_DB               ?= $(FLOW_BUILD)/final.odb
CLOCK_CONSTRAINTS      ?= constraints
CLOCK_SDC_PREFIX       ?= fse_
CLOCK_OFFSET           ?=
CLOCK_OFFSET_TOLERANCE ?= 10
CLOCK_SKEW_LIMIT       ?=
CLOCK_DIR              ?= $(FLOW_BUILD)/clock

clock-report: $(CLOCK_DB)
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/*.rpt
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_MODE=$$mode CLOCK_SDC=$(CLOCK_CONSTRAINTS)/$(CLOCK_SDC_PREFIX)$$mode.sdc \
	    CLOCK_CORNER=$$corner CLOCK_OUT=$(CLOCK_DIR)/$${mode}_$$corner.rpt \
	    CLOCK_OFFSET="$(CLOCK_OFFSET)" CLOCK_OFFSET_TOLERANCE=$(CLOCK_OFFSET_TOLERANCE) \
	    CLOCK_SKEW_LIMIT="$(CLOCK_SKEW_LIMIT)" \
	    $(FLOW_RUN) -log $(CLOCK_DIR)/$${mode}_$$corner.log scripts/clock_report.tcl > /dev/null \
	      || status=1; \
	    grep -E '^(PASS|FAIL|insertion|slew|clock report|clock offset|register skew)' $(CLOCK_DIR)/$${mode}_$$corner.rpt \
	      || { echo "clock report $$mode $$corner: no report"; status=1; }; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Worst paths by class
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, in each mode, on the
# final layout or, with PATHS_ESTIMATE=1, on a placed one
PATHS_DB       ?= $(FLOW_BUILD)/final.odb
PATHS_DIR      ?= $(FLOW_BUILD)/paths
PATHS_ESTIMATE ?=

path-classes: $(PATHS_DB)
	@mkdir -p $(PATHS_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    PATHS_DB=$(PATHS_DB) PATHS_MODE=$$mode PATHS_SDC=$(CLOCK_CONSTRAINTS)/$(CLOCK_SDC_PREFIX)$$mode.sdc \
	    PATHS_CORNER=$$corner PATHS_OUT=$(PATHS_DIR)/$${mode}_$$corner.rpt $(if $(PATHS_ESTIMATE),PATHS_ESTIMATE=1) \
	    $(FLOW_RUN) -log $(PATHS_DIR)/$${mode}_$$corner.log scripts/path_classes.tcl > /dev/null || status=1; \
	    cat $(PATHS_DIR)/$${mode}_$$corner.rpt || status=1; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Timing exceptions on the final layout
# ----------------------------------------------------------------------------
# The endpoints that each exception covers, in one session for each mode.
# Every mode runs, and any failure fails the target.
EXC_MODES       := func shift
EXC_DB          ?= $(FLOW_BUILD)/final.odb
EXC_CONSTRAINTS ?= constraints
EXC_SDC_PREFIX  ?= fse_
EXC_DIR         ?= $(FLOW_BUILD)/exceptions

.PHONY: exceptions-report

exceptions-report: $(EXC_DB)
	@mkdir -p $(EXC_DIR)
	@rm -f $(EXC_DIR)/*.rpt
	@status=0; \
	for mode in $(EXC_MODES); do \
	  EXC_DB=$(EXC_DB) EXC_MODE=$$mode EXC_SDC=$(EXC_CONSTRAINTS)/$(EXC_SDC_PREFIX)$$mode.sdc \
	  EXC_OUT=$(EXC_DIR)/$$mode.rpt \
	  $(FLOW_RUN) -log $(EXC_DIR)/$$mode.log scripts/exception_endpoints.tcl > /dev/null \
	    || status=1; \
	  grep -E '^(PASS|FAIL|timed|exceptions:)' $(EXC_DIR)/$$mode.rpt \
	    || { echo "exceptions report $$mode: no report"; status=1; }; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist
# ----------------------------------------------------------------------------
# The last netlist up to global placement, with its scan chains, against the
# RTL that FLOW_RTL lists, at FLOW_LANES
equiv-placed: $(FLOW_BUILD)/6_place.v
	$(call PROVE_LAYOUT,$(FLOW_BUILD)/6_place.v,$(FLOW_BUILD)/equiv_placed,$(FLOW_LANES),$(FLOW_RTL))

FORCE:

# ----------------------------------------------------------------------------
# Global-route overflow of a placed trial
# ----------------------------------------------------------------------------
TRIAL_DB  ?= $(FLOW_BUILD)/4_place_scan.odb
TRIAL_OUT ?= $(basename $(TRIAL_DB)).groute.rpt

groute-trial: $(TRIAL_DB)
	@TRIAL_DB=$(TRIAL_DB) TRIAL_OUT=$(TRIAL_OUT) $(FLOW_RUN) -log $(basename $(TRIAL_OUT)).log \
	  scripts/trial_groute.tcl > /dev/null
	@cat $(TRIAL_OUT)

# The first global placement of a floorplan, for comparisons
compare-first: $(FLOW_BUILD)/4_place_scan.odb
	@echo "first global placement in $(FLOW_BUILD), region fill:"
	@grep -o 'Region name: .*\|instances area: .*\|Utilization: .*' $(FLOW_BUILD)/4_place_scan.log | paste - - -
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TRIAL_DB=$< groute-trial
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) PATHS_DB=$< PATHS_ESTIMATE=1 \
	  PATHS_DIR=$(FLOW_BUILD)/paths_first path-classes | sed -n '1,16p'
