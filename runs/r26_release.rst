r26: the release run with two ECO rounds
======================================

Run r26 is ``make signoff`` from an empty build in a fresh clone of commit 28fe9b6, at 8 threads: 83 minutes from synthesis to the last own check.
The flow is r23's with the first ECO round of commit ac8b065 (rebuffer chains taken out, as in run r24) and the second round of 28fe9b6 (``flow/7_3_trim.tcl``), which starts from sign-off's extraction of the first round's views.
Every stage up to the laser stage gave run r24's figures (r24 reran the rounds on r23's build), and the second round made the moves of trial 7 in run r25, with the same result at sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - r23
     - r26
   * - placement, ideal clocks (WNS)
     - +0.09 ns
     - +0.09 ns
   * - after the tree's repair (WNS, hold)
     - -0.238 ns, +0.088 ns
     - -0.238 ns, +0.088 ns
   * - global route after repair (WNS, TNS)
     - -0.656 ns, -23.4 ns
     - -0.656 ns, -23.4 ns
   * - sign-off's extraction before the ECO rounds, all modes
     - -1.019 ns
     - -1.019 ns
   * - first round: rebuffer cells taken out; cells sized; hold buffers; nets routed again; diodes
     - none; 38; 112; 603; 10
     - 159; 31; 102; 564; 7
   * - sign-off's extraction after the first round and the laser stage (10 delay cells)
     - (no second round)
     - -0.086 ns, 4 endpoints
   * - second round: hold cells shortened; clock cells lengthened; cells sized; nets routed again
     - (no second round)
     - 2; one cell, two steps (``clk_eco_late19744``, ``buf_2`` to ``dlygate4sd2_1``); 3; 12
   * - routed utilization; instances without fill and pad ring
     - 54.2%; 32,911
     - 54.1%; 32,748

Sign-off on r26 reads ``SIGNOFF OPEN``: 27 checks pass (DRC, LVS with 24 of 24 items, antennas, IR, gate-level simulation, equivalence, mutants and record among them); slack and the top-layer tool row are open.
Run again with ``--record``, which wrote ``runs/signoff.csv`` from r26's figures, it reads ``SIGNOFF OPEN`` with 26 checks passing (record does not apply when recording); with ``--release`` it reads ``SIGNOFF FAIL`` (27 pass; routing and slack fail), since the release bars allow no open item.

.. list-table::
   :header-rows: 1

   * - Item
     - r23
     - r26
   * - setup, func and mbist, slow corner
     - -0.064 ns, 10 endpoints (interpolator queue)
     - -0.026 ns, 2 endpoints, -0.029 ns in all (``u_farrow.mu_s2[5]`` to ``u_farrow.y[5]``; ``y[1]`` at -0.002 ns)
   * - setup, shift
     - +0.399 ns
     - +0.407 ns
   * - hold, worst of every mode and corner; laser outputs
     - +0.081 ns; +0.425 ns
     - +0.082 ns; +0.427 ns
   * - electrical, clocks, clock tree check
     - pass
     - pass (core_clk skew 0.528 ns, latency 3.097 ns; host_clk 0.560 ns; adc_clk 0.450 ns)
   * - power: frozen read, idle, write (share of full-load read)
     - 76.0%, 15.1%, 19.3% of 22.85 mW
     - 76.1%, 15.1%, 19.4% of 22.81 mW
   * - IR drop at 1.25 times full-load read, VDD and VSS
     - 1.09%, 0.97%
     - 1.09%, 0.97%

All other own checks pass: four-state simulation, clock-gating share, TopMetal2 spacing, signal layers, scan shift (2,696, 388 and 156 flops), the floorplan with routed utilization, and MBIST on the final netlist.

The worst path left, ``mu_s2[5]`` to ``y[5]`` in the interpolator, carries about 6.3 ns of logic in 40 stages; its neighbour ``y[0]`` fails by 0.04 ns in sign-off's extraction before the first round (r23), and the second round found no move it could time as sign-off does that closes it (see run r25): the ``y[1]`` to ``y[7]`` clocks already arrive within 0.013 ns of the latest core_clk sink, and an earlier launch moves 152 sinks under one skew cell beyond the clock's spread.
The path is Horner step 3 of ``rtl/farrow.sv`` (a 15 by 9 bit multiply, a 17-bit add and saturation in one cycle); placement repair with a 0.6 ns margin ends at +0.09 ns with ideal clocks (``3_3_repair``), and the tree's repair at -0.238 ns with the ``y`` endpoints at +0.06 to +0.18 ns, so the path has had no room since placement.

Power: the frozen-read share stays at 76.1%. ``scripts/power_cones.py`` on r26's power tables shows what still switches in frozen read behind registers that hold; its figures are in the specification, section Power.

The worst paths of every mode and corner, and the worst setup path in full, are in ``r26_worst_paths.txt``, an excerpt of sign-off's reports written by ``scripts/worst_paths.sh``.
The layout picture is ``r26_routed.png``.
