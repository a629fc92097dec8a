# ============================================================================
# layout_ref.tcl  gatesyn reference and job for a layout netlist
# ============================================================================

lassign $argv out_dir lanes file_list
if {$out_dir eq "" || $lanes eq ""} {
  error "usage: gatesyn tools/eqcheck/layout_ref.tcl OUT_DIR LANES \[FILE_LIST\]"
}
if {$file_list eq ""} { set file_list rtl/files.f }
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries, as in synthesis
# ----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_lib $lib_dir/fakeregfile_128x64.lib
read_liberty {*}$cell_libs
read_liberty $sram_lib

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

set sources {}
set fh [open $file_list]
foreach line [split [read $fh] \n] {
  set line [string trim [regsub {//.*|#.*} $line {}]]
  if {$line ne ""} { lappend sources $line }
}
close $fh

# The RTL ties scan_out low, and the layout drives it from the chains, so the
# port leaves the reference here and a copy of the netlist beside it.
read_rtl -top fse -parameter LANES=$lanes {*}$sources
remove_ports scan_out
write_reference -findings $out_dir/reference.findings $out_dir/reference.v

# ----------------------------------------------------------------------------
# Job, run from the real parent folder of out_dir
# ----------------------------------------------------------------------------

set fh [open [file join [file dirname [info script]] layout.yaml]]
set job [read $fh]
close $fh
set quoted [lmap lib [concat $cell_libs [list $sram_lib]] { string cat ' $lib ' }]
set job [string map [list @DIR@ [file tail $out_dir] @LIBS@ [join $quoted ", "]] $job]
set fh [open $out_dir/eqcheck.yaml w]
puts -nonewline $fh $job
close $fh
