r24: the ECO round with the rebuffer chains taken out
====================================================

Run r24 reran the stages from the ECO round on (``7_1_eco``, ``7_2_laser_hold``, ``6_2_final``, the final GDS, sign-off and the own checks) in a copy of run r23's build, with the flow of commit ac8b065, at 8 threads.
The stages before the round read no file that ac8b065 changed, so their databases, and the parasitics that the round starts from, are those of r23, which was built from empty.

The round now takes chains of three or more rebuffer cells out before the incremental router starts, and then reconnects one load of each net that reaches a former chain's loads, so that the router routes it again.
Its hold repair keeps the round's 0.15 ns setup margin.

.. list-table::
   :header-rows: 1

   * - Item
     - r23
     - r24
   * - rebuffer cells taken out (chains)
     - none
     - 159 (11 nets joined again)
   * - cells sized, hold buffers, nets routed again, diodes
     - 38, 112, 603, 10
     - 31, 102, 564, 7
   * - setup, func and mbist, slow
     - -0.064 ns, 10 endpoints, -0.427 ns in all (interpolator queue)
     - -0.086 ns, 4 endpoints, -0.165 ns in all (band control state to ``u_coef_ram[0]`` data input; three farrow ``y`` registers)
   * - shift, hold, electrical, clock slew
     - pass
     - pass

The chain of thirteen ``buf_1`` on the interpolator queue is gone, and that path group meets setup.
Of the four endpoints left, the worst (-0.086 ns) runs from ``u_band_control.state[0]`` through the register read-back logic into the data input of ``u_coef_ram[0]``, through two delay cells (0.70 and 1.03 ns at the slow corner) that the ECO round's own hold repair inserted, in r23 as in r24.
The other three are farrow output registers, ``y[0]``, ``y[5]`` and ``y[1]`` (-0.037, -0.034 and -0.007 ns), at the end of the interpolator's multiply from ``mu_s2``; an earlier version of this record gave all four as read-back endpoints, which sign-off's setup report of r24 does not bear out.
The round's estimate gave that path setup room, since the resizer drops the extracted parasitics of the nets at a cell that it sizes or adds.
Single-mode sessions at the fast corner with sign-off's parasitics of r24's final layout read +0.61 and +0.33 ns of hold slack through the two cells, in func, shift and mbist alike: the round pads hold on nets that it times without wires, so it underrates the delay of the cells it adds, and these two hold far more than they need.
The next step is to shorten such cells after the round's routing, from parasitics extracted there, where their hold slack allows.
A swap of such delay cells for shorter ones, where their hold slack allowed, was tried on r23's database and found no cell to shorten (commits e3603b0 and d12ff63, taken out again in c24a235).

Sign-off on r24 read ``SIGNOFF FAIL``: 26 checks passed, DRC, LVS (24 of 24), antennas and IR among them; slack and the top-layer tool row were open, and record failed only against r23's recorded figures (r24 was not recorded with ``--record``).
Own checks on r24: all pass but power, as in r23 (frozen read 76.1%, idle 15.1% and write 19.4% of 22.81 mW); clock skew 0.522, 0.450 and 0.560 ns; 32,748 instances without fill and pad ring, 163 fewer than r23.
