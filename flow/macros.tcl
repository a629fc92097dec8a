# ============================================================================
# macros.tcl  SRAM columns, lane regions and buffer strips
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
# Columns and lane regions
# ----------------------------------------------------------------------------
# From west to east, a column facing west follows its lane region and one
# facing east precedes it, so a west-facing column and an east-facing one
# after it stand back to back. The regions share the width that the columns
# leave, the westmost one with the tap strip on top.
set items {}
foreach column $sram_columns {
  lassign $column lane orientation side
  if {![info exists lane_srams($lane)]} {
    error "no SRAMs found for lane $lane"
  }
  if {$side eq "west"} {
    lappend items [list region $lane] [list column $lane $orientation $side]
  } else {
    lappend items [list column $lane $orientation $side] [list region $lane]
  }
}

set back_gaps 0
for {set index 1} {$index < [llength $items]} {incr index} {
  if {[lindex $items $index-1 0] eq "column" && [lindex $items $index 0] eq "column"} {
    incr back_gaps
  }
}
set column_count [llength $sram_columns]
set region_width [expr {(($core_x2 - $core_x1) - $column_count * $sram_width \
  - $back_gaps * $sram_back_gap - $tap_strip_width) / $column_count}]
if {$region_width < 2 * $sram_halo + $sram_lane_width} {
  error [format "lane regions of %.2f um leave no room beside the SRAM pins" $region_width]
}

set rows_per_column [llength $lane_srams([lindex [lsort [array names lane_srams]] 0])]
set stack_height [expr {$rows_per_column * $sram_height + ($rows_per_column - 1) * $sram_stack_gap}]

# The stack's top leaves the fit band free. Its base sits on a multiple of
# the row height and the M4 pitch, which keeps every SRAM pin on an M4 track.
set stack_top [expr {$core_y2 - $fit_band_share * ($core_y2 - $core_y1)}]
set stack_y [expr {round(($stack_top - $stack_height) / $sram_y_grid) * $sram_y_grid}]
set stack_top [expr {$stack_y + $stack_height}]

array unset lane_region
set x $core_x1
set previous ""
set pin_edges {}
foreach item $items {
  set kind [lindex $item 0]
  if {$kind eq "region"} {
    set lane [lindex $item 1]
    set region_x1 $x
    if {$previous eq ""} {
      set region_x1 [expr {$x + $tap_strip_width}]
    }
    set x [expr {$region_x1 + $region_width}]
    set lane_region($lane) [list $region_x1 $x]
    set previous region
    continue
  }

  lassign $item kind lane orientation side
  if {$previous eq "column"} {
    set x [expr {$x + $sram_back_gap}]
  }
  lassign [dict get $sram_pin_phase $orientation] phase y_offset
  set pin_x [expr {$side eq "west" ? $x : $x + $sram_width}]
  # A column that closes the core's east edge stands as near to it as the
  # grid allows. A sliver of rows narrower than one site must be left there.
  if {$item eq [lindex $items end] && $side eq "west"} {
    set pin_x [expr {$phase + floor(($core_x2 - $sram_width - $phase) / $sram_pin_grid + 1e-6) * $sram_pin_grid}]
    if {$core_x2 - ($pin_x + $sram_width) >= $site_width} {
      error [format "the east column leaves a row sliver of %.3f um; change the core width" \
        [expr {$core_x2 - ($pin_x + $sram_width)}]]
    }
  } elseif {$previous eq "column"} {
    set pin_x [expr {$phase + ceil(($pin_x - $phase) / $sram_pin_grid - 1e-6) * $sram_pin_grid}]
  } else {
    set pin_x [expr {$phase + floor(($pin_x - $phase) / $sram_pin_grid + 1e-6) * $sram_pin_grid}]
  }
  set x [expr {$side eq "west" ? $pin_x : $pin_x - $sram_width}]
  if {$side eq "west"} {
    lset lane_region($lane) 1 $x
  }
  set y [expr {$stack_y + $y_offset}]
  foreach name [lsort -dictionary $lane_srams($lane)] {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "SRAM %-40s lane %s  %-2s pins %-4s at (%.3f, %.3f)" $name $lane $orientation $side $x $y]
    set y [expr {$y + $sram_height + $sram_stack_gap}]
  }
  if {$side eq "west"} {
    lappend pin_edges [list [expr {$x - $sram_halo - $sram_lane_width}] [expr {$x - $sram_halo}]]
  } else {
    lappend pin_edges [list [expr {$x + $sram_width + $sram_halo}] [expr {$x + $sram_width + $sram_halo + $sram_lane_width}]]
  }
  set x [expr {$x + $sram_width}]
  set previous column
}
puts [format "SRAM stack %.3f to %.3f um, lane regions %.2f um wide" $stack_y $stack_top $region_width]

# ----------------------------------------------------------------------------
# Buffer strips
# ----------------------------------------------------------------------------
foreach edge $pin_edges {
  lassign $edge strip_x1 strip_x2
  create_blockage \
    -region [list $strip_x1 $stack_y $strip_x2 $stack_top] \
    -max_density [expr {round(100 * $sram_lane_density)}]
}

# ----------------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------------
# Each lane's cells are held to its region beside the stack, so that a lane's
# products stay at its own SRAM pins and do not crowd a neighbour's region on
# the way from the tap. Synthesis names only the registers and clock gates,
# so a gate belongs to a lane when the registers of that lane alone reach it.
# The regions steer global placement only, and placement removes them before
# legalization.
proc lane_of {inst} {
  if {[regexp {^g_lane\[([0-9]+)\]\.} [string map {\\ {}} [$inst getName]] -> lane]} {
    return $lane
  }
  return ""
}

proc gate_owners {block} {
  array set owner {}
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set lane [lane_of $inst]
      set owner($inst) [expr {$lane eq "" ? 1 << 8 : 1 << $lane}]
      lappend pending $inst
    }
  }
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      set mask $owner($inst)
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set gate [$load getInst]
          set master [$gate getMaster]
          if {![$load isInputSignal] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          set old [expr {[info exists owner($gate)] ? $owner($gate) : 0}]
          if {($old | $mask) != $old} {
            set owner($gate) [expr {$old | $mask}]
            lappend next $gate
          }
        }
      }
    }
    set pending $next
  }
  return [array get owner]
}

if {$lane_region_type ne "none"} {
  array set owner [gate_owners $block]
  foreach lane [lsort [array names lane_region]] {
    lassign $lane_region($lane) region_x1 region_x2
    set region [odb::dbRegion_create $block "lane_$lane"]
    $region setRegionType $lane_region_type
    odb::dbBox_create $region \
      [ord::microns_to_dbu $region_x1] [ord::microns_to_dbu $core_y1] \
      [ord::microns_to_dbu $region_x2] [ord::microns_to_dbu $stack_top]
    set group [odb::dbGroup_create $region "lane_${lane}_cells"]
    set area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        set member [expr {[lane_of $inst] eq $lane}]
      } else {
        set member [expr {[info exists owner($inst)] && $owner($inst) == (1 << $lane)}]
      }
      if {$member} {
        $group addInst $inst
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      }
    }
    puts [format "Lane %s region %.3f to %.3f um, %d cells of %.1f um2" $lane $region_x1 $region_x2 \
      [llength [$group getInsts]] $area]
  }
}
