# ============================================================================
# fse_1200.tcl  Speed grade 1200 settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each of a fix's two wires may take a twentieth of the 833 ps cycle at the
# slow corner, 41.65 ps, which the wire model gives at 28.5 um.
set spare_distance     28.5
