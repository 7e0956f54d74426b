r29: the release run that meets timing in every mode
====================================================

Run r29 is ``make signoff`` from an empty build in a fresh clone of commit 35c7693, at 8 threads: 82 minutes from synthesis to the last own check.
Its flow is run r28's with the ECO rounds' answers to r28's findings (see r28's record): the first round buffers nets whose edge is slower than 0.6 ns and sizes up the tree buffer above each FIFO clock switch's host gate, and the second round sizes slow drivers after its sizing pass.
The same rounds, rerun on r28's build at 6 threads before r29 started, gave r29's sign-off slack to the picosecond and the same clock tree figures.
Every stage up to the first ECO round gave r27's and r28's figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - r28
     - r29
   * - placement repair, ideal clocks (WNS)
     - +0.21 ns
     - +0.21 ns
   * - after the tree's repair (WNS, hold)
     - +0.256 ns, +0.089 ns
     - +0.256 ns, +0.089 ns
   * - global route after repair (WNS, TNS)
     - -0.392 ns, -3.50 ns
     - -0.392 ns, -3.50 ns
   * - sign-off's extraction before the ECO rounds, all modes (WNS, TNS)
     - -0.753 ns, -3.89 ns
     - -0.753 ns, -3.89 ns
   * - first round: slow nets buffered halfway (of them under 400 um, for a slow edge); tree buffers sized up above the FIFO clock switches
     - 35 (none); none
     - 50 (15, among them the write path's root gate enable: 377 um, 1.12 ns); 2 (``clk_tree_016133`` and ``clk_tree_016132``, ``buf_4`` and ``buf_8`` to ``buf_16``)
   * - second round's session at its start (WNS, TNS)
     - -0.116 ns, -0.213 ns
     - -0.011 ns, -0.011 ns (``u_band_control.u_step_gate`` enable)
   * - second round: clock cells shortened; cells sized; slow drivers sized; WNS in the session at its end
     - one; 4; (no such step); +0.139 ns
     - one (``clk_skew16850``, as in r28); none; one of four (``place14298``, ``buf_1`` to ``buf_2``); +0.090 ns
   * - routed utilization; instances without fill and pad ring
     - 54.0%; 32,541
     - 54.0%; 32,554

Sign-off on r29, as the release run left it, reads ``SIGNOFF FAIL``: 26 checks pass; slack fails only because the pending list still carried a slack row under which nothing failed ("remove the row"), and record because ``runs/signoff.csv`` still held r26's figures; the top-layer tool row is open.
Every slack item passes:

.. list-table::
   :header-rows: 1

   * - Item
     - r28
     - r29
   * - setup, func and mbist, slow corner
     - -0.062 ns (write path root gate enable)
     - +0.089 ns (``u_band_control.u_step_gate`` enable from ``u_reg_bridge.core_write``); the interpolator outputs +0.18 to +0.20 ns
   * - setup, shift
     - +0.381 ns
     - +0.477 ns
   * - hold, worst of every mode and corner; at the fast corner
     - +0.065 ns; +0.082 ns
     - +0.067 ns (``host_rx_data[6]`` into ``u_host_link.bytes_left[6]``, slow corner); +0.083 ns
   * - crossings
     - 1 unlisted (mbist)
     - pass, with the new entry for port A's read data to ``scan_out``
   * - clock tree check: skew of core_clk, adc_clk, host_clk; core_clk insertion delay
     - 0.563, 0.421, 0.656 ns (fails); 3.163 ns
     - 0.565, 0.421, 0.575 ns; 3.161 ns
   * - power: frozen read, idle, write (share of full-load read)
     - 76.2%, 14.5%, 18.6% of 22.57 mW
     - 76.2%, 14.5%, 18.7% of 22.59 mW
   * - IR drop at 1.25 times full-load read (own script), VDD and VSS
     - (not compared)
     - 0.80%, 1.80%

All other own checks pass: four-state simulation, clock-gating share (92.9%), TopMetal2 spacing, signal layers, scan shift (2,696, 388 and 156 flops), the floorplan with routed utilization, MBIST on the final netlist.

The VSS drop of the project's IR script rose from 0.97% (r26) to 1.80% at 1.25 times full-load read, at the same spot beside the interior SRAM pair (1114.6, 1368.4 um), and it reads 1.10% even in idle, where the cells draw 3.3 mW; the script counts the pads' Liberty power (12.8 to 19.4 mW) on the core rails. The spot is a ``buf_16`` of the core_clk tree (``clk_tree_116083``, which switches in every workload) in the rows just west of the interior pair, where r26's worst spot also lay, 50 um further south; the grid there was not examined. Sign-off's IR item, which leaves the pads' current out, reads 0.51% on VDD and 0.49% on VSS.

Then, with the slack row taken off the pending list, sign-off ran again on r29's build, in the same clone: with ``--record``, which wrote ``runs/signoff.csv`` from r29's figures and read ``SIGNOFF OPEN`` (27 checks pass; routing's tool row open; record does not apply when recording), then as a plain run, which reads ``SIGNOFF OPEN`` (28 checks pass; only the top-layer tool row is open), and with ``--release``, which reads ``SIGNOFF FAIL`` (28 pass; routing fails, since the release bars allow no open item).

The worst paths of every mode and corner, and the worst setup path in full, are in ``r29_worst_paths.txt``. The layout picture is ``r29_routed.png``.
