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

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call SYNTHESIZE,OUT_DIR,LANES) writes OUT_DIR/fse.v, the reference, the
# stages and the equivalence job
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_INPUTS  := $(SYNTH_SCRIPT) tools/eqcheck/fse.yaml
SYNTHESIZE     = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2)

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
