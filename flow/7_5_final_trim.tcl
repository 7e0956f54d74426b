# FOURTH ROUND
# The third round's routing moves the branches that it changes, as the
# second round's does, and nothing after it corrected that: in run r61 the
# third round timed u_mbist's registers at 2.92 ns and later, and took 192
# tree buffers above early branches smaller; on the final extraction of its
# views u_mbist.mismatch_q[9] arrived at 2.840 ns, and core_clk read 2.840
# to 3.442 ns (0.603 ns, limit 0.6 ns). This round runs the second round's
# script once more, from the final extraction of the third round's views at
# sign-off's two corners, with the second round's window of 0.52 ns, so that
# it moves only the branches that the third round's routing left far early,
# and its own routing has few nets to move.
set ::trim_early_window 0.52
set ::trim_stage 7_5
set ::trim_input 7_4_retrim
set ::trim_output 7_5_final_trim
set ::trim_parasitics $::env(FINAL_TRIM_PARASITICS)
source [file join [file dirname [info script]] 7_3_trim.tcl]
