# ============================================================================
# views.tcl  Hand-off views of the routed block
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set step      $::env(VIEWS_STEP)
set views_dir $::env(VIEWS_DIR)
set design_db $::env(VIEWS_DB)
set work_dir  [file join $views_dir work]
file mkdir $views_dir $work_dir

array set corner_tag {slow SS typical TT fast FF}
set corners {slow typical fast}
if {$step ni [concat block func shift $corners]} {
  error "unknown view step $step"
}

# ----------------------------------------------------------------------------
# Text of the views
# ----------------------------------------------------------------------------
# Every file starts with a banner in its own comment syntax that names the
# make target, in place of the comment that the writer puts first. No date
# and no path goes in, so that the files repeat exactly.
proc banner {name what syntax} {
  set rule [string repeat = 76]
  set lines [list $rule "$name  $what" $rule \
    "Written by make views (flow/views.tcl) from the final layout database."]
  if {$syntax eq "c"} {
    return "/* [join $lines "\n * "]\n */"
  }
  set prefix [expr {$syntax eq "spef" ? "//" : "#"}]
  return [join [lmap line $lines {string cat "$prefix " $line}] \n]
}

proc read_text {file_name} {
  set handle [open $file_name]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {file_name text} {
  set handle [open $file_name w]
  puts -nonewline $handle $text
  close $handle
}

# Drops the comment lines and the blank lines that open a file.
proc drop_leading_comments {text pattern} {
  set lines [split $text \n]
  set first 0
  while {$first < [llength $lines] && [regexp $pattern [lindex $lines $first]]} {
    incr first
  }
  return [join [lrange $lines $first end] \n]
}

# ============================================================================
# Abstract, netlists and parasitics
# ============================================================================
if {$step eq "block"} {
  foreach lib_file [concat $slow_libs $sram_lib] {
    read_liberty $lib_file
  }
  read_db $design_db
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  # Every routing layer up to M8 is blocked over the whole outline, since the
  # block's signals use M1 to M7 and its grid M8. On M9 only the gaps between
  # the supply straps are blocked, so that the chip's grid can land on the
  # straps from above. Implant layers carry no obstruction.
  write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
  set written [drop_leading_comments [read_text $work_dir/abstract.lef] {^\s*(#.*)?$}]
  set obs_at [string first "\n  OBS\n" $written]
  if {$obs_at < 0} {
    error "abstract: no obstruction section"
  }

  set die [$block getDieArea]
  set die_rect [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $pdn_pin_layer} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  if {![llength $straps]} {
    error "abstract: no supply pins on $pdn_pin_layer"
  }

  # The outline less the straps, as rectangles: the x edges of the straps cut
  # the outline into columns, and each column keeps the parts of its height
  # that no strap covers.
  lassign $die_rect die_x0 die_y0 die_x1 die_y1
  set edges [list $die_x0 $die_x1]
  foreach strap $straps {
    lappend edges [lindex $strap 0] [lindex $strap 2]
  }
  set edges [lsort -integer -unique $edges]
  set gaps {}
  foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set covered {}
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx0 <= $x0 && $sx1 >= $x1} {
        lappend covered [list $sy0 $sy1]
      }
    }
    set y $die_y0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span sy0 sy1
      if {$sy0 > $y} {
        lappend gaps [list $x0 $y $x1 $sy0]
      }
      set y [expr {max($y, $sy1)}]
    }
    if {$y < $die_y1} {
      lappend gaps [list $x0 $y $x1 $die_y1]
    }
  }

  proc lef_rect {rect} {
    return "     RECT [join [lmap value $rect {format %.3f [expr {double($value) / $::dbu}]}] { }] ;"
  }
  set obs [list "  OBS"]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set name [$layer getName]
    if {$name eq $pdn_pin_layer} {
      lappend obs "    LAYER $name ;"
      foreach gap $gaps {
        lappend obs [lef_rect $gap]
      }
    } elseif {[$layer getRoutingLevel] < [[$tech findLayer $pdn_pin_layer] getRoutingLevel]} {
      lappend obs "    LAYER $name ;" [lef_rect $die_rect]
    }
  }
  lappend obs "  END" "END $design_name" "END LIBRARY" ""
  write_text $views_dir/$design_name.lef \
    "[banner $design_name.lef {Abstract of the routed block} hash]\n[string range $written 0 $obs_at][join $obs \n]"

  # --------------------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------------------
  # The timing netlist leaves out taps and fillers, which have no function.
  # The one for LVS at the chip keeps every cell and the supply connections.
  set physical {}
  foreach master [concat [list $tap_master] $filler_cells] {
    if {[[ord::get_db] findMaster $master] ne "NULL"} {
      lappend physical $master
    }
  }
  write_verilog -remove_cells $physical $views_dir/$design_name.v
  write_verilog -include_pwr_gnd $views_dir/${design_name}_lvs.v

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  # The kit has one set of extraction rules, so one extraction serves every
  # corner and the three files differ only in their banner.
  set_resistances
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $work_dir/extracted.spef
  set parasitics [read_text $work_dir/extracted.spef]
  foreach corner $corners {
    set note "// Parasitics for the $corner corner ($corner_tag($corner)). The kit has one RC set,\n// so fse_slow.spef, fse_typical.spef and fse_fast.spef hold the same values."
    write_text $views_dir/${design_name}_$corner.spef \
      "[banner ${design_name}_$corner.spef {Parasitics of the routed block} spef]\n$note\n$parasitics"
  }
  exit
}

# ============================================================================
# Constraints of one mode
# ============================================================================
# All three corners are loaded, so that the port budgets name the register
# nearest the mean clock arrival at every corner, as sign-off reads them.
if {$step in {func shift}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib_file [concat [corner_libs $corner_tag($corner)] $sram_lib] {
      read_liberty -corner $corner $lib_file
    }
  }
  read_db $design_db
  foreach corner $corners {
    read_spef -corner $corner $views_dir/${design_name}_$corner.spef
  }

  set ::clock_tree_built 1
  set mode_sdc [expr {$step eq "func" ? $sdc_file : $shift_sdc_file}]
  read_sdc $mode_sdc

  set written $views_dir/${design_name}_$step.sdc
  write_sdc $written
  set text [drop_leading_comments [read_text $written] {^\s*(#.*)?$}]
  set source_name [file join [file tail [file dirname $mode_sdc]] [file tail $mode_sdc]]
  write_text $written "[banner ${design_name}_$step.sdc "Constraints of mode $step, resolved" hash]\n# Read from $source_name on the routed layout with its parasitics.\n$text"
  exit
}

# ============================================================================
# Timing model of one corner
# ============================================================================
# One corner a session: with several loaded, every model takes the slow
# corner's clock-to-output and hides hold misses at the top.
set corner $step
foreach lib_file [concat [corner_libs $corner_tag($corner)] $sram_lib] {
  read_liberty $lib_file
}
read_db $design_db
set block [ord::get_db_block]
read_spef $views_dir/${design_name}_$corner.spef

# The router's timer is set to time gates as sign-off's timer does.
if {$::env(VIEWS_TIMER_HOOK) ne ""} {
  source $::env(VIEWS_TIMER_HOOK)
}

# The model is made from a run-time copy of the functional constraints
# without set_driving_cell, because the model would otherwise count the
# driving cell's delay into every arc from an input.
set sdc_copy $work_dir/sdc_$corner
file mkdir $sdc_copy
foreach source_file [glob [file join [file dirname $sdc_file] *.sdc]] {
  set lines {}
  foreach line [split [read_text $source_file] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      lappend lines $line
    } elseif {[string match {*\\} $line]} {
      error "$source_file: set_driving_cell continues on the next line"
    }
  }
  write_text [file join $sdc_copy [file tail $source_file]] [join $lines \n]
}
set ::clock_tree_built 1
read_sdc [file join $sdc_copy [file tail $sdc_file]]

# The derates of the constraints, as the timer holds them. Only one late and
# one early factor on every cell and net can be put on the output arcs below.
write_sdc $sdc_copy/resolved.sdc
set derate(early) ""
set derate(late) ""
foreach line [split [read_text $sdc_copy/resolved.sdc] \n] {
  if {![string match set_timing_derate* $line] || [string match {*get_lib_cells*} $line]} {
    continue
  }
  if {![regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side value]} {
    error "model: derate '$line' is not one factor on every cell and net"
  }
  set derate($side) $value
}
if {$derate(early) eq "" || $derate(late) eq ""} {
  error "model: no early or late derate in the functional constraints"
}

# ----------------------------------------------------------------------------
# Models of mode func and of the scan pins
# ----------------------------------------------------------------------------
# func holds scan_en at 0, which leaves scan_en, scan_in and scan_out without
# arcs. Their arcs come from a second model with scan_en free and the false
# path on scan_in taken off; the other pins keep those of func, because a
# free scan_en changes the clock gates' arcs.
set func_lib $work_dir/model_${corner}_func.lib
set scan_lib $work_dir/model_${corner}_scan.lib
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $func_lib
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $scan_lib
set scan_groups {pin("scan_en") bus("scan_in") bus("scan_out")}

# Lines of a Liberty file, with the groups of the cell by name (pin("x"),
# bus("x")) as {first last} line numbers, and those of the table templates.
proc liberty_groups {lines} {
  set depth 0
  set groups {}
  set templates {}
  set start ""
  set number 0
  foreach line $lines {
    set opening [regexp {^\s*((?:pin|bus|lu_table_template)\("?[^")]+"?\))\s*\{\s*$} $line -> name]
    if {$opening && (($depth == 2 && ![string match lu_* $name]) || ($depth == 1 && [string match lu_* $name]))} {
      set start $number
      set start_depth $depth
      set start_name $name
    }
    incr depth [expr {[regexp -all \{ $line] - [regexp -all \} $line]}]
    if {$start ne "" && $depth == $start_depth} {
      if {[string match lu_* $start_name]} {
        dict set templates [regsub {^lu_table_template\((.*)\)$} $start_name {\1}] [list $start $number]
      } else {
        dict set groups $start_name [list $start $number]
      }
      set start ""
    }
    incr number
  }
  return [list $groups $templates]
}

set func_lines [split [read_text $func_lib] \n]
set scan_lines [split [read_text $scan_lib] \n]
lassign [liberty_groups $func_lines] func_groups func_templates
lassign [liberty_groups $scan_lines] scan_groups_found scan_templates

# The scan groups keep their own table templates, under new names.
set copied {}
set used_templates {}
foreach name $scan_groups {
  if {![dict exists $scan_groups_found $name] || ![dict exists $func_groups $name]} {
    error "model: no group $name"
  }
  lassign [dict get $scan_groups_found $name] first last
  set text [join [lrange $scan_lines $first $last] \n]
  foreach template [regexp -all -inline {\(template_[0-9]+\)} $text] {
    lappend used_templates [string trim $template ()]
  }
  dict set copied $name [regsub -all {\(template_([0-9]+)\)} $text {(scan_template_\1)}]
}
set template_text {}
foreach template [lsort -unique $used_templates] {
  lassign [dict get $scan_templates $template] first last
  lappend template_text [regsub {template_} [join [lrange $scan_lines $first $last] \n] scan_template_]
}

# Attributes that the scan model defines and the functional one lacks
set defines {}
foreach line $scan_lines {
  if {[regexp {^\s*define\s*\(} $line] && $line ni $func_lines} {
    lappend defines $line
  }
}

set last_template [lindex [lsort -integer -index 1 [dict values $func_templates]] end 1]
set merged {}
set skip_to -1
for {set number 0} {$number < [llength $func_lines]} {incr number} {
  if {$number <= $skip_to} {
    continue
  }
  set line [lindex $func_lines $number]
  set group ""
  dict for {name span} $func_groups {
    if {[lindex $span 0] == $number && $name in $scan_groups} {
      set group $name
    }
  }
  if {$group ne ""} {
    lappend merged {*}[split [dict get $copied $group] \n]
    set skip_to [lindex [dict get $func_groups $group] 1]
    continue
  }
  lappend merged $line
  if {[regexp {^\s*library\s*\(} $line]} {
    lappend merged {*}$defines
    set defines {}
  }
  if {$number == $last_template} {
    lappend merged {*}$template_text
  }
}
if {[llength $defines]} {
  error "model: no library group in the functional model"
}

# ----------------------------------------------------------------------------
# Derates on the output arcs
# ----------------------------------------------------------------------------
# The model keeps the derates in its setup and hold checks but leaves them
# off the delays to outputs and the clock tree paths, which then read 5%
# faster late and 5% slower early than the block itself. Those tables are
# scaled by the factors: the early groups (sdf_cond, min_clock_tree_path)
# by the early one, every other delay by the late one. Slews stay.
set scaled {}
set side late
set in_table 0
foreach line $merged {
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set side late
  }
  if {[regexp {^\s*sdf_cond\s*:} $line] || [regexp {timing_type\s*:\s*min_clock_tree_path} $line]} {
    set side early
  }
  if {[regexp {^\s*cell_(rise|fall)\(} $line]} {
    set in_table 1
  }
  if {$in_table && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
    set factor $derate($side)
    set numbers [join [lmap value [split $numbers ,] {format %.6g [expr {$value * $factor}]}] ,]
    set line "$head$numbers$tail"
  }
  if {$in_table && [string match {*\}*} $line]} {
    set in_table 0
  }
  lappend scaled $line
}

# ----------------------------------------------------------------------------
# Area and banner
# ----------------------------------------------------------------------------
# A hard block takes its whole outline.
set die [$block getDieArea]
set outline [expr {double([$die dx]) * [$die dy] / [$block getDefUnits] ** 2}]
set text [join $scaled \n]
if {![regsub {(\n\s*area\s*:\s*)[0-9.]+;} $text [format {\1%.3f;} $outline] text]} {
  error "model: no area in the cell"
}
set text [drop_leading_comments $text {^\s*(/\*.*\*/)?\s*$}]
set note [format "/* Mode func, with the arcs of scan_en, scan_in and scan_out timed with scan_en free.\n * Every arc carries the block's on-chip variation (late %s, early %s). */" \
  $derate(late) $derate(early)]
write_text $views_dir/${design_name}_$corner.lib \
  "[banner ${design_name}_$corner.lib "Timing model, $corner_tag($corner) corner" c]\n$note\n$text"
