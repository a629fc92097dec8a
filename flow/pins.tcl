# ============================================================================
# pins.tcl  Pin edges and order from the data flow
# ============================================================================

set block [ord::get_db_block]
set die_width  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Pins go on the routing tracks of their layer (offset and pitch in um).
proc on_track {value track} {
  lassign $track offset pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_side_pin {name x y} {
  place_pin -pin_name $name -layer $::pin_layer_side -location [list $x $y] \
    -pin_size $::pin_size_side -force_to_die_boundary
}

proc place_south_pin {name x} {
  place_pin -pin_name $name -layer $::pin_layer_south -location [list $x 0] \
    -pin_size $::pin_size_south -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Ports by bus
# ----------------------------------------------------------------------------
array unset bus_width
set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lappend port_names $name
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> bus bit]} {
    set bus_width($bus) [expr {max([info exists bus_width($bus)] ? $bus_width($bus) : 0, $bit + 1)}]
  }
}
set port_names [lsort -dictionary $port_names]

# ----------------------------------------------------------------------------
# West edge: tap
# ----------------------------------------------------------------------------
# The span is the height of the SRAM stack, where the lanes take the tap.
set stack_y1 $die_height
set stack_y2 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set stack_y1 [expr {min($stack_y1, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    set stack_y2 [expr {max($stack_y2, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}

set west_pins {}
foreach bus $tap_bus_order {
  if {![info exists bus_width($bus)]} {
    error "tap bus $bus is not a port of $design_name"
  }
  set slots [expr {$bus_width($bus) / $tap_slot_bits}]
  for {set bit 0} {$bit < $tap_slot_bits} {incr bit} {
    for {set slot 0} {$slot < $slots} {incr slot} {
      lappend west_pins "$bus\[[expr {$slot * $tap_slot_bits + $bit}]\]"
    }
  }
}
set west_rest {}
foreach name [lsearch -all -inline -glob $port_names tap_*] {
  if {$name ni $west_pins} {
    lappend west_rest $name
  }
}
set west_pins [linsert $west_pins [expr {[llength $west_pins] / 2}] {*}$west_rest]

# A span longer than the stack reaches into the north band's west end, at a
# whole number of tracks between pins.
set pitch [expr {($stack_y2 - $stack_y1) / [llength $west_pins]}]
if {$west_pin_span > $stack_y2 - $stack_y1} {
  set track_pitch [lindex $pin_track_side 1]
  set pitch [expr {ceil($west_pin_span / [llength $west_pins] / $track_pitch - 1e-6) * $track_pitch}]
}
if {$pitch < $pin_pitch_min - 1e-6} {
  error [format "west pins at a pitch of %.3f um, below the minimum of %.3f um" $pitch $pin_pitch_min]
}
set index 0
foreach name $west_pins {
  place_side_pin $name 0 [on_track [expr {$stack_y1 + ($index + 0.5) * $pitch}] $pin_track_side]
  incr index
}

# ----------------------------------------------------------------------------
# East edge: delay words
# ----------------------------------------------------------------------------
# The loop filter sits in the north band above the SRAMs, so the delay words
# leave along the east edge of that band.
set core_top [ord::dbu_to_microns [[$block getCoreArea] yMax]]
set east_pins [lsearch -all -inline -glob $port_names dly_*]
set pitch [expr {($core_top - $stack_y2) / [llength $east_pins]}]
set index 0
foreach name $east_pins {
  place_side_pin $name $die_width [on_track [expr {$stack_y2 + ($index + 0.5) * $pitch}] $pin_track_side]
  incr index
}

# ----------------------------------------------------------------------------
# South edge: clock, reset, scan and APB
# ----------------------------------------------------------------------------
# Scan pins go in pairs under the strip of the die that their chain covers.
set taken {}
foreach group $scan_groups {
  lassign $group clock first last span
  lassign $span low high
  set count [expr {$last - $first + 1}]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set x [expr {($low + ($chain - $first + 0.5) * ($high - $low) / $count) * $die_width}]
    set x_in  [on_track [expr {$x - $scan_pair_gap / 2.0}] $pin_track_south]
    set x_out [on_track [expr {$x + $scan_pair_gap / 2.0}] $pin_track_south]
    place_south_pin "scan_in\[$chain\]" $x_in
    place_south_pin "scan_out\[$chain\]" $x_out
    lappend taken $x_in $x_out
  }
}

# The clock, reset and scan enable sit at the middle, the root of their trees.
# With south_centre_clear they step east along the tracks until they stand
# the minimum pitch clear of the scan pair under the middle.
set index 0
foreach name $south_centre {
  set x [on_track [expr {$die_width / 2.0 + ($index - ([llength $south_centre] - 1) / 2.0) * 2.0 * $pin_pitch_min}] $pin_track_south]
  while {$south_centre_clear && [llength [lsearch -all -inline -not -exact [lmap used $taken {
      expr {abs($used - $x) < $pin_pitch_min - 0.001}}] 0]]} {
    set x [expr {$x + [lindex $pin_track_south 1]}]
  }
  place_south_pin $name $x
  lappend taken $x
  incr index
}

# APB pins fill their span at the minimum pitch, skipping the places taken.
set apb_pins [lsearch -all -inline -glob $port_names apb_*]
set apb_inputs {}
set apb_outputs {}
foreach name $apb_pins {
  if {[[$block findBTerm $name] getIoType] eq "OUTPUT"} {
    lappend apb_outputs $name
  } else {
    lappend apb_inputs $name
  }
}
lassign $apb_span low high
set x [on_track [expr {$low * $die_width}] $pin_track_south]
foreach name [concat $apb_inputs $apb_outputs] {
  set clear 0
  while {!$clear} {
    set clear 1
    foreach used $taken {
      if {abs($used - $x) < $pin_pitch_min - 0.001} {
        set clear 0
        set x [expr {$x + $pin_pitch_min}]
        break
      }
    }
  }
  if {$x > $high * $die_width} {
    error "APB pins do not fit between [expr {$low * $die_width}] and [expr {$high * $die_width}] um"
  }
  place_south_pin $name $x
  lappend taken $x
  set x [expr {$x + $pin_pitch_min}]
}

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin place: $unplaced"
}
