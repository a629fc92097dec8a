# ============================================================================
# picture.tcl  Picture of a placed or routed DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef_file [concat $cell_lefs $sram_lef] {
  read_lef $lef_file
}
read_def $::env(FLOW_PICTURE_DEF)

# Cells, macros and pins, without the power grid. A routed picture also
# shows the signal layers that FLOW_PICTURE_LAYERS names.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
set picture_layers [expr {[info exists ::env(FLOW_PICTURE_LAYERS)] ? $::env(FLOW_PICTURE_LAYERS) : ""}]
if {[llength $picture_layers]} {
  foreach layer $picture_layers {
    gui::set_display_controls "Layers/$layer" visible true
  }
  foreach kind {Signal Clock} {
    gui::set_display_controls "Nets/$kind" visible true
  }
  gui::set_display_controls "Instances/Physical/*" visible false
}

# Units in colours of their own. Names keep the netlist's escaped brackets,
# so the lane patterns skip two characters before the lane index. A picture
# of the spare cells shows the clusters and the SRAMs alone, so that the
# clusters stand out, and the cells that FLOW_PICTURE_MARK lists, such as
# those that an ECO uses, in a second colour.
if {[info exists ::env(FLOW_PICTURE_SPARES)] && $::env(FLOW_PICTURE_SPARES)} {
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  set marked {}
  if {[info exists ::env(FLOW_PICTURE_MARK)] && $::env(FLOW_PICTURE_MARK) ne ""} {
    set mark [open $::env(FLOW_PICTURE_MARK)]
    set marked [split [string trim [read $mark]] \n]
    close $mark
  }
  if {[llength $marked]} {
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[string match ${spare_prefix}_* $name]} {
        select -type Inst -name $name -highlight [expr {$name in $marked ? 3 : 0}]
      }
    }
  } else {
    select -type Inst -name ${spare_prefix}_* -highlight 0
  }
} else {
  set groups {{u_tap.*} {g_lane??0*} {g_lane??1*} {g_lane??2*} {u_fit.*} {u_regs.* u_apb.* u_ctrl.*}}
  set colour 0
  foreach group $groups {
    foreach pattern $group {
      select -type Inst -name $pattern -highlight $colour
    }
    incr colour
  }

  # Cells that FLOW_PICTURE_MARK lists, such as the SRAM port gates, on top
  # of the units in a colour of their own
  if {[info exists ::env(FLOW_PICTURE_MARK)] && $::env(FLOW_PICTURE_MARK) ne ""} {
    set mark [open $::env(FLOW_PICTURE_MARK)]
    foreach name [split [string trim [read $mark]] \n] {
      select -type Inst -name $name -highlight 7
    }
    close $mark
  }
}

set die [[ord::get_db_block] getDieArea]
set picture_width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 1200}]
save_image -width $picture_width \
  -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  $::env(FLOW_PICTURE)
exit
