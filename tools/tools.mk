# ============================================================================
# tools.mk  tool commands and their fixed options
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH  := gatesyn
PNR    := laypnr -no_init -no_splash -exit
SIM    := poppy sim
EQUIV  := eqcheck

# Router commands that the layout scripts call through hook procs
PNR_HOOKS := tools/hooks/routed.tcl

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The simulator runs in four states, so every register starts unknown.
SIM_THREADS ?= 3
SIM_OPTIONS  = --threads $(SIM_THREADS) --timescale 1ns/1ps

# $(call SIMULATE_RTL,TOP,SOURCES,FILE_LIST[,ARGS]) runs testbench TOP on the
# sources and the RTL that FILE_LIST names, with plusargs ARGS.
SIMULATE_RTL   = $(SIM) $(SIM_OPTIONS) $(2) -f $(3) --top $(1) $(4)

# $(call SIMULATE_GATES,TOP,SOURCES,CELL_MODELS[,ARGS]) runs testbench TOP on a
# netlist among SOURCES. Cell models are read as libraries, so only the cells
# in use are built, and their specify blocks are left out.
SIMULATE_GATES = $(SIM) $(SIM_OPTIONS) -nospecify $(2) $(addprefix -v ,$(3)) --top $(1) $(4)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Tcl that the view sessions source after the parasitics are read, so that
# the timing models are timed as sign-off times the block
PNR_VIEWS_HOOK := tools/views_timing.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call SYNTHESIZE,OUT_DIR,LANES[,FILE_LIST[,SDC]]) writes OUT_DIR/fse.v, the
# reference, the stages and the equivalence job, from the RTL that FILE_LIST
# names (default rtl/files.f), under the functional constraints SDC (default
# constraints/fse_func.sdc)
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_INPUTS  := $(SYNTH_SCRIPT) tools/eqcheck/fse.yaml
SYNTHESIZE     = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call PROVE,OUT_DIR) proves OUT_DIR/fse.v against the RTL. The checker
# refuses paths through a link and inputs in its own folder, so it runs from
# the real parent of OUT_DIR.
PROVE          = cd $$(realpath $(dir $(1))) && $(EQUIV) --config $(notdir $(1))/eqcheck.yaml

# $(call PROVE_LAYOUT,NETLIST,OUT_DIR,LANES[,FILE_LIST]) proves a layout
# netlist with its scan chains against the RTL at LANES (the sources of
# FILE_LIST, default rtl/files.f). scan_en is held at 0, and scan_out is taken
# off the reference and off a copy of the netlist in OUT_DIR.
PROVE_LAYOUT   = mkdir -p $(2) && \
                 python3 tools/eqcheck/drop_ports.py --top fse --port scan_out $(1) $(2)/fse.v && \
                 $(SYNTH) tools/eqcheck/layout_ref.tcl $(2) $(3) $(4) && \
                 cd $$(realpath $(dir $(2))) && $(EQUIV) --config $(notdir $(2))/eqcheck.yaml
