# THIRD ROUND
# The second round judges its moves on sign-off's extraction of the first
# round's layout, and then routes again every net whose cells it changed. In
# trial r50 a leaf buffer that it took from buf_4 to buf_2 above
# u_mbist.addr_3[3] left its parent net to be routed again at 123 fF, against
# 290 fF on the round's parasitics, and the register arrived 0.128 ns
# earlier than the round had timed it, the earliest of core_clk's sinks
# (skew 0.663 ns at the slow corner, limit 0.6 ns). This round runs the
# second round's script once more on its database, from the final
# extraction of the second round's views at sign-off's two corners
# (flow/6_2_final.tcl), so that it judges the routes that the second round
# made. Its routing moves the branches that it changes in turn: trial r52,
# with the second round's window of 0.52 ns, read core_clk's skew at
# 0.618 ns, with u_equalizer.x_operand's branch 0.1 ns earlier than the
# round had timed it. So this round lengthens the branches that arrive more
# than 0.45 ns before their clock's latest sink.
set ::trim_early_window 0.45
set ::trim_stage 7_4
set ::trim_input 7_3_trim
set ::trim_output 7_4_retrim
set ::trim_parasitics $::env(RETRIM_PARASITICS)
source [file join [file dirname [info script]] 7_3_trim.tcl]
