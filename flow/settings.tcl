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
set build_dir        $::env(FLOW_BUILD)

set tech_lef         $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs        [list \
                        $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                        $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master      fakeregfile_128x64
set sram_lef         $platform_dir/lef/$sram_master.lef
set sram_lib         $platform_dir/lib/NLDM/$sram_master.lib

# Slow corner, SS 0.63 V 100 C, in every threshold flavour
set slow_libs        [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{R,L,SL}VT_SS_nldm_*.lib*]]

set dont_use_cells   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *ASYNC* DFFASRHQN*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core holds the cells and SRAMs at the starting utilization. The aspect
# ratio is height over width of the outline.
set utilization      0.53
set aspect_ratio     1.6
set core_margin      1.08
set site_name        asap7sc7p5t
set site_width       0.054
set row_height       0.270

set tap_master       TAPCELL_ASAP7_75t_R
set tap_distance     25

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Two columns of three SRAMs, back to back at the core's centre line. Lane 0
# is the west column (R0, pins west), lane 1 the east column (MY, pins east).
set sram_columns     {{0 R0 west} {1 MY east}}
set sram_lane_regexp {lane[^0-9]*([0-9]+)}
set sram_stack_gap   0.0
set sram_back_gap    0.0
set sram_x_grid      0.054
set sram_y_grid      2.160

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

# South pins, as fractions of the edge
set apb_span         {0.04 0.47}
set south_centre     {scan_en clk rst_n}
set scan_pair_gap    0.432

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
set pdn_sram_m5      {0.120 0.072 1.350 0.600}
set pdn_pin_layer    M9
set pdn_sram_halo    1.0

# Cut pitches that keep the via arrays above M5 inside the deck's spacing
set pdn_cut_m5_m8    {0.078 0.078}
set pdn_cut_m8_m9    {0.114 0.114}

# Extraction values for M8 and M9, which the platform leaves at zero
set rc_m8            8.4e-3
set rc_m9            8.9e-3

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

# Setup slack kept in hand before the clock tree, in ps
set place_setup_margin 10

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set signal_layers    {M2 M7}
set clock_layers     {M4 M7}
set grid_layers      {M8 M9}

# ----------------------------------------------------------------------------
# Stage start
# ----------------------------------------------------------------------------
proc load_stage {odb_file} {
  foreach lib_file [concat $::slow_libs $::sram_lib] {
    read_liberty $lib_file
  }
  read_db $odb_file
  read_sdc $::sdc_file

  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance $::rc_m8 -capacitance 0
  set_layer_rc -layer M9 -resistance $::rc_m9 -capacitance 0
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
}
