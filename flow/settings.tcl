# ============================================================================
# settings.tcl  Layout sizes, layers and margins by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------
set design_name      fse
set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set netlist_file     $::env(FLOW_NETLIST)
set sdc_file         $::env(FLOW_SDC)
set shift_sdc_file   [regsub {_func\.sdc$} $sdc_file _shift.sdc]
set build_dir        $::env(FLOW_BUILD)

set tech_lef         $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs        [list \
                        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master      fakeregfile_128x64
set sram_lef         $platform_dir/lef/$sram_master.lef
set sram_lib         $platform_dir/lib/NLDM/$sram_master.lib

# Slow corner (SS 0.63 V 100 C) for setup and fast corner (FF 0.77 V 0 C) for
# hold, in every threshold flavour. The SRAM has a typical view only, which
# serves both corners.
proc corner_libs {corner} {
  set files {}
  foreach vt {R L SL} {
    foreach group {AO_%s_211120.lib.gz INVBUF_%s_220122.lib.gz OA_%s_211120.lib.gz SEQ_%s_220123.lib SIMPLE_%s_211120.lib.gz} {
      lappend files [format "$::platform_dir/lib/NLDM/asap7sc7p5t_$group" "${vt}VT_${corner}_nldm"]
    }
  }
  return $files
}
set slow_libs        [corner_libs SS]
set fast_libs        [corner_libs FF]

set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *ASYNC* DFFASRHQN*}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# Every stage estimates and extracts with the resistances of the sign-off
# extraction. A routing layer takes the extraction rules' resistance at its
# minimum width (ohm/um), and a cut the value that the sign-off sets (ohm).
# The platform's script gives the capacitances. Its layer resistances lie up
# to 2.2 times above the rules' (M1, M2, M3, M4), and its set_layer_rc -via
# leaves the database's cuts, which the extraction reads, at a thousandth of
# their value, so both are set again here.
set extraction_rules $platform_dir/rcx_patterns.rules
set layer_ohms       {M1 31.287 M2 29.7125 M3 31.287 M4 18.0365 M5 18.9934 M6 11.8795 M7 12.5095 M8 8.44656 M9 8.89465}
set cut_ohms         {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

# Layers whose values estimate unrouted wires, horizontal and vertical
set signal_wire_layers {M2 M3}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core holds the cells and SRAMs at the starting utilization. The aspect
# ratio is height over width of the outline, which is frozen with the RTL.
set utilization       0.53
set aspect_ratio      1.6
set die_width_frozen  111.942
set die_height_frozen 179.010
set core_margin       1.08
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.270

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Three columns of three SRAMs, listed from west to east as lane, orientation
# and the side that the pins face. Every column faces west (R0) into its own
# lane region, so each lane sits between the tap and its SRAM pins: lane 0
# beside the tap strip, lane 2 in the centre next to it, since the two share
# groups 0 and 2 in the readout, and lane 1 in the east. The last column
# closes the core's east edge. SRAMs turned to face east (MY or R180) are not
# used: the router reaches their pins only through vias whose M4 pads come
# too near the SRAM's M4 supply rails.
set sram_columns     {{0 R0 west} {2 R0 west} {1 R0 west}}
set sram_lane_regexp {lane[^0-9]*([0-9]+)}
set sram_stack_gap   0.0

# A column names a lane and takes all of its SRAMs, unless this list gives
# the lane and statistic of each column's SRAMs by the column's name.
set sram_column_members {}
set sram_stat_regexp    {g_stat[^0-9]*([0-9]+)}

# Pitch of the columns back from the east one (um), or 0 to share the width
# that they leave equally among the lane regions
set sram_column_pitch 0

# Gap between a west-facing column and an east-facing one after it, which
# stand back to back (no such pair in this floorplan)
set sram_back_gap    0.0

# The pin edge of each column lies on a grid of 0.144 um, the common pitch of
# the M3 and M5 tracks, at the phase that puts an M3 track 9 nm outside the
# pins and an M5 track on them.
set sram_pin_grid    0.144
set sram_pin_phase   {R0 {0.090 0.0}}
set sram_y_grid      2.160

# The lane regions share the core's width equally, and the westmost one is
# wider by the strip of tap pin flops.
set tap_strip_width  6.0

# 1 holds the tap input flops to that strip in global placement.
set tap_strip_region 0

# Placement region of each lane's cells in global placement, none or
# INCLUSIVE. The regions go before legalization.
set lane_region_type INCLUSIVE

# Registers of each region by name, in the order listed, or by the lane in
# their name when the list is empty
set region_registers {}

# Regions that also take the gates feeding only their registers
set region_load_owned {}

# Share of the core's height above the SRAM stack, for the fit engine, the
# solver and the loop filter
set fit_band_share   0.36

# Rows stop this far from each macro edge, for access to the M4 pins.
set sram_halo        1.08

# Beside the pin edge a strip at reduced density keeps room for the read-data
# registers and the hold buffers that each SRAM input needs at the fast corner.
set sram_lane_width   5.4
set sram_lane_density 0.5

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_side   M4
set pin_layer_south  M5
set pin_size_side    {0.240 0.024}
set pin_size_south   {0.024 0.240}
set pin_pitch_min    0.288
set pin_track_side   {0.012 0.048}
set pin_track_south  {0.012 0.048}

# The tap buses go west in bus, bit, slot order, so that the four slots of a
# bit sit side by side. The other west pins sit at the middle of the span.
set tap_bus_order    {tap_xk_i tap_xm_i tap_xk_q tap_xm_q tap_yk_i tap_ym_i tap_yk_q tap_ym_q}
set tap_slot_bits    10

# Least span of the west pins from the stack's base (um), where the stack
# is too short to take them at the minimum pitch, or 0 for the stack alone
set west_pin_span    0

# South pins, as fractions of the edge
set apb_span         {0.04 0.47}
set south_centre     {scan_en clk rst_n}
set scan_pair_gap    0.432

# The block's centre pins take no account of the scan pair under the middle
# (clk stands 0.192 um from scan_out[7]). 1 keeps them the minimum pitch clear.
set south_centre_clear 0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Width, spacing, pitch and offset of each strap layer, in um. The M8 straps
# sit in the gaps between the M6 pairs, clear of the pads of the M5 to M8 vias.
set pdn_rail_width   0.018
set pdn_m5           {0.120 0.072 5.400 0.300}
set pdn_m6           {0.288 0.096 5.400 0.513}
set pdn_m8           {1.600 1.100 5.400 2.041}
set pdn_m9           {1.600 1.100 5.400 2.700}
set pdn_pin_layer    M9

# The SRAMs draw over ten times the logic's current density. Their M5 straps are
# 0.216 um, which takes three columns of cuts up to M8 and is an odd multiple
# of the M5 minimum width, as the deck requires. Eight rows of cuts are the
# most whose M6 pad stays within the 640 nm maximum width of M6.
set pdn_sram_m5      {0.216 0.072 1.350 0.600}
set pdn_sram_rows    8
set pdn_sram_halo    1.0

# A rail that ends beside an SRAM column gets its own M5 pair when the nearest
# regular strap is farther than the reach from its end. The pair stands the
# inset back from the end (um).
set pdn_edge_reach   1.0
set pdn_edge_inset   0.2

# Cut pitches that keep the via arrays above M5 inside the deck's spacing
set pdn_cut_m5_m8    {0.078 0.078}
set pdn_cut_m8_m9    {0.114 0.114}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains      16

# Chains of each clock, and the share of the south edge that their scan_in and
# scan_out pairs spread over. The APB chain sits among the APB pins.
set scan_groups {
  {clk       0 14  {0.00 1.00}}
  {apb_pclk 15 15  {0.04 0.47}}
}
set scan_flop_map    {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan_out_gate    AND2x2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.66
set place_pad        1

# Every port that switches gets a buffer. A tap input's buffer is the one
# cell allowed between the pin and its flop, so it is the slowest hold
# buffer, and the repairs leave it and its two nets alone. It drives at most
# tap_buffer_reach (um) of the wire, whose delay adds to hold at the fast
# corner.
set tap_port_pattern tap_*
set tap_port_buffer  HB4xp67_ASAP7_75t_R
set tap_buffer_reach 30

# The buffer also stands at least tap_buffer_wire (um) from its flop. The
# wire, about 2 fF, adds some 8 ps to the buffer at the fast corner, where
# hold at the tap inputs is thinnest, and some 15 ps at the slow corner,
# where their setup has over 70 ps to spare.
set tap_buffer_wire  12

# Share of each slew limit (percent) that the electrical repair keeps in hand
# for the routed wires
set slew_margin      20

# Setup slack kept in hand before the clock tree, in ps
set place_setup_margin 10

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters of spare cells for metal-only fixes, laid out after the final
# global placement. Every cluster holds the kinds and counts below and one
# tie cell of each level. An input is held at its non-controlling level, so
# a fix that takes one input leaves the gate passing it: high on the NAND2
# inputs and on the OAI21's B, low on all others, the flops' D, SI and SE
# included. Outputs stay open.
set spare_prefix       spare
set spare_cells {
  SDFHx1_ASAP7_75t_R   3
  NAND2x1_ASAP7_75t_R  2
  NOR2x1_ASAP7_75t_R   2
  INVx1_ASAP7_75t_R    2
  BUFx2_ASAP7_75t_R    1
  AOI22x1_ASAP7_75t_R  1
  OAI21x1_ASAP7_75t_R  1
  XOR2x1_ASAP7_75t_R   1
}
set spare_tie_low      TIELOx1_ASAP7_75t_R
set spare_tie_high     TIEHIx1_ASAP7_75t_R
set spare_high_pins    {NAND2x1_ASAP7_75t_R {A B} OAI21x1_ASAP7_75t_R {B}}

# Largest Manhattan distance (um) from a register to the farthest cell of
# its nearest cluster, and the part of it that the layout of the clusters
# keeps for legalization and for the cluster's own extent
set spare_distance     29
set spare_margin       4

# Clock of the spare flops. The cluster beside the APB pins serves the APB
# end, on its own clock.
set spare_clock        clk
set spare_apb_clock    apb_pclk
set spare_apb_pins     apb_*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# LVT buffers only. Clock wires are set to M5's values instead of the
# platform's default of about 51 ohm/um. The estimate prices the tree's
# trunks by the values of their own layers, so the setting changed no tree
# when it was tried with M6 and M7 values.
set cts_buffers      {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer  BUFx12f_ASAP7_75t_L
set cts_wire_layers  {M5}

# Skew bound of the tree, in ps, below the 30 ps that the port registers may
# lie from the mean arrival, and the slew aimed at on register clock pins at
# the slow corner, which keeps the typical corner under the 60 ps limit
set cts_max_skew     20
set cts_max_slew     60

# Mean arrival (ps) at the registers of clk at the tree stage that delay
# cells at the root make up to, or 0 for the tree as built (the block). The
# cells go in ahead of the root buffer that the tree builder names. There a
# BUFx6f adds about 15 ps, and a BUFx4 or BUFx2 more than 20.
set cts_insertion_target 0
set cts_insertion_cell   BUFx6f_ASAP7_75t_L
set cts_root_name        clkbuf_0_clk

# Sizes that the last root delay cell may take, which it tries in turn, and
# none where the cell stays as above (the block)
set cts_insertion_sizes {}

# Clock gates hung again by arrival after the tree, as pairs of an instance
# pattern and the offset (ps) of their registers' mean from the mean of the
# other registers of clk, none in the block. Each tries the nearest tree
# nets that arrive between the reach and the cell delay (ps) before it needs,
# and each size of wire cell, beside the net's driver or one of the loads
# nearest the gate, within a slew (ps) at the gate's clock pin that leaves
# room for the routed wire. No load of the tapped net may pass that bound
# either, unless it did before.
set cts_branch_offsets    {}
set cts_branch_cells      {BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_branch_max_slew   45
set cts_branch_taps       3
set cts_branch_candidates 10
set cts_branch_passes     3
set cts_branch_cell_delay 8
set cts_branch_reach      60

# Each SRAM's clock pins (25 fF each) get a leaf buffer of their own on the
# register tree, placed beside them on the pin edge. A BUFx12f there drove
# its output to 61 ps of slew at the slow corner, so the leaf is a BUFx16f. It hangs on a tree net
# that arrives at least the buffer's expected delay (ps) before the mean of
# the registers, behind as many delay cells as that takes, at least one and
# up to a limit. The delay cells stand beside the tree net's driver. A leaf
# that comes later than the tolerance (ps) with one delay cell moves up the
# tree.
set sram_clock_pins       {rclk wclk}
set sram_clock_buffer     BUFx16f_ASAP7_75t_L
set sram_clock_delay      30
set sram_clock_delay_cell BUFx2_ASAP7_75t_L
set sram_clock_chain_max  16
set sram_clock_tolerance  15

# The chain's last cell drives the wire to the leaf, up to about 100 um, and
# is sized for it. A BUFx2 there gave the leaf's input up to 117 ps of slew
# at the slow corner.
set sram_clock_wire_cell  BUFx6f_ASAP7_75t_L

# Gated SRAM ports (1 where each clock pin of an SRAM has a clock gate of its
# own, 0 in the block). The gate stands beside its pin and drives it through
# a leaf buffer. An ICGx1 on the pin's 25 fF gave 310 ps of slew at the slow
# corner, and a BUFx8 takes the one pin and its short wire. The gate hangs on
# a tree net through a wire cell beside the net's driver, and the delay cells
# go below it, so that they switch only in the port's enabled cycles. The
# tree net arrives at least the expected delay (ps) of the wire cell, gate
# and leaf before the mean of the registers.
set sram_port_gates 0
set sram_gate_leaf  BUFx8_ASAP7_75t_L
set sram_gate_delay 90

# Margins of the repair after the tree, in ps. Hold is repaired at both
# corners, and the SRAM inputs take the 50 ps hold of the macro's view.
set cts_setup_margin 5
set hold_margin      5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each signal layer's tracks held back in global routing, as the
# platform does, and the setup margin (ps) kept for the detailed routes
set groute_adjustment   0.25
set groute_setup_margin 5

# Detailed routing starts only with no overflow and setup within this many
# ps of met at the slow corner.
set droute_setup_limit  -10

# Filler cells, widest first, so that every row is filled. Each threshold
# flavour has its own, which match the implant of the cells beside them.
set filler_cells     {}
foreach flavour {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Slack (ps) that the ECO keeps beyond the sign-off bar of 0, since the
# router's timer reads hold up to 1 ps better than the sign-off timer on the
# same parasitics, the share of each slew and capacitance limit (percent)
# that its electrical repair keeps in hand, and its most repair rounds
set eco_setup_margin 2
set eco_hold_margin  2
set eco_slew_margin  5
set eco_cap_margin   5
set eco_rounds       3

# Register skew of clk at the slow corner that the ECO trims the clock gates'
# branches to, 0 for none (the block), with the margin below it that it aims
# at, the most changes a pass and passes, and the slew bound (ps) at the
# pins that a trimmed cell drives, which leaves room for the new wire
set eco_skew_limit  0
set eco_skew_margin 2.0
set eco_skew_steps  12
set eco_skew_rounds 2
set eco_skew_slew   50

# Hold buffers that a tap input's buffer may become, fastest first
set eco_tap_buffers  {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set grid_layers      {M8 M9}

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------
# Estimates take the values of set_layer_rc in the session's units (kohm),
# and the extraction reads the database's, in ohm. M8 and M9 carry only the
# grid and get no capacitance.
proc set_resistances {} {
  source $::platform_dir/setRC.tcl
  foreach {layer ohms} $::layer_ohms {
    if {$layer in {M8 M9}} {
      set_layer_rc -layer $layer -resistance [expr {$ohms / 1000.0}] -capacitance 0
    } else {
      set_layer_rc -layer $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  foreach {cut ohms} $::cut_ohms {
    set_layer_rc -via $cut -resistance [expr {$ohms / 1000.0}]
    [[ord::get_db_tech] findLayer $cut] setResistance $ohms
  }
  set_wire_rc -signal -layers $::signal_wire_layers
  set_wire_rc -clock -layers $::cts_wire_layers
}

# ----------------------------------------------------------------------------
# Stage start
# ----------------------------------------------------------------------------
# A stage reads the slow corner alone, or both corners once the clock tree
# is built, so that hold is repaired at the fast one.
proc load_stage {odb_file {corners slow}} {
  if {$corners eq "slow"} {
    foreach lib_file [concat $::slow_libs $::sram_lib] {
      read_liberty $lib_file
    }
  } else {
    define_corners {*}$corners
    foreach lib_file [concat $::slow_libs $::sram_lib] {
      read_liberty -corner slow $lib_file
    }
    foreach lib_file [concat $::fast_libs $::sram_lib] {
      read_liberty -corner fast $lib_file
    }
  }
  read_db $odb_file
  read_sdc $::sdc_file

  set_resistances
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------
# Worst setup at the slow corner and hold at the fast one, as the stage times
# them, for the comparison with the sign-off. A stage that loaded the slow
# corner alone gives setup only.
proc stage_slack {corner delay} {
  set options [list -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {$corner ne ""} {
    lappend options -corner $corner
  }
  set paths [find_timing_paths {*}$options]
  if {![llength $paths]} {
    error "no timed path for $delay at corner '$corner'"
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_stage_figures {stage corners} {
  set channel [open $::build_dir/$stage.figures.rpt w]
  if {$corners eq "slow"} {
    puts $channel [format "%-10s setup slow %8.1f ps" $stage [stage_slack "" max]]
  } else {
    puts $channel [format "%-10s setup slow %8.1f ps  hold fast %8.1f ps" $stage \
      [stage_slack slow max] [stage_slack fast min]]
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# The stages time the functional mode. The shift mode is read over it for the
# scan enable's buffer tree and for hold repair, and the functional
# constraints are then read again. A later SDC cannot take back the
# functional case analysis on scan_en or the false path from scan_in, so
# these go first.
proc load_mode {mode} {
  if {$mode eq "shift"} {
    if {$::shift_sdc_file eq $::sdc_file} {
      error "$::sdc_file: the functional constraints must end in _func.sdc"
    }
    unset_case_analysis [get_ports scan_en]
    unset_path_exceptions -from [get_ports scan_in*]
    read_sdc $::shift_sdc_file
  } elseif {$mode eq "func"} {
    read_sdc $::sdc_file
  } else {
    error "unknown mode $mode"
  }
}

# ----------------------------------------------------------------------------
# Speed grade and derivative
# ----------------------------------------------------------------------------
# A speed grade's or a derivative's settings, by stage, replace the values
# above. FLOW_GRADE names its file, and is empty for the block.
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source $::env(FLOW_GRADE)
}
