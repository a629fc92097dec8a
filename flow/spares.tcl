# ============================================================================
# spares.tcl  Spare cell clusters for metal-only fixes
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set core_y2 [ord::dbu_to_microns [$core yMax]]

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The SRAM stack, the lane regions that global placement used, the tap strip
# west of the first lane, the fit band above the stack and the APB pins
set stack_y1 ""
set stack_y2 ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set y1 [ord::dbu_to_microns [$box yMin]]
  set y2 [ord::dbu_to_microns [$box yMax]]
  if {$stack_y1 eq "" || $y1 < $stack_y1} {
    set stack_y1 $y1
  }
  if {$stack_y2 eq "" || $y2 > $stack_y2} {
    set stack_y2 $y2
  }
}
if {$stack_y1 eq ""} {
  error "spares: no SRAM in the block"
}

set regions {}
set lane_x1 ""
foreach region [$block getRegions] {
  if {![string match lane_* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    set x1 [ord::dbu_to_microns [$box xMin]]
    lappend regions [list [$region getName] $spare_clock $x1 \
      [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {$lane_x1 eq "" || $x1 < $lane_x1} {
      set lane_x1 $x1
    }
  }
}
if {$lane_x1 eq ""} {
  error "spares: no lane regions in the block after global placement"
}
lappend regions [list tap_strip $spare_clock $core_x1 $core_y1 $lane_x1 $stack_y2]
lappend regions [list fit_band $spare_clock $core_x1 $stack_y2 $core_x2 $core_y2]

set apb_x1 ""
set apb_x2 ""
foreach bterm [$block getBTerms] {
  if {![string match $spare_apb_pins [$bterm getName]]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {$apb_x1 eq "" || $x < $apb_x1} {
      set apb_x1 $x
    }
    if {$apb_x2 eq "" || $x > $apb_x2} {
      set apb_x2 $x
    }
  }
}
if {$apb_x1 eq ""} {
  error "spares: no pins match $spare_apb_pins"
}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------
# Each region is cut into a grid of equal cells with a cluster at each
# centre. A cell of w by h puts every point within w/2 + h/2 of its centre,
# so the grid with the fewest cells within the reach is taken.
set reach [expr {$spare_distance - $spare_margin}]
set points {}
foreach region $regions {
  lassign $region name clock x1 y1 x2 y2
  set best ""
  for {set columns 1} {$columns <= 64} {incr columns} {
    set half [expr {($x2 - $x1) / (2.0 * $columns)}]
    if {$half >= $reach} {
      continue
    }
    set rows [expr {max(1, int(ceil(($y2 - $y1) / (2.0 * ($reach - $half)))))}]
    if {$best eq "" || $columns * $rows < [lindex $best 0] * [lindex $best 1]} {
      set best [list $columns $rows]
    }
  }
  lassign $best columns rows
  set width [expr {($x2 - $x1) / $columns}]
  set height [expr {($y2 - $y1) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend points [list $name $clock \
        [expr {$x1 + ($column + 0.5) * $width}] [expr {$y1 + ($row + 0.5) * $height}]]
    }
  }
}

# The APB end gets a cluster of its own on the south edge, at the middle of
# its pins.
lappend points [list apb_end $spare_apb_clock [expr {($apb_x1 + $apb_x2) / 2.0}] $core_y1]

# Registers beyond the reach of every point, where global placement put
# them outside the regions, get clusters of their own, the farthest first,
# until none is left.
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    set box [$inst getBBox]
    lappend registers [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}

proc beyond_reach {registers points reach} {
  set far {}
  foreach register $registers {
    lassign $register x y
    set nearest ""
    foreach point $points {
      set distance [expr {abs($x - [lindex $point 2]) + abs($y - [lindex $point 3])}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $reach} {
      lappend far [list $x $y $nearest]
    }
  }
  return [lsort -real -decreasing -index 2 $far]
}

set far [beyond_reach $registers $points $reach]
while {[llength $far]} {
  lassign [lindex $far 0] x y
  lappend points [list extra $spare_clock $x $y]
  set far [beyond_reach [lrange $far 1 end] [list [lindex $points end]] $reach]
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# The cells of a cluster stand side by side in two rows around its point, the
# lower one on the row that holds the point. Detailed placement legalizes them
# with the rest.
proc row_at {block y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  return [lindex $best 1]
}

proc clock_net {block clock} {
  set sources [get_property [get_clocks $clock] sources]
  if {[llength $sources] != 1} {
    error "spares: clock $clock has [llength $sources] sources"
  }
  set net [[$block findBTerm [get_full_name [lindex $sources 0]]] getNet]
  if {$net eq "NULL"} {
    error "spares: the port of clock $clock has no net"
  }
  return $net
}

set cluster_cells 2
foreach master [concat [dict keys $spare_cells] $spare_tie_low $spare_tie_high] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spares: no master $master"
  }
}
foreach count [dict values $spare_cells] {
  incr cluster_cells $count
}
array set high_pins $spare_high_pins
set row_pitch [ord::microns_to_dbu $row_height]

set report [open $build_dir/spares.rpt w]
puts $report [format "%-7s %-10s %-9s %8s %8s" cluster region clock x y]
set cells 0
set area 0.0
for {set cluster 0} {$cluster < [llength $points]} {incr cluster} {
  lassign [lindex $points $cluster] region clock x y
  set name [format "%s_%02d" $spare_prefix $cluster]

  set low [odb::dbNet_create $block "${name}_low"]
  set high [odb::dbNet_create $block "${name}_high"]
  set members [list [list $spare_tie_low tie_low] [list $spare_tie_high tie_high]]
  foreach {master count} $spare_cells {
    for {set index 0} {$index < $count} {incr index} {
      lappend members [list $master [lindex [split $master _] 0]_$index]
    }
  }

  set width 0
  foreach member $members {
    incr width [[$db findMaster [lindex $member 0]] getWidth]
  }
  set left [expr {[ord::microns_to_dbu $x] - $width / 4}]
  set base [row_at $block [ord::microns_to_dbu $y]]
  set row_y [[$base getBBox] yMin]
  if {$row_y + 2 * $row_pitch > [$core yMax]} {
    set row_y [expr {$row_y - $row_pitch}]
  }
  set place_x $left
  set place_y $row_y
  foreach member $members {
    lassign $member master_name suffix
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master "${name}_$suffix"]
    if {$place_x + [$master getWidth] > $left + $width / 2 && $place_y == $row_y} {
      set place_x $left
      set place_y [expr {$row_y + $row_pitch}]
    }
    set place_x [expr {max([$core xMin], min($place_x, [$core xMax] - [$master getWidth]))}]
    $inst setOrient [[row_at $block $place_y] getOrient]
    $inst setLocation $place_x $place_y
    $inst setPlacementStatus PLACED
    incr place_x [$master getWidth]

    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {$suffix eq "tie_low"} {
          $iterm connect $low
        } elseif {$suffix eq "tie_high"} {
          $iterm connect $high
        }
      } elseif {[$iterm isInputSignal]} {
        if {[$iterm isClocked]} {
          $iterm connect [clock_net $block $clock]
        } elseif {[info exists high_pins($master_name)] && $pin in $high_pins($master_name)} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
    }

    # A dont_touch flop stops the clock tree builder, so flops stay free.
    if {![$master isSequential]} {
      $inst setDoNotTouch 1
    }
    incr cells
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  puts $report [format "%-7s %-10s %-9s %8.2f %8.2f" $name $region $clock $x $y]
}
close $report
global_connect
puts [format "Spares: %d clusters of %d cells, %d cells of %.2f um2, reach %.1f um from the cluster points" \
  [llength $points] $cluster_cells $cells $area $reach]
