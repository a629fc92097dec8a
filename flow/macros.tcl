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
# SRAMs by column
# ----------------------------------------------------------------------------
# A column takes every SRAM of its lane, or where sram_column_members lists
# them, the SRAMs of the lanes and statistics given there.
proc column_of {lane stat} {
  foreach {key members} $::sram_column_members {
    if {[lsearch -exact $members [list $lane $stat]] >= 0} {
      return $key
    }
  }
  return ""
}

array unset column_srams
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_lane_regexp [$inst getName] -> lane]} {
    error "SRAM [$inst getName] has no lane index in its name"
  }
  if {![llength $sram_column_members]} {
    lappend column_srams($lane) [$inst getName]
    continue
  }
  if {![regexp $sram_stat_regexp [$inst getName] -> stat]} {
    error "SRAM [$inst getName] has no statistic index in its name"
  }
  set key [column_of $lane $stat]
  if {$key eq ""} {
    error "SRAM [$inst getName] of lane $lane, statistic $stat, belongs to no column"
  }
  lappend column_srams($key) [$inst getName]
}
if {[llength [array names column_srams]] != [llength $sram_columns]} {
  error "found SRAMs of columns [lsort [array names column_srams]], expected [llength $sram_columns] columns"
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
  if {![info exists column_srams($lane)]} {
    error "no SRAMs found for column $lane"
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

set rows_per_column [llength $column_srams([lindex [lsort [array names column_srams]] 0])]
set stack_height [expr {$rows_per_column * $sram_height + ($rows_per_column - 1) * $sram_stack_gap}]

# The stack's top leaves the fit band free. Its base sits on a multiple of
# the row height and the M4 pitch, which keeps every SRAM pin on an M4 track.
set stack_top [expr {$core_y2 - $fit_band_share * ($core_y2 - $core_y1)}]
set stack_y [expr {round(($stack_top - $stack_height) / $sram_y_grid) * $sram_y_grid}]
set stack_top [expr {$stack_y + $stack_height}]

# Columns at a fixed pitch stand back from the east one, which closes the
# core's east edge, so that each lies under a column of the chip's contacts.
set column_pin_x {}
if {$sram_column_pitch > 0} {
  foreach column $sram_columns {
    if {[lindex $column 2] ne "west"} {
      error "columns at a fixed pitch must all face west"
    }
  }
  set phase [lindex [dict get $sram_pin_phase [lindex $sram_columns end 1]] 0]
  set east_x [expr {$phase + floor(($core_x2 - $sram_width - $phase) / $sram_pin_grid + 1e-6) * $sram_pin_grid}]
  for {set index 0} {$index < $column_count} {incr index} {
    lappend column_pin_x [expr {$east_x - ($column_count - 1 - $index) * $sram_column_pitch}]
  }
}

array unset lane_region
set x $core_x1
set previous ""
set pin_edges {}
set column_index 0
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
  if {[llength $column_pin_x]} {
    set pin_x [lindex $column_pin_x $column_index]
  }
  incr column_index
  set x [expr {$side eq "west" ? $pin_x : $pin_x - $sram_width}]
  if {$side eq "west"} {
    lset lane_region($lane) 1 $x
  }
  set y [expr {$stack_y + $y_offset}]
  foreach name [lsort -dictionary $column_srams($lane)] {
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
foreach lane [lsort [array names lane_region]] {
  lassign $lane_region($lane) region_x1 region_x2
  if {$region_x2 - $region_x1 < 2 * $sram_halo + $sram_lane_width} {
    error [format "region %s of %.2f um leaves no room beside the SRAM pins" $lane [expr {$region_x2 - $region_x1}]]
  }
}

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
  set name [string map {\\ {}} [$inst getName]]
  if {![llength $::region_registers]} {
    if {[regexp {^g_lane\[([0-9]+)\]\.} $name -> lane]} {
      return $lane
    }
    return ""
  }
  foreach {key pattern} $::region_registers {
    if {[regexp $pattern $name]} {
      return $key
    }
  }
  return ""
}

# Owner bit of each region: the lane's index, or the region's place in
# region_registers
proc region_bit {key} {
  if {![llength $::region_registers]} {
    return [expr {1 << $key}]
  }
  return [expr {1 << ([lsearch -exact [dict keys $::region_registers] $key])}]
}

# Owners pass forward from the registers' outputs, or with "loads" backward
# from their inputs to the gates that feed them.
proc gate_owners {block {direction drivers}} {
  array set owner {}
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      set lane [lane_of $inst]
      set owner($inst) [expr {$lane eq "" ? 1 << 8 : [region_bit $lane]}]
      lappend pending $inst
    }
  }
  while {[llength $pending]} {
    set next {}
    foreach inst $pending {
      set mask $owner($inst)
      foreach iterm [$inst getITerms] {
        set from [expr {$direction eq "loads" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$from || [set net [$iterm getNet]] eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          set gate [$load getInst]
          set master [$gate getMaster]
          set to [expr {$direction eq "loads" ? [$load isOutputSignal] : [$load isInputSignal]}]
          if {!$to || [$master isBlock] || [$master isSequential]} {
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

# A gate that feeds only the registers of a region in region_load_owned
# belongs to that region, wherever its inputs come from, so that a wide
# product crosses an SRAM column as its narrow operands.
if {$lane_region_type ne "none"} {
  array set owner [gate_owners $block]
  array set load_owner {}
  if {[llength $region_load_owned]} {
    array set load_owner [gate_owners $block loads]
  }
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
        set load_region ""
        foreach key $region_load_owned {
          if {[info exists load_owner($inst)] && $load_owner($inst) == [region_bit $key]} {
            set load_region $key
          }
        }
        if {$load_region ne ""} {
          set member [expr {$load_region eq $lane}]
        } else {
          set member [expr {[info exists owner($inst)] && $owner($inst) == [region_bit $lane]}]
        }
      }
      if {$member} {
        $group addInst $inst
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      }
    }
    puts [format "Lane %s region %.3f to %.3f um, %d cells of %.1f um2" $lane $region_x1 $region_x2 \
      [llength [$group getInsts]] $area]
  }

  # With tap_strip_region, the flops behind the tap inputs are held to the
  # strip beside the west pins, whose span they share. Global placement
  # otherwise pulls a flop of wide fanout, such as that of tap_frame_start,
  # towards its loads, and the tap input's budget then goes on the wire.
  if {$tap_strip_region} {
    set span [expr {max($stack_top - $stack_y, $west_pin_span)}]
    set region [odb::dbRegion_create $block tap_strip]
    $region setRegionType $lane_region_type
    odb::dbBox_create $region \
      [ord::microns_to_dbu $core_x1] [ord::microns_to_dbu $stack_y] \
      [ord::microns_to_dbu [expr {$core_x1 + $tap_strip_width}]] [ord::microns_to_dbu [expr {$stack_y + $span}]]
    set group [odb::dbGroup_create $region tap_strip_cells]
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || ![string match $tap_port_pattern [$bterm getName]]} {
        continue
      }
      foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [$inst getGroup] eq "NULL"} {
          $group addInst $inst
        }
      }
    }
    puts [format "Tap strip %.3f to %.3f um, %d flops" $stack_y [expr {$stack_y + $span}] [llength [$group getInsts]]]
  }
}
