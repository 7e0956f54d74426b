r23: the release run with the three-mode ECO round
==================================================

Run r23 is ``make signoff`` from an empty build in a fresh clone, started at commit 5071cfa; commit 3851fff (the ECO round's long-wire step, the 0.45 ns bound on its clock delays and the diode names) was pulled into the clone while the first GDS was written, before the ECO round ran, and no stage before the round reads the files that it changed.
The whole run took 78 minutes at 8 threads, sign-off and own checks included.
Its databases up to the ECO round's input, and the round's first steps, match run r22's, which started from run r19's laser-stage database: the same cell counts and slack at every stage compared.

.. list-table::
   :header-rows: 1

   * - Stage
     - r19
     - r23
   * - placement, ideal clocks (WNS)
     - +0.09 ns
     - +0.09 ns
   * - after the tree's repair (WNS, hold)
     - -0.238 ns, +0.088 ns
     - -0.238 ns, +0.088 ns
   * - global route after repair (WNS, TNS)
     - -0.656 ns, -23.3 ns
     - -0.656 ns, -23.4 ns
   * - sign-off's extraction before the ECO round (func alone in r19, all modes in r23)
     - -0.825 ns
     - -1.019 ns
   * - ECO round: clock delays; clock buffers sized up; clock slew buffers; SRAM input buffers
     - 32 cells for 92 registers; none; none; none
     - 11 cells for 19 registers; 12; 3; 19
   * - ECO round: long wires split (over the capacitance limit; on near-failing paths)
     - none
     - 12; 51
   * - ECO round: cells sized, hold buffers, nets routed again, diodes
     - 432 nets
     - 38 cells, 112 hold buffers, 603 nets, 10 diodes
   * - laser stage
     - (none)
     - 10 delay cells
   * - routed utilization
     - 54.1%
     - 54.2%

Sign-off read ``SIGNOFF FAIL`` in the run: 24 checks passed, among them DRC with seal ring and fill, LVS (24 of 24), antennas, IR, grid, power and the die-area goal.
Clocks and electrical failed only because their pending rows had nothing left to excuse, and record on the figures that moved (setup and hold slack, excepted endpoints); the rows were then taken off the pending list.
Slack and the top-layer tool row stayed open.

.. list-table::
   :header-rows: 1

   * - Item
     - r19
     - r23
   * - setup, func, slow
     - -0.069 ns
     - -0.064 ns (timing loop phase to the interpolator queue, 10 endpoints)
   * - setup, mbist, slow
     - -0.241 ns
     - -0.064 ns (the same path)
   * - setup and recovery, shift, slow
     - -0.745 ns
     - +0.399 ns
   * - hold, every mode and corner
     - -0.181 ns (laser outputs, fast)
     - +0.081 ns (fast); laser outputs +0.425 ns
   * - electrical (slew, capacitance)
     - 12 and 4 pins
     - none over
   * - clock slew, typical
     - 173 ps, 6 pins
     - none over
   * - clock skew ``core_clk``, ``adc_clk``, ``host_clk`` (own check)
     - 0.701, 0.442, 0.614 ns
     - 0.524, 0.447, 0.564 ns
   * - ``core_clk`` insertion delay (own check)
     - 3.264 ns
     - 3.093 ns
   * - frozen read, idle, write (share of full-load read)
     - 75.9%, 15.0%, 19.2% of 22.84 mW
     - 76.0%, 15.1%, 19.3% of 22.85 mW
   * - instances without fill and pad ring
     - 32,826
     - 32,911

Own checks on r23: four-state, clock gating (92.9%), TopMetal2 spacing, signal layers, scan shift (2,696, 388 and 156 flops), floorplan with 54.2% routed, MBIST on the final netlist, the clock tree and IR by workload (1.09% on VDD at 1.25 times full-load read) pass; power fails on frozen read and idle.

The setup miss that stays runs from ``u_timing_loop.phase[2]`` to ``u_farrow.queue[17]`` through thirteen ``buf_1`` rebuffer cells in a row (``rebuffer18468`` to ``rebuffer18480``, 1.35 ns), which the MBIST-mode setup repair after the tree strung and no later stage took out: the flow removed such chains only after the repair at placement and the tree's repair. Run r24 reran the ECO round with the chains taken out (see its record).

Sign-off was then run twice more on the same database, after the clocks and electrical rows left the pending list: with ``--record``, which wrote r23's figures to ``runs/signoff.csv`` and ends in ``SIGNOFF OPEN`` (26 checks pass; open: routing's tool row and slack), and with ``--release``, which ends in ``SIGNOFF FAIL`` (27 pass; failed: routing and slack).

The layout picture is ``r23_routed.png``.
