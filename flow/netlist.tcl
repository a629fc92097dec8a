# ============================================================================
# netlist.tcl  Verilog netlist of a stage's database
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_NETLIST_DB)

# Taps and fillers have no function and no timing view.
set physical {}
foreach master [concat [list $tap_master] $filler_cells] {
  if {[[ord::get_db] findMaster $master] ne "NULL"} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(FLOW_NETLIST_OUT)
