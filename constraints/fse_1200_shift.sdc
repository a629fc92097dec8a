# ============================================================================
# fse_1200_shift.sdc  speed grade 1200, scan shift mode (ps, fF)
# ============================================================================

# Shift runs at 10 ns with the south-edge budgets on every port, as in the
# block, so the grade reads the block's shift constraints.
source [file join [file dirname [info script]] fse_shift.sdc]
