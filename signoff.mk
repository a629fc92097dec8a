# ============================================================================
# signoff.mk  Sign-off run, own checks and hand-off views
# ============================================================================

ifeq ($(origin PNR),undefined)
include tools/tools.mk
endif
ifeq ($(origin FLOW_RUN),undefined)
include flow/flow.mk
endif

PYTHON         ?= python3
SIGNOFF        ?= signoff
SIGNOFF_CONFIG ?= signoff/fse.toml
SIGNOFF_JOBS   ?= 8
SIGNOFF_OUT    ?= build/signoff/fse
SIGNOFF_ARGS   ?=

CHECK_BUILD    ?= build/checks
CHECK_CPUS     ?= $(FLOW_CPUS)
CHECK_THREADS  ?= 3

.PHONY: signoff scan-shift reset-x slvt-share

# ----------------------------------------------------------------------------
# Cell models for gate-level simulation
# ----------------------------------------------------------------------------
# The kit has models of its RVT cells only. Run-time copies serve the LVT and
# SLVT cells under their own names with the same function, and leave out the
# cells that sim/ models. Flop outputs change 10 ps after the clock edge, so
# that no flop on a deeper branch of the zero-delay clock tree takes the new
# value at the same edge.
SIM_KIT_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
SIM_OWN_MODELS := $(wildcard sim/*.sv)
SIM_CELLS      := $(foreach vt,R L SL,$(CHECK_BUILD)/cells/asap7_$(vt).v)

$(CHECK_BUILD)/cells/asap7_%.v: $(SIM_KIT_MODELS) $(SIM_OWN_MODELS)
	@mkdir -p $(@D)
	@test -n "$(SIM_KIT_MODELS)" || { echo "no cell models in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	cat $(SIM_KIT_MODELS) | sed -E \
	  -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #(0.01) (\2, \3);/' \
	  $(foreach model,$(basename $(notdir $(SIM_OWN_MODELS))),-e '/^module $(model) /,/^endmodule/d') \
	  > $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
SCAN_NETLIST ?= $(FLOW_BUILD)/final.v
SCAN_CHAINS  ?= $(FLOW_BUILD)/scan_chains.rpt
SCAN_DIR      = $(CHECK_BUILD)/scan
SCAN_SOURCES  = tests/scan/fse_scan_tb.sv $(SCAN_NETLIST) $(SIM_OWN_MODELS)
SCAN_ARGS     = +chains=$(SCAN_DIR)/chains.hex
SCAN_SPARES  := $(shell sed -n 's/^set spare_prefix  *//p' flow/settings.tcl)

scan-shift: $(FLOW_BUILD)/final.odb $(SIM_CELLS)
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.hex $(SCAN_DIR)/chains.log $(SCAN_DIR)/sim.log
	@status=0; \
	$(PYTHON) tests/scan/chain_lengths.py --report $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --spare-prefix '$(SCAN_SPARES)' --out $(SCAN_DIR)/chains.hex > $(SCAN_DIR)/chains.log 2>&1 || status=1; \
	if [ $$status = 0 ]; then \
	  taskset -c $(CHECK_CPUS) $(call SIMULATE_GATES,fse_scan_tb,$(SCAN_SOURCES),$(SIM_CELLS),$(SCAN_ARGS)) \
	    > $(SCAN_DIR)/sim.log 2>&1 || status=1; \
	  grep -q '^scan shift: PASS$$' $(SCAN_DIR)/sim.log || status=1; \
	fi; \
	{ \
	  echo "scan shift: $(SCAN_NETLIST), chains from $(SCAN_CHAINS)"; \
	  tail -n 1 $(SCAN_DIR)/chains.log; \
	  if [ -f $(SCAN_DIR)/sim.log ]; then tail -n 24 $(SCAN_DIR)/sim.log; fi; \
	  if [ $$status = 0 ]; then echo "PASS scan-shift"; else echo "FAIL scan-shift"; fi; \
	} | tee $(CHECK_BUILD)/scan_shift.rpt; \
	exit $$status

# ----------------------------------------------------------------------------
# Four-state reset on the RTL and the final netlist
# ----------------------------------------------------------------------------
# RESET_ARGS passes plusargs to the testbench, for example +reset_ns=10.
RESET_RTL     ?= rtl/files.f
RESET_NETLIST ?= $(FLOW_BUILD)/final.v
RESET_ARGS    ?=
RESET_DIR      = $(CHECK_BUILD)/reset
RESET_BENCH    = tests/reset/fse_reset_tb.sv tests/reset/fse_reset_srams.sv
RESET_SOURCES  = $(RESET_BENCH) $(RESET_NETLIST) $(SIM_OWN_MODELS)

reset-x: $(FLOW_BUILD)/final.odb $(SIM_CELLS)
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/rtl.log $(RESET_DIR)/netlist.log
	@status=0; \
	taskset -c $(CHECK_CPUS) $(call SIMULATE_RTL,fse_reset_tb,$(RESET_BENCH) $(SIM_OWN_MODELS),$(RESET_RTL),$(RESET_ARGS)) \
	  > $(RESET_DIR)/rtl.log 2>&1 || status=1; \
	grep -q '^reset: PASS$$' $(RESET_DIR)/rtl.log || status=1; \
	taskset -c $(CHECK_CPUS) $(call SIMULATE_GATES,fse_reset_tb,$(RESET_SOURCES),$(SIM_CELLS),$(RESET_ARGS)) \
	  > $(RESET_DIR)/netlist.log 2>&1 || status=1; \
	grep -q '^reset: PASS$$' $(RESET_DIR)/netlist.log || status=1; \
	{ \
	  echo "reset on the RTL of $(RESET_RTL)"; \
	  tail -n 20 $(RESET_DIR)/rtl.log; \
	  echo; \
	  echo "reset on the netlist $(RESET_NETLIST)"; \
	  tail -n 20 $(RESET_DIR)/netlist.log; \
	  if [ $$status = 0 ]; then echo "PASS reset-x"; else echo "FAIL reset-x"; fi; \
	} | tee $(CHECK_BUILD)/reset_x.rpt; \
	exit $$status

# ----------------------------------------------------------------------------
# SLVT share of the final layout
# ----------------------------------------------------------------------------
SLVT_LAYOUT ?= $(FLOW_BUILD)/final.def
SLVT_MACROS := fakeregfile_128x64

slvt-share: $(FLOW_BUILD)/final.odb
	@mkdir -p $(CHECK_BUILD)
	$(PYTHON) scripts/slvt_share.py $(SLVT_LAYOUT) $(addprefix --macro ,$(SLVT_MACROS)) \
	  --report $(CHECK_BUILD)/slvt_share.rpt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views come from the sign-off layout that VIEWS_DB and VIEWS_GDS name.
# The abstract, netlists and parasitics come from one session, the
# constraints of each mode and the timing model of each corner from a
# session of their own. Every session runs on one thread, so that the views
# repeat exactly, and the views are built again only when the checksum of
# their inputs changes.
VIEWS_DIR      ?= build/views
VIEWS_DB       ?= $(FLOW_BUILD)/final.odb
VIEWS_GDS      ?= $(FLOW_BUILD)/final.gds
VIEWS_THREADS  := 1
VIEWS_CORNERS  := slow typical fast
VIEWS_MODES    := func shift
VIEWS_RUN       = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_TIMER_HOOK=$(PNR_VIEWS_HOOK) \
                  taskset -c $(CHECK_CPUS) $(PNR) -threads $(VIEWS_THREADS)
VIEWS_BLOCK    := $(addprefix $(VIEWS_DIR)/fse,.lef .v _lvs.v $(VIEWS_CORNERS:%=_%.spef))
VIEWS_SDC      := $(VIEWS_MODES:%=$(VIEWS_DIR)/fse_%.sdc)
VIEWS_LIB      := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/fse_%.lib)
VIEWS_SOURCES  := $(addprefix $(VIEWS_DIR)/constraints/,$(notdir $(FLOW_SDC_FILES)))
VIEWS_ALL      := $(VIEWS_DIR)/fse.gds $(VIEWS_BLOCK) $(VIEWS_SDC) $(VIEWS_LIB) $(VIEWS_SOURCES)

# The abstract and the timing models are committed in views/.
VIEWS_COMMITTED := $(VIEWS_DIR)/fse.lef $(VIEWS_LIB)

.PHONY: views views-update views-check release-notes

$(VIEWS_DIR)/inputs.md5: $(VIEWS_DB) FORCE
	@mkdir -p $(@D)
	@md5sum $(VIEWS_DB) flow/views.tcl $(FLOW_COMMON) $(PNR_VIEWS_HOOK) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(VIEWS_BLOCK) &: $(VIEWS_DIR)/inputs.md5
	@mkdir -p $(VIEWS_DIR)/log
	VIEWS_STEP=block $(VIEWS_RUN) -log $(VIEWS_DIR)/log/block.log flow/views.tcl > /dev/null

$(VIEWS_DIR)/fse_%.sdc: $(VIEWS_DIR)/inputs.md5 $(VIEWS_BLOCK)
	VIEWS_STEP=$* $(VIEWS_RUN) -log $(VIEWS_DIR)/log/$*.log flow/views.tcl > /dev/null

$(VIEWS_DIR)/fse_%.lib: $(VIEWS_DIR)/inputs.md5 $(VIEWS_DIR)/fse_%.spef
	VIEWS_STEP=$* $(VIEWS_RUN) -log $(VIEWS_DIR)/log/$*.log flow/views.tcl > /dev/null

$(VIEWS_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# The GDS is the one that sign-off reads, with its dates set to zero.
$(VIEWS_DIR)/fse.gds: $(VIEWS_GDS) scripts/gds_without_dates.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/gds_without_dates.py $< $@

views: $(VIEWS_ALL)
	@cd $(VIEWS_DIR) && sha256sum $(patsubst $(VIEWS_DIR)/%,%,$^)

views-update: $(VIEWS_COMMITTED)
	@mkdir -p views
	cp $^ views/

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------
# The text views may hold no source command and no absolute path, so that
# they read the same in any checkout. Then, for each corner, the sign-off
# timer reads the block's netlist and parasitics, then a wrapper around the
# timing model, and compares their figures. Every corner runs, and any
# difference over the tolerance fails.
STA             ?= sta
VIEWS_TEXT      := $(VIEWS_BLOCK) $(VIEWS_SDC) $(VIEWS_LIB)
VIEWS_CHECK_DIR  = $(VIEWS_DIR)/check
VIEWS_CHECK_RUN  = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) taskset -c $(CHECK_CPUS) $(STA) -no_init -no_splash -exit
VIEWS_PATH_TEXT := (^|[[:space:]"{(])/[A-Za-z0-9_.]

views-check: $(VIEWS_TEXT)
	@mkdir -p $(VIEWS_CHECK_DIR)
	@status=0; \
	if grep -nE '^[[:space:]]*source\b|$(VIEWS_PATH_TEXT)' $(VIEWS_TEXT) > $(VIEWS_CHECK_DIR)/paths.txt; then \
	  echo "views check: source commands or absolute paths in the views"; head -n 5 $(VIEWS_CHECK_DIR)/paths.txt; status=1; \
	else \
	  echo "views check: no source command and no absolute path in $(words $(VIEWS_TEXT)) text views"; \
	fi; \
	for corner in $(VIEWS_CORNERS); do \
	  rm -f $(VIEWS_CHECK_DIR)/block_$$corner.txt $(VIEWS_CHECK_DIR)/$$corner.rpt; \
	  CHECK_SIDE=block CHECK_CORNER=$$corner CHECK_OUT=$(VIEWS_CHECK_DIR)/block_$$corner.txt \
	    $(VIEWS_CHECK_RUN) scripts/views_check.tcl > $(VIEWS_CHECK_DIR)/block_$$corner.log 2>&1 \
	  && CHECK_SIDE=model CHECK_CORNER=$$corner CHECK_OUT=$(VIEWS_CHECK_DIR)/$$corner.rpt \
	    $(VIEWS_CHECK_RUN) scripts/views_check.tcl > $(VIEWS_CHECK_DIR)/model_$$corner.log 2>&1 \
	  || status=1; \
	  cat $(VIEWS_CHECK_DIR)/$$corner.rpt 2>/dev/null || { echo "views check $$corner: no report"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "PASS views-check"; else echo "FAIL views-check"; fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Checksums of the release
# ----------------------------------------------------------------------------
# The release notes include RELEASE_CHECKSUMS, which lists every view of the
# build in VIEWS_DIR with its checksum, one file for each release.
RELEASE_CHECKSUMS ?= doc/release_checksums_1_1.rst

release-notes: $(VIEWS_ALL)
	tclsh scripts/release_checksums.tcl $(VIEWS_DIR) $(VIEWS_DB) $(patsubst $(VIEWS_DIR)/%,%,$^) \
	  > $(RELEASE_CHECKSUMS).new
	mv $(RELEASE_CHECKSUMS).new $(RELEASE_CHECKSUMS)

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# The sign-off's instance power of one configuration at the workload, by
# SRAM, unit, clock tree, clock gates and other gates, with the clock edges
# of each SRAM port, for example make power-groups POWER_LEVEL=build/signoff/fse_lp
POWER_LEVEL     ?= build/signoff/fse
POWER_INSTANCES ?=

power-groups:
	$(PYTHON) scripts/power_groups.py $(POWER_LEVEL) $(if $(POWER_INSTANCES),--instances $(POWER_INSTANCES))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# make signoff builds release 1.1 to GDS and its views, then ECO 1 on it,
# speed grade 1200, the two-lane derivative and the low-power respin, and
# signs off the five layouts. For each, the sign-off command and every own
# check run to the end, and build/checks/signoff.rpt and the signoff.rpt in
# the checks folder of build/eco1, build/fse_1200, build/fse_lanes2 and
# build/fse_lp list the results. The target passes only on SIGNOFF PASS for
# all five with every own check passed. signoff-fse, signoff-eco1,
# signoff-fse_1200, signoff-fse_lanes2 and signoff-fse_lp run one
# configuration each.
SIGNOFF_CHECKS ?= check-floorplan clock-report scan-shift reset-x slvt-share bench-checks views-check \
                  exceptions-report equiv
SIGNOFF_KEEP   ?=

.PHONY: signoff-fse signoff-run

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-fse || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-fse_1200 || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-fse_lanes2 || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-fse_lp || status=1; \
	exit $$status

signoff-fse: final gds views
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-run

# The sign-off command on SIGNOFF_CONFIG, then each of SIGNOFF_CHECKS.
# SIGNOFF_KEEP names built files that the checks take as they are.
signoff-run:
	@mkdir -p $(CHECK_BUILD) $(dir $(SIGNOFF_OUT))
	@echo "signoff run $(SIGNOFF_CONFIG), log in $(CHECK_BUILD)/signoff_run.log"
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT) \
	  > $(CHECK_BUILD)/signoff_run.log 2>&1 || status=1; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(CHECK_BUILD)/signoff_run.log | tail -n 1); \
	case "$$verdict" in "SIGNOFF PASS "*) ;; *) status=1 ;; esac; \
	echo "$${verdict:-no verdict}  signoff run $(SIGNOFF_CONFIG)" > $(CHECK_BUILD)/signoff.rpt; \
	for check in $(SIGNOFF_CHECKS); do \
	  if $(MAKE) --no-print-directory $(SIGNOFF_KEEP) -f $(firstword $(MAKEFILE_LIST)) $$check \
	      > $(CHECK_BUILD)/$$check.log 2>&1; then \
	    echo "PASS  $$check" >> $(CHECK_BUILD)/signoff.rpt; \
	  else \
	    echo "FAIL  $$check, see $(CHECK_BUILD)/$$check.log" >> $(CHECK_BUILD)/signoff.rpt; \
	    status=1; \
	  fi; \
	done; \
	cat $(CHECK_BUILD)/signoff.rpt; \
	exit $$status
