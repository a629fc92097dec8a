# ============================================================================
# macros.tcl  SRAM columns, halos and buffer strips
# ============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set core_y2 [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# SRAMs by lane
# ----------------------------------------------------------------------------
array unset lane_srams
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_lane_regexp [$inst getName] -> lane]} {
    error "SRAM [$inst getName] has no lane index in its name"
  }
  lappend lane_srams($lane) [$inst getName]
}
if {[llength [array names lane_srams]] != [llength $sram_columns]} {
  error "found SRAMs of lanes [lsort [array names lane_srams]], expected one column for each of [llength $sram_columns] lanes"
}

set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width  [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]

# ----------------------------------------------------------------------------
# Columns
# ----------------------------------------------------------------------------
# The east column starts at the core's centre line and the west column ends
# at it, on the site grid. The stack's base sits on a multiple of the row
# height and the M4 pitch, which keeps every SRAM pin on an M4 track.
set centre_x [expr {($core_x1 + $core_x2) / 2.0}]
set centre_y [expr {($core_y1 + $core_y2) / 2.0}]
set east_x [expr {ceil(($centre_x + $sram_back_gap / 2.0) / $sram_x_grid) * $sram_x_grid}]
set west_x [expr {floor(($centre_x - $sram_back_gap / 2.0 - $sram_width) / $sram_x_grid) * $sram_x_grid}]

set rows_per_column [llength $lane_srams([lindex [lsort [array names lane_srams]] 0])]
set stack_height [expr {$rows_per_column * $sram_height + ($rows_per_column - 1) * $sram_stack_gap}]
set stack_y [expr {round(($centre_y - $stack_height / 2.0) / $sram_y_grid) * $sram_y_grid}]

foreach column $sram_columns {
  lassign $column lane orientation side
  if {![info exists lane_srams($lane)]} {
    error "no SRAMs found for lane $lane"
  }
  set x [expr {$side eq "west" ? $west_x : $east_x}]
  set y $stack_y
  foreach name [lsort -dictionary $lane_srams($lane)] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "SRAM %-40s lane %s  %-2s at (%.3f, %.3f)" $name $lane $orientation $x $y]
    set y [expr {$y + $sram_height + $sram_stack_gap}]
  }
}

# ----------------------------------------------------------------------------
# Buffer strips
# ----------------------------------------------------------------------------
set stack_top [expr {$stack_y + $stack_height}]
set west_pins_x [expr {$west_x - $sram_halo}]
set east_pins_x [expr {$east_x + $sram_width + $sram_halo}]
create_blockage \
  -region [list [expr {$west_pins_x - $sram_lane_width}] $stack_y $west_pins_x $stack_top] \
  -max_density [expr {round(100 * $sram_lane_density)}]
create_blockage \
  -region [list $east_pins_x $stack_y [expr {$east_pins_x + $sram_lane_width}] $stack_top] \
  -max_density [expr {round(100 * $sram_lane_density)}]
