# ============================================================================
# fse_lp.mk  Low-power respin: release 1.2 with gated SRAM clocks
# ============================================================================

LP_DIR      := build/fse_lp
LP_SRC      := $(LP_DIR)/src
LP_FLOW     := $(LP_DIR)/flow
LP_PATCH    := eco/fse_lp.patch
LP_CONFIG   := signoff/fse_lp.toml
LP_SETTINGS := flow/fse_lp.tcl
LP_SDC      := constraints/fse_func.sdc
LP_SDC_FILES := constraints/fse_common.sdc constraints/fse_func.sdc constraints/fse_shift.sdc

# Mean insertion delay of clk in release 1.2 at the slow and fast corners, by
# the clock report of run S7, which the chip's clock offset equals
LP_CLOCK_OFFSET := slow 290.2 fast 171.5

# Register skew of clk at the slow corner that the respin's tree is built to
LP_CLOCK_SKEW_LIMIT := slow 20.0

.PHONY: fse_lp-src fse_lp-bench fse_lp-mutants fse_lp-ci fse_lp-synth fse_lp-equiv fse_lp-floorplan \
        fse_lp-place fse_lp-groute fse_lp fse_lp-gds fse_lp-picture fse_lp-views fse_lp-views-update \
        fse_lp-release-notes fse_lp-check fse_lp-gate-copies signoff-fse_lp

# ----------------------------------------------------------------------------
# Sources: release 1.2's with the respin's patch
# ----------------------------------------------------------------------------
# The respin runs release 1.2's vectors and workload unchanged.
$(LP_DIR)/src.md5: $(ECO1_DIR)/src.md5 FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO1_DIR)/src.md5 $(LP_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_DIR)/design.json: $(LP_DIR)/src.md5 $(ECO1_DIR)/design.json scripts/eco_design.py \
                       scripts/grade_design.py $(LP_SETTINGS)
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(ECO1_SRC)/. $(LP_SRC)/
	patch -p1 -s -d $(LP_SRC) < $(LP_PATCH)
	$(PYTHON) scripts/eco_design.py --source $(LP_SRC) --out $@.copy
	$(PYTHON) scripts/grade_design.py --design $@.copy --period-ns 0.889 --sdc $(LP_SDC) \
	  --settings $(LP_SETTINGS) --out $@
	rm $@.copy

$(LP_DIR)/files.f: $(LP_DIR)/design.json
	sed 's|^rtl/|$(LP_SRC)/rtl/|' $(LP_SRC)/rtl/files.f > $@

fse_lp-src: eco1-src $(LP_DIR)/design.json $(LP_DIR)/files.f

fse_lp-bench: fse_lp-src
	$(SIGNOFF) run $(LP_CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/fse_lp_bench

fse_lp-mutants: fse_lp-src
	$(SIGNOFF) run $(LP_CONFIG) -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/fse_lp_mutants

fse_lp-ci: fse_lp-bench

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(LP_DIR)/synth/inputs.md5: $(LP_DIR)/files.f FORCE
	@mkdir -p $(@D)
	@md5sum $(LP_DIR)/files.f $$(grep -v '^//' $(LP_DIR)/files.f) $(LP_SDC_FILES) $(SYNTH_INPUTS) > $@.new
	@echo "LANES $(LANES)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LP_DIR)/synth/fse.v: $(LP_DIR)/synth/inputs.md5
	$(call SYNTHESIZE,$(LP_DIR)/synth,$(LANES),$(LP_DIR)/files.f,$(LP_SDC))

fse_lp-synth: $(LP_DIR)/synth/fse.v

fse_lp-equiv: $(LP_DIR)/synth/fse.v
	$(call PROVE,$(LP_DIR)/synth)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The flow's own stages and rules, pointed at the respin's folder, netlist
# and settings
LP_VARS = FLOW_BUILD=$(LP_FLOW) FLOW_NETLIST=$(LP_DIR)/synth/fse.v FLOW_SDC=$(LP_SDC) \
          FLOW_SDC_FILES="$(LP_SDC_FILES)" FLOW_GRADE=$(LP_SETTINGS) FLOW_RTL=$(LP_DIR)/files.f
LP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(LP_VARS)

fse_lp-floorplan: fse_lp-synth
	$(LP_MAKE) $(LP_FLOW)/1_floorplan.odb

fse_lp-place: fse_lp-synth
	$(LP_MAKE) place

fse_lp-groute: fse_lp-synth
	$(LP_MAKE) groute

fse_lp: fse_lp-synth
	$(LP_MAKE) final

fse_lp-gds: fse_lp
	$(LP_MAKE) gds

fse_lp-picture: fse_lp
	$(LP_MAKE) routed-picture

# The routed layout with the SRAM port gates, their wire cells, delay cells
# and leaves, and the wire cells of the branches hung by arrival marked, and
# the README's copy at 320 pixels in 256 colours
$(LP_FLOW)/port_gates.txt: $(LP_FLOW)/final.odb
	sed -n '/^COMPONENTS/,/^END COMPONENTS/s/^ *- \([^ ]*\(u_read_gate\|u_write_gate\|sram_gate_\|clock_branch_\)[^ ]*\) .*/\1/p' \
	  $(LP_FLOW)/final.def > $@
	@test -s $@ || { echo "no SRAM port gates in $(LP_FLOW)/final.def"; exit 1; }

$(LP_FLOW)/gates.png: $(LP_FLOW)/port_gates.txt flow/picture.tcl
	$(FLOW_ENV) $(LP_VARS) FLOW_PICTURE_DEF=$(LP_FLOW)/final.def FLOW_PICTURE=$@ FLOW_PICTURE_WIDTH=600 \
	  FLOW_PICTURE_LAYERS="M2 M3 M4 M5 M6 M7" FLOW_PICTURE_MARK=$(LP_FLOW)/port_gates.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_splash flow/picture.tcl > $(LP_FLOW)/gates_png.log 2>&1

doc/fse_lp_layout.png: $(LP_FLOW)/gates.png
	convert $< -resize 320x -colors 256 $@

fse_lp-views: fse_lp-gds
	$(LP_MAKE) VIEWS_DIR=$(LP_DIR)/views views

# The abstract and timing models of release 1.6 are committed in views/fse_lp.
fse_lp-views-update: fse_lp-views
	@mkdir -p views/fse_lp
	cp $(addprefix $(LP_DIR)/views/,fse.lef fse_slow.lib fse_typical.lib fse_fast.lib) views/fse_lp/

fse_lp-release-notes: fse_lp-views
	$(LP_MAKE) VIEWS_DIR=$(LP_DIR)/views RELEASE_CHECKSUMS=doc/release_checksums_1_6.rst release-notes

# ----------------------------------------------------------------------------
# Gate checks on hand-made copies
# ----------------------------------------------------------------------------
# Each copy of the respin's RTL breaks one gate, and the internal checks must
# report it in the named run: an SRAM write gate held open, a read register
# gate open in the cycle of the read instead of the cycle after, one that
# misses the first sweep's clear, an SRAM write gate open in reset, and the
# lane gates open for the whole fit as in release 1.2. The reset copy names
# the core reset by its path in the testbench, which only the simulator reads.
LP_COPIES   := $(LP_DIR)/gate_copies
LP_COPY_RUN := windows

LP_COPY_FILE_sram_gate_open    := rtl/fse_sram.sv
LP_COPY_EDIT_sram_gate_open    := s/\.en   (wr_en)/.en   (1'"'"'b1)/
LP_COPY_MESSAGE_sram_gate_open := write clock edges in a cycle with the write enable at 0

LP_COPY_FILE_word_gate_early    := rtl/fse_accum.sv
LP_COPY_EDIT_word_gate_early    := s/\.en   (read_done | m3_clear)/.en   (sram_rd_en | (m2_valid \& m2_first))/
LP_COPY_MESSAGE_word_gate_early := read register edges in a cycle that

LP_COPY_FILE_word_gate_no_clear    := rtl/fse_accum.sv
LP_COPY_EDIT_word_gate_no_clear    := s/\.en   (read_done | m3_clear)/.en   (read_done)/
LP_COPY_MESSAGE_word_gate_no_clear := 0 read register edges in a cycle that follows a read or clears

LP_COPY_FILE_sram_gate_reset    := rtl/fse_sram.sv
LP_COPY_EDIT_sram_gate_reset    := s/\.en   (wr_en)/.en   (wr_en | fse_tb.dut.core_rst)/
LP_COPY_MESSAGE_sram_gate_reset := write clock edges in a cycle with the write enable at 0

LP_COPY_FILE_lane_gate_open    := rtl/fse.sv
LP_COPY_EDIT_lane_gate_open    := s/lane_gate_en = core_rst | lane_busy;/lane_gate_en = core_rst | lane_busy | fit_busy;/
LP_COPY_MESSAGE_lane_gate_open := of the last beat, after its write

# One copy: the edit must change its file, the internal checks must fail the
# run, and the failure must name the broken gate.
define lp_gate_copy
dir=$(LP_COPIES)/$(1); rm -rf $$dir; mkdir -p $$dir; cp -r $(LP_SRC)/rtl $$dir/; \
	sed -i '$(LP_COPY_EDIT_$(1))' $$dir/$(LP_COPY_FILE_$(1)); \
	if cmp -s $$dir/$(LP_COPY_FILE_$(1)) $(LP_SRC)/$(LP_COPY_FILE_$(1)); then \
	  echo "FAIL $(1): the edit changed nothing"; exit 1; \
	fi; \
	sed 's|^rtl/|'$$dir'/rtl/|' $(LP_SRC)/rtl/files.f > $$dir/files.f; \
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench-checks BENCH_DESIGN=$(LP_DIR)/design.json \
	     BENCH_FILES=$$dir/files.f BENCH_TB=$(LP_SRC)/tb BENCH_ONLY=$(LP_COPY_RUN) CHECKS_DIR=$$dir/checks \
	     > $$dir/bench.log 2>&1; then \
	  echo "FAIL $(1): the internal checks passed"; exit 1; \
	fi; \
	if grep -q -- '$(LP_COPY_MESSAGE_$(1))' $$dir/checks/$(LP_COPY_RUN).log; then \
	  echo "PASS $(1): $$(grep -m1 -- '$(LP_COPY_MESSAGE_$(1))' $$dir/checks/$(LP_COPY_RUN).log | sed 's/^ *//')"; \
	else \
	  echo "FAIL $(1): no report of the broken gate in $$dir/checks/$(LP_COPY_RUN).log"; exit 1; \
	fi
endef

fse_lp-gate-copies: fse_lp-src
	@$(call lp_gate_copy,sram_gate_open)
	@$(call lp_gate_copy,word_gate_early)
	@$(call lp_gate_copy,word_gate_no_clear)
	@$(call lp_gate_copy,sram_gate_reset)
	@$(call lp_gate_copy,lane_gate_open)

# ----------------------------------------------------------------------------
# Own checks on the respin's layout
# ----------------------------------------------------------------------------
LP_CHECKS := check-floorplan clock-report scan-shift reset-x slvt-share bench-checks views-check \
             exceptions-report fse_lp-equiv
LP_CHECK_VARS = \
  CHECK_BUILD=$(LP_DIR)/checks CLOCK_OFFSET="$(LP_CLOCK_OFFSET)" \
  CLOCK_SKEW_LIMIT="$(LP_CLOCK_SKEW_LIMIT)" CHECK_SRAM_REFERENCE=$(ECO1_FLOW)/final.def \
  RESET_RTL=$(LP_DIR)/files.f \
  BENCH_DESIGN=$(LP_DIR)/design.json BENCH_FILES=$(LP_DIR)/files.f BENCH_TB=$(LP_SRC)/tb \
  CHECKS_DIR=$(LP_DIR)/bench-checks \
  VIEWS_DIR=$(LP_DIR)/views

# One own check on the respin's layout, for example make fse_lp-check CHECK=scan-shift
fse_lp-check:
	@$(LP_MAKE) $(LP_CHECK_VARS) $(CHECK)

# ----------------------------------------------------------------------------
# Sign-off of the respin
# ----------------------------------------------------------------------------
signoff-fse_lp: fse_lp-src fse_lp-views
	@$(LP_MAKE) $(LP_CHECK_VARS) SIGNOFF_CONFIG=$(LP_CONFIG) \
	  SIGNOFF_OUT=build/signoff/fse_lp SIGNOFF_CHECKS="$(LP_CHECKS)" signoff-run
