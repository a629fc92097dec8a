# ============================================================================
# flow.mk  Layout stages from floorplan to detailed placement
# ============================================================================

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif

FLOW_BUILD   ?= build/flow
FLOW_NETLIST ?= build/synth/fse.v
FLOW_SDC     ?= constraints/fse_func.sdc
FLOW_THREADS ?= 4
FLOW_CPUS    ?= 0-3
OPENROAD     ?= openroad
PYTHON       ?= python3

FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC)
FLOW_RUN = $(FLOW_ENV) taskset -c $(FLOW_CPUS) $(PNR) -threads $(FLOW_THREADS) -no_splash -exit

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage runs again only when the checksum of its inputs changes, so an
# edit that leaves a file as it was, or a new date, costs nothing.
FLOW_COMMON := flow/settings.tcl $(wildcard $(dir $(FLOW_SDC))*.sdc)

FLOW_INPUTS_1_floorplan  = $(FLOW_NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl
FLOW_INPUTS_2_pdn        = $(FLOW_BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/pdn.tcl
FLOW_INPUTS_3_scan       = $(FLOW_BUILD)/2_pdn.odb $(FLOW_COMMON) flow/scan.tcl
FLOW_INPUTS_4_place_scan = $(FLOW_BUILD)/3_scan.odb $(FLOW_COMMON) flow/place.tcl
FLOW_INPUTS_5_stitch     = $(FLOW_BUILD)/4_place_scan.odb $(FLOW_COMMON) flow/scan.tcl
FLOW_INPUTS_6_place      = $(FLOW_BUILD)/5_stitch.odb $(FLOW_COMMON) flow/place.tcl
FLOW_INPUTS_placed_png   = $(FLOW_BUILD)/6_place.def flow/settings.tcl flow/picture.tcl

$(FLOW_BUILD)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(FLOW_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/2_pdn.md5:        $(FLOW_BUILD)/1_floorplan.odb
$(FLOW_BUILD)/3_scan.md5:       $(FLOW_BUILD)/2_pdn.odb
$(FLOW_BUILD)/4_place_scan.md5: $(FLOW_BUILD)/3_scan.odb
$(FLOW_BUILD)/5_stitch.md5:     $(FLOW_BUILD)/4_place_scan.odb
$(FLOW_BUILD)/6_place.md5:      $(FLOW_BUILD)/5_stitch.odb
$(FLOW_BUILD)/placed_png.md5:   $(FLOW_BUILD)/6_place.odb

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

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed_png.md5
	$(FLOW_ENV) FLOW_PICTURE_DEF=$(FLOW_BUILD)/6_place.def FLOW_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(FLOW_BUILD)/placed_png.log 2>&1

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: floorplan pdn scan place placed-picture check-floorplan FORCE

floorplan:      $(FLOW_BUILD)/1_floorplan.odb
pdn:            $(FLOW_BUILD)/2_pdn.odb
scan:           $(FLOW_BUILD)/5_stitch.odb
place:          $(FLOW_BUILD)/6_place.odb
placed-picture: $(FLOW_BUILD)/placed.png

check-floorplan: $(FLOW_BUILD)/6_place.odb
	$(FLOW_ENV) $(PYTHON) scripts/check_floorplan.py \
	  --floorplan $(FLOW_BUILD)/1_floorplan.def \
	  --placed    $(FLOW_BUILD)/6_place.def \
	  --settings  flow/settings.tcl

FORCE:
