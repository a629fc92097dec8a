# ============================================================================
# bad_inputs.mk  Bad inputs on which every own check must fail
# ============================================================================

BAD_DIR     ?= build/bad
BAD_SCRIPTS := tests/bad_inputs
BAD_DEF      = $(PYTHON) $(BAD_SCRIPTS)/bad_def.py
BAD_NETLIST  = $(PYTHON) $(BAD_SCRIPTS)/bad_netlist.py
BAD_SRAM    := g_lane[0].u_accum.g_stat[1].u_sram.u_macro
BAD_SPARES  := $(shell sed -n 's/^set spare_prefix  *//p' flow/settings.tcl)
BAD_ECO     ?= build/eco1/flow
BAD_LANES2  ?= build/fse_lanes2
BAD_LP      ?= build/fse_lp
BAD_POWER   ?= build/signoff/fse_lp

.PHONY: bad-inputs bad-checks

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
$(BAD_DIR)/sram_turned/6_place.def: $(FLOW_BUILD)/6_place.odb $(BAD_SCRIPTS)/bad_def.py
	@mkdir -p $(@D)
	$(BAD_DEF) turn --instance '$(BAD_SRAM)' --orient FN $(FLOW_BUILD)/6_place.def $@ > $(@D)/edit.log

$(BAD_DIR)/cell_in_halo/6_place.def: $(FLOW_BUILD)/6_place.odb $(BAD_SCRIPTS)/bad_def.py
	@mkdir -p $(@D)
	$(BAD_DEF) into-halo --cell 'u_tap.start_q$$_DFF_P_' --macro '$(BAD_SRAM)' --distance 0.5 \
	  $(FLOW_BUILD)/6_place.def $@ > $(@D)/edit.log

$(BAD_DIR)/pin_west/6_place.def: $(FLOW_BUILD)/6_place.odb $(BAD_SCRIPTS)/bad_def.py
	@mkdir -p $(@D)
	$(BAD_DEF) pin-edge --pin dly_valid --edge west $(FLOW_BUILD)/6_place.def $@ > $(@D)/edit.log

$(BAD_DIR)/chain_broken_def/6_place.def: $(FLOW_BUILD)/6_place.odb $(BAD_SCRIPTS)/bad_def.py $(BAD_SCRIPTS)/chains.py
	@mkdir -p $(@D)
	$(BAD_DEF) skip-scan-flop --chain 3 --position 2 $(FLOW_BUILD)/6_place.def $@ > $(@D)/edit.log

$(BAD_DIR)/spares_dropped/6_place.def: $(FLOW_BUILD)/6_place.odb $(BAD_SCRIPTS)/bad_def.py
	@mkdir -p $(@D)
	$(BAD_DEF) drop-cluster --prefix $(BAD_SPARES) --cluster 12 $(FLOW_BUILD)/6_place.def $@ > $(@D)/edit.log

# The ECO's routed layout, with chain 2 bypassing its first spare flop
$(BAD_DIR)/spare_unstitched/final.def: $(BAD_ECO)/final.odb $(BAD_SCRIPTS)/bad_def.py $(BAD_SCRIPTS)/chains.py
	@mkdir -p $(@D)
	$(BAD_DEF) unstitch-spare --chain 2 --prefix $(BAD_SPARES) $(BAD_ECO)/final.def $@ > $(@D)/edit.log

$(BAD_DIR)/cells_removed/1_floorplan.def: $(FLOW_BUILD)/1_floorplan.odb $(BAD_SCRIPTS)/bad_def.py
	@mkdir -p $(@D)
	$(BAD_DEF) thin --fraction 0.1 $(FLOW_BUILD)/1_floorplan.def $@ > $(@D)/edit.log

$(BAD_DIR)/utilization_setting/settings.tcl: flow/settings.tcl
	@mkdir -p $(@D)
	sed 's/^set utilization .*/set utilization      0.60/' $< > $@

# The block's settings claiming the minimum pitch on the south edge, and a
# west pin span longer than the block's tap pins take
$(BAD_DIR)/pin_pitch_setting/settings.tcl: flow/settings.tcl
	@mkdir -p $(@D)
	sed 's/^set south_centre_clear .*/set south_centre_clear 1/' $< > $@

$(BAD_DIR)/pin_span_setting/settings.tcl: flow/settings.tcl
	@mkdir -p $(@D)
	sed 's/^set west_pin_span .*/set west_pin_span    120.0/' $< > $@

# The derivative's synthesized netlist with one SRAM left out
$(BAD_DIR)/srams_dropped/fse.v: $(BAD_LANES2)/synth/fse.v
	@mkdir -p $(@D)
	awk '!done && /^ *$(LANES2_SRAM_MASTER) / {done = 1; next} {print}' $< > $@

# Release 1.2's routed layout with one SRAM a row higher, as the reference
# whose SRAM places a respin must keep
$(BAD_DIR)/sram_moved/final.def: $(BAD_ECO)/final.odb $(BAD_SCRIPTS)/bad_def.py
	@mkdir -p $(@D)
	$(BAD_DEF) shift --instance '$(BAD_SRAM)' --dy 270 $(BAD_ECO)/final.def $@ > $(@D)/edit.log

# The respin's RTL with one SRAM write gate's enable unknown whenever the port
# is idle, so that its clock pin is unknown after reset
$(BAD_DIR)/sram_clock_unknown/files.f: $(BAD_LP)/design.json
	@rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r $(BAD_LP)/src/rtl $(@D)/
	sed -i 's/\.en   (wr_en)/.en   (wr_en | 1'"'"'bx)/' $(@D)/rtl/fse_sram.sv
	grep -q "wr_en | 1'bx" $(@D)/rtl/fse_sram.sv
	sed 's|^rtl/|$(@D)/rtl/|' $(BAD_LP)/src/rtl/files.f > $@

# The instance power table of the respin's sign-off, cut in mid-line
$(BAD_DIR)/power_table_cut/instances.tsv: $(BAD_POWER)/power/instances.tsv
	@mkdir -p $(@D)
	head -c 9000000 $< > $@

$(BAD_DIR)/def_cut/6_place.def: $(FLOW_BUILD)/6_place.odb
	@mkdir -p $(@D)
	head -n -50 $(FLOW_BUILD)/6_place.def > $@

$(BAD_DIR)/exception_on_gate/fse_func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	cp constraints/*.sdc $(@D)
	printf '\n# Bad input: a lane clock gate enable cut from timing\nset_false_path -to [get_pins {g_lane[0].u_icg.u_cell/ENA}]\n' \
	  >> $(@D)/fse_common.sdc

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
# Release 1.1's vector folder with a case of the two-lane derivative moved
# out of the derivative's folder into it
$(BAD_DIR)/case_misplaced/cases: $(wildcard tests/cases/* tests/cases/*/* tests/cases/*/*/*)
	@rm -rf $@
	@mkdir -p $(@D)
	cp -r tests/cases $@
	mv $@/lanes2/x_only $@/x_only

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
$(BAD_DIR)/clock_slew/fse_func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	cp constraints/*.sdc $(@D)
	printf '\nset_max_transition 50 -clock_path [all_clocks]\n' >> $(@D)/fse_common.sdc

$(BAD_DIR)/clock_pin_root/final.odb: $(FLOW_BUILD)/final.odb $(BAD_SCRIPTS)/move_clock_pin.tcl
	@mkdir -p $(@D)
	BAD_REGISTER='u_tap.start_q$$_DFF_P_' BAD_DB_IN=$< BAD_DB_OUT=$@ \
	  taskset -c $(CHECK_CPUS) $(PNR) -threads $(CHECK_THREADS) -log $(@D)/edit.log \
	  $(BAD_SCRIPTS)/move_clock_pin.tcl > /dev/null

$(BAD_DIR)/clock_db_cut/final.odb: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	head -c 1000000 $< > $@

# A clock offset 20 ps below the block's own mean insertion at SS and FF, as
# a speed grade whose tree had moved would read against its release
$(BAD_DIR)/clock_offset/offset.txt:
	@mkdir -p $(@D)
	echo "slow 270.2 fast 151.5" > $@

# The respin's register skew limit at SS, read against the block's layout,
# whose tree was built to no such limit and gives 21.6 ps
$(BAD_DIR)/clock_skew/limit.txt:
	@mkdir -p $(@D)
	echo "slow 20.0" > $@

# ----------------------------------------------------------------------------
# Timing exceptions
# ----------------------------------------------------------------------------
# The constraints with one more false path, to the pin register of
# tap_frame_start
$(BAD_DIR)/exception_on_tap/fse_func.sdc: $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	cp constraints/*.sdc $(@D)
	printf '\n# Bad input: a tap pin register cut from timing\nset_false_path -to [get_pins {u_tap.start_q$$_DFF_P_/D}]\n' \
	  >> $(@D)/fse_common.sdc

# ----------------------------------------------------------------------------
# SLVT share, scan shift and reset
# ----------------------------------------------------------------------------
$(BAD_DIR)/slvt_swapped/final.v: $(FLOW_BUILD)/final.odb $(BAD_SCRIPTS)/bad_netlist.py
	@mkdir -p $(@D)
	$(BAD_NETLIST) slvt --share 0.40 $(FLOW_BUILD)/final.v $@ > $(@D)/edit.log

$(BAD_DIR)/slvt_cut/final.v: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	head -n 250000 $(FLOW_BUILD)/final.v > $@

$(BAD_DIR)/slvt_def_cut/final.def: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	head -n 100000 $(FLOW_BUILD)/final.def > $@

$(BAD_DIR)/scan_flop_skipped/final.v: $(FLOW_BUILD)/final.odb $(BAD_SCRIPTS)/bad_netlist.py $(BAD_SCRIPTS)/chains.py
	@mkdir -p $(@D)
	$(BAD_NETLIST) skip-scan-flop --chain 3 --position 2 $(FLOW_BUILD)/final.v $@ > $(@D)/edit.log

$(BAD_DIR)/scan_report_cut/scan_chains.rpt: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	head -n -3 $(FLOW_BUILD)/scan_chains.rpt > $@

$(BAD_DIR)/reset_tied_off/final.v: $(FLOW_BUILD)/final.odb $(BAD_SCRIPTS)/bad_netlist.py $(BAD_SCRIPTS)/chains.py
	@mkdir -p $(@D)
	$(BAD_NETLIST) drop-reset --flop 'u_fit.u_loop.word[0][1]$$_SDFFE_PP0P_' \
	  --reset-flop 'u_fit.unit_rst[6]$$_DFF_P_' --asserted 1 $(FLOW_BUILD)/final.v $@ > $(@D)/edit.log

$(BAD_DIR)/reset_cut/final.v: $(FLOW_BUILD)/final.odb
	@mkdir -p $(@D)
	head -n 250000 $(FLOW_BUILD)/final.v > $@

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# Each case names its bad input and the check with the variables that point
# the check at it. The check's outputs go to the case's folder.
BAD_CASES := sram_turned cell_in_halo pin_west chain_broken_def spares_dropped spare_unstitched cells_removed \
             utilization_setting def_cut clock_slew clock_pin_root clock_db_cut slvt_swapped slvt_cut \
             slvt_def_cut scan_flop_skipped scan_report_cut reset_tied_off reset_cut exception_on_tap \
             clock_offset pin_pitch_setting pin_span_setting srams_dropped sram_moved sram_clock_unknown \
             exception_on_gate power_table_cut case_misplaced clock_skew

BAD_INPUT_sram_turned         := 6_place.def
BAD_INPUT_cell_in_halo        := 6_place.def
BAD_INPUT_pin_west            := 6_place.def
BAD_INPUT_chain_broken_def    := 6_place.def
BAD_INPUT_spares_dropped      := 6_place.def
BAD_INPUT_spare_unstitched    := final.def
BAD_INPUT_cells_removed       := 1_floorplan.def
BAD_INPUT_utilization_setting := settings.tcl
BAD_INPUT_def_cut             := 6_place.def
BAD_INPUT_clock_slew          := fse_func.sdc
BAD_INPUT_clock_pin_root      := final.odb
BAD_INPUT_clock_db_cut        := final.odb
BAD_INPUT_slvt_swapped        := final.v
BAD_INPUT_slvt_cut            := final.v
BAD_INPUT_slvt_def_cut        := final.def
BAD_INPUT_scan_flop_skipped   := final.v
BAD_INPUT_scan_report_cut     := scan_chains.rpt
BAD_INPUT_reset_tied_off      := final.v
BAD_INPUT_reset_cut           := final.v
BAD_INPUT_exception_on_tap    := fse_func.sdc
BAD_INPUT_clock_offset        := offset.txt
BAD_INPUT_pin_pitch_setting   := settings.tcl
BAD_INPUT_pin_span_setting    := settings.tcl
BAD_INPUT_srams_dropped       := fse.v
BAD_INPUT_sram_moved          := final.def
BAD_INPUT_sram_clock_unknown  := files.f
BAD_INPUT_exception_on_gate   := fse_func.sdc
BAD_INPUT_power_table_cut     := instances.tsv
BAD_INPUT_case_misplaced      := cases
BAD_INPUT_clock_skew          := limit.txt

bad_input = $(BAD_DIR)/$(1)/$(BAD_INPUT_$(1))

BAD_RUN_sram_turned         = check-floorplan CHECK_PLACED=$(call bad_input,sram_turned)
BAD_RUN_cell_in_halo        = check-floorplan CHECK_PLACED=$(call bad_input,cell_in_halo)
BAD_RUN_pin_west            = check-floorplan CHECK_PLACED=$(call bad_input,pin_west)
BAD_RUN_chain_broken_def    = check-floorplan CHECK_PLACED=$(call bad_input,chain_broken_def)
BAD_RUN_spares_dropped      = check-floorplan CHECK_PLACED=$(call bad_input,spares_dropped)
BAD_RUN_spare_unstitched    = check-floorplan CHECK_ROUTED=$(call bad_input,spare_unstitched)
BAD_RUN_cells_removed       = check-floorplan CHECK_FLOORPLAN=$(call bad_input,cells_removed)
BAD_RUN_utilization_setting = check-floorplan CHECK_SETTINGS=$(call bad_input,utilization_setting)
BAD_RUN_def_cut             = check-floorplan CHECK_PLACED=$(call bad_input,def_cut)
BAD_RUN_clock_slew          = clock-report CLOCK_CONSTRAINTS=$(BAD_DIR)/clock_slew CLOCK_DIR=$(BAD_DIR)/clock_slew/clock
BAD_RUN_clock_pin_root      = clock-report CLOCK_DB=$(call bad_input,clock_pin_root) CLOCK_DIR=$(BAD_DIR)/clock_pin_root/clock
BAD_RUN_clock_db_cut        = clock-report CLOCK_DB=$(call bad_input,clock_db_cut) CLOCK_DIR=$(BAD_DIR)/clock_db_cut/clock
BAD_RUN_slvt_swapped        = slvt-share SLVT_LAYOUT=$(call bad_input,slvt_swapped) CHECK_BUILD=$(BAD_DIR)/slvt_swapped/checks
BAD_RUN_slvt_cut            = slvt-share SLVT_LAYOUT=$(call bad_input,slvt_cut) CHECK_BUILD=$(BAD_DIR)/slvt_cut/checks
BAD_RUN_slvt_def_cut        = slvt-share SLVT_LAYOUT=$(call bad_input,slvt_def_cut) CHECK_BUILD=$(BAD_DIR)/slvt_def_cut/checks
BAD_RUN_scan_flop_skipped   = scan-shift SCAN_NETLIST=$(call bad_input,scan_flop_skipped) CHECK_BUILD=$(BAD_DIR)/scan_flop_skipped/checks
BAD_RUN_scan_report_cut     = scan-shift SCAN_CHAINS=$(call bad_input,scan_report_cut) CHECK_BUILD=$(BAD_DIR)/scan_report_cut/checks
BAD_RUN_reset_tied_off      = reset-x RESET_NETLIST=$(call bad_input,reset_tied_off) CHECK_BUILD=$(BAD_DIR)/reset_tied_off/checks
BAD_RUN_reset_cut           = reset-x RESET_NETLIST=$(call bad_input,reset_cut) CHECK_BUILD=$(BAD_DIR)/reset_cut/checks
BAD_RUN_exception_on_tap    = exceptions-report EXC_CONSTRAINTS=$(BAD_DIR)/exception_on_tap \
                              EXC_DIR=$(BAD_DIR)/exception_on_tap/exceptions
BAD_RUN_exception_on_gate   = exceptions-report EXC_CONSTRAINTS=$(BAD_DIR)/exception_on_gate \
                              EXC_DIR=$(BAD_DIR)/exception_on_gate/exceptions
BAD_RUN_power_table_cut     = power-groups POWER_LEVEL=$(BAD_POWER) POWER_INSTANCES=$(call bad_input,power_table_cut)
BAD_RUN_clock_offset        = clock-report CLOCK_OFFSET="$$(cat $(call bad_input,clock_offset))" \
                              CLOCK_DIR=$(BAD_DIR)/clock_offset/clock
BAD_RUN_clock_skew          = clock-report CLOCK_SKEW_LIMIT="$$(cat $(call bad_input,clock_skew))" \
                              CLOCK_MODES=func CLOCK_CORNERS=slow CLOCK_DIR=$(BAD_DIR)/clock_skew/clock

BAD_RUN_pin_pitch_setting   = check-floorplan CHECK_SETTINGS=$(call bad_input,pin_pitch_setting)
BAD_RUN_pin_span_setting    = check-floorplan CHECK_SETTINGS=$(call bad_input,pin_span_setting)
BAD_RUN_srams_dropped       = fse_lanes2-srams LANES2_SRAMS_SYNTH=$(call bad_input,srams_dropped)
BAD_RUN_sram_moved          = check-floorplan CHECK_SRAM_REFERENCE=$(call bad_input,sram_moved)
BAD_RUN_sram_clock_unknown  = reset-x RESET_RTL=$(call bad_input,sram_clock_unknown) \
                              CHECK_BUILD=$(BAD_DIR)/sram_clock_unknown/checks
BAD_RUN_case_misplaced      = cases-check CASES_DIR=$(call bad_input,case_misplaced)

bad-inputs: $(foreach case,$(BAD_CASES),$(call bad_input,$(case)))

# Every case runs. The target fails when a check passes on its bad input, or
# when a case gives no result.
bad-checks: bad-inputs
	@rm -f $(BAD_DIR)/bad_checks.rpt
	@status=0; \
	$(foreach case,$(BAD_CASES),sh $(BAD_SCRIPTS)/expect_fail.sh $(case) $(BAD_DIR)/$(case)/check.log \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(BAD_RUN_$(case)) \
	  >> $(BAD_DIR)/bad_checks.rpt || status=1;) \
	cat $(BAD_DIR)/bad_checks.rpt; \
	exit $$status
