r22: the ECO round in all three modes
=====================================

Run r22 ran the flow of commit 5071cfa (with the round's hold margin at 0.1 ns, as committed there) from run r19's laser-stage database, whose inputs that commit leaves unchanged, through global routing, the first GDS, sign-off's extraction, the ECO round, the new laser stage, the final GDS and a whole sign-off run, at 8 threads.
A first attempt at this run stopped in global routing after repair (GRT-0116, congestion): it had also moved the placement stage's laser delay cells to the pads' pins, where they crowded the channels between the east SRAMs; that change was dropped, and the run went through with the cells at their registers, as before.
The ECO round then started three times on the same extraction: the first set the clocks after making its scenes, so that they stayed ideal, and was stopped by hand once that was found; the second, with a hold margin of 0.2 ns, inserted 1,500 hold buffers and stopped in the antenna step (a diode's name taken twice); the third, with 0.1 ns, is the one recorded here.

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - r22
   * - global route after repair (WNS, TNS)
     - -0.656 ns, -23.3 ns
     - -0.656 ns, -23.4 ns
   * - sign-off's extraction before the ECO round (func alone in r19, all modes in r22)
     - -0.825 ns
     - -1.019 ns
   * - ECO round: clock delays, trimmed clock buffers, clock slew buffers, SRAM input buffers
     - 32 cells for 92 registers; none; none; none
     - 11 cells for 19 registers; 12 buffers sized up; 3; 19
   * - ECO round: sizing, hold buffers, nets routed again
     - estimate +0.047 ns after repair; 432 nets
     - 37 cells sized, estimate +0.039 ns; 112 hold buffers; 522 nets
   * - laser stage
     - (none)
     - 10 delay cells

Sign-off on r22's final views read ``SIGNOFF FAIL``: 24 checks passed, DRC, LVS (24 of 24) and antennas among them.
Clocks and electrical failed only on their pending rows, which no longer had anything to excuse, and record on the figures that moved; slack and the top-layer tool row stayed open.

.. list-table::
   :header-rows: 1

   * - Item
     - r19
     - r22
   * - setup, func, slow
     - -0.069 ns
     - -0.061 ns (timing loop phase to the interpolator queue, 10 endpoints)
   * - setup, mbist, slow
     - -0.241 ns
     - -0.162 ns (read pointer synchronizer into ``A_MEN`` of ``u_rx_fifo_ram``, 11 endpoints)
   * - setup and recovery, shift, slow
     - -0.745 ns
     - pass
   * - hold, every mode and corner
     - -0.181 ns (laser outputs, fast)
     - +0.089 ns
   * - electrical (slew, capacitance)
     - 12 and 4 pins
     - pass
   * - clock slew, typical
     - 173 ps, 6 pins
     - pass
   * - clock skew, ``core_clk`` and ``host_clk`` (own check)
     - 0.701, 0.614 ns
     - 0.523, 0.567 ns

The mbist miss is a max-delay path from ``host_clk`` into port A on ``core_clk``, with an ``and3_2`` driving 1,150 um of wire (0.97 ns).
The round's estimate after sizing read the path met, because the resizer drops the extracted parasitics of the nets at a cell that it sizes; commit 3851fff splits such wires before any sizing.
