# ============================================================================
# eco1_cells.tcl  Spare cells and connections of ECO 1
# ============================================================================

# ----------------------------------------------------------------------------
# Existing signals
# ----------------------------------------------------------------------------
# Each signal that the fix reads is the net on a pin of a 1.1 register. The
# count works at stage f of the sums, where f_rough_used marks a term of R.
set eco_signals {
  add_n          {u_fit.u_rsum.f_rough_used$_SDFF_PP0_     QN}
  f_valid_n      {u_fit.u_rsum.f_valid$_SDFF_PP0_          QN}
  f_first_n      {u_fit.u_rsum.f_first$_DFF_P_             QN}
  f_last_n       {u_fit.u_rsum.f_last$_DFF_P_              QN}
  below_floor_n  {u_fit.u_solve.below_floor$_DFF_P_        QN}
  limit_off_n    {u_fit.u_solve.limit_held[13]$_DFFE_PP_   QN}
  d_zero_n       {u_fit.u_solve.d_zero$_DFF_P_             QN}
  rough_above_n  {u_fit.u_solve.rough_above$_DFF_P_        QN}
}

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
# One row a cell: its name in the fix, its master and its pins with their
# nets. A net is an existing signal above, a new net of the fix, or HIGH or
# LOW, the tie cells of the spare's own cluster. The flops hold the count,
# its overflow and the held result. Each flop takes the complement of its
# RTL register's next state, so that its QN gives the register's value
# (count0 is bit 0 of the count, few is the complement of the held result).
# A bit's next state is clear or the complement of (bit XOR carry), one
# OAI21 with the valid and first flags. The cells are assigned in this
# order, each to the free spare of its master nearest to the nets that it
# joins, so a cell comes after at least one cell or signal of its nets.
set eco_cells {
  rough_failed_n  INVx1_ASAP7_75t_R    {A rough_failed Y rough_failed_n}
  rough_failed    OAI21x1_ASAP7_75t_R  {A1 few_floor_n A2 slope_on_n B rough_above_n Y rough_failed}
  slope_on_n      NAND2x1_ASAP7_75t_R  {A d_zero_n B limit_off_n Y slope_on_n}
  few_floor_n     NAND2x1_ASAP7_75t_R  {A few B below_floor_n Y few_floor_n}

  add             INVx1_ASAP7_75t_R    {A add_n Y add}
  toggle0         XOR2x1_ASAP7_75t_R   {A count0 B add Y toggle0}
  next0_n         OAI21x1_ASAP7_75t_R  {A1 f_valid_n A2 f_first_n B toggle0 Y next0_n}
  count0          SDFHx1_ASAP7_75t_R   {D next0_n QN count0}
  carry1_n        NAND2x1_ASAP7_75t_R  {A add B count0 Y carry1_n}
  carry1          INVx1_ASAP7_75t_R    {A carry1_n Y carry1}
  toggle1         XOR2x1_ASAP7_75t_R   {A count1 B carry1 Y toggle1}
  next1_n         OAI21x1_ASAP7_75t_R  {A1 f_valid_n A2 f_first_n B toggle1 Y next1_n}
  count1          SDFHx1_ASAP7_75t_R   {D next1_n QN count1}
  carry2_n        NAND2x1_ASAP7_75t_R  {A carry1 B count1 Y carry2_n}
  carry2          INVx1_ASAP7_75t_R    {A carry2_n Y carry2}
  toggle2         XOR2x1_ASAP7_75t_R   {A count2 B carry2 Y toggle2}
  next2_n         OAI21x1_ASAP7_75t_R  {A1 f_valid_n A2 f_first_n B toggle2 Y next2_n}
  count2          SDFHx1_ASAP7_75t_R   {D next2_n QN count2}
  carry3_n        NAND2x1_ASAP7_75t_R  {A carry2 B count2 Y carry3_n}
  carry3          INVx1_ASAP7_75t_R    {A carry3_n Y carry3}
  toggle3         XOR2x1_ASAP7_75t_R   {A count3 B carry3 Y toggle3}
  next3_n         OAI21x1_ASAP7_75t_R  {A1 f_valid_n A2 f_first_n B toggle3 Y next3_n}
  count3          SDFHx1_ASAP7_75t_R   {D next3_n QN count3}
  carry4_n        NAND2x1_ASAP7_75t_R  {A carry3 B count3 Y carry4_n}
  carry4          INVx1_ASAP7_75t_R    {A carry4_n Y carry4}
  clear           NOR2x1_ASAP7_75t_R   {A f_valid_n B f_first_n Y clear}
  clear_n         INVx1_ASAP7_75t_R    {A clear Y clear_n}
  over_next_n     AOI22x1_ASAP7_75t_R  {A1 clear_n A2 over B1 clear_n B2 carry4 Y over_next_n}
  over            SDFHx1_ASAP7_75t_R   {D over_next_n QN over}
  over_next       INVx1_ASAP7_75t_R    {A over_next_n Y over_next}
  stat_last       NOR2x1_ASAP7_75t_R   {A f_valid_n B f_last_n Y stat_last}
  stat_last_n     INVx1_ASAP7_75t_R    {A stat_last Y stat_last_n}
  enough_next_n   AOI22x1_ASAP7_75t_R  {A1 stat_last A2 over_next B1 stat_last_n B2 enough Y enough_next_n}
  enough          SDFHx1_ASAP7_75t_R   {D enough_next_n QN enough}
  few             INVx1_ASAP7_75t_R    {A enough Y few}
}

# ----------------------------------------------------------------------------
# Registers of the patched RTL
# ----------------------------------------------------------------------------
# The RTL register that each flop carries. The flop keeps its spare cell's
# name, so its QN net, which gives the register's value, takes the
# register's name, by which the equivalence checks pair them.
set eco_registers {
  count0  {u_fit.u_rsum.term_count[0]}
  count1  {u_fit.u_rsum.term_count[1]}
  count2  {u_fit.u_rsum.term_count[2]}
  count3  {u_fit.u_rsum.term_count[3]}
  over    {u_fit.u_rsum.term_over}
  enough  {u_fit.u_rsum.terms_enough}
}

# ----------------------------------------------------------------------------
# Merge into the solver
# ----------------------------------------------------------------------------
# The loads of rough_above_n that form NOSLOPE, INCOHERENT and the zero skew
# take rough_failed_n instead. The loads that feed rough_above's own next
# state and the scan chain keep it.
set eco_merge_from rough_above_n
set eco_merge_to   rough_failed_n

# Spare that a scan link takes where its hold is short
set eco_hold_buffer BUFx2_ASAP7_75t_R
