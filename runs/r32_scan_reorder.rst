r32: scan chains along the clock tree, and shared SRAM ties
===========================================================

Run r31 had 32,506 instances against the estimate of about 31,000, and two groups of cells stood out in its final netlist (read from ``build/checks/power/workload.instances.tsv`` and its database):

- 792 tie cells, 783 of them on SRAM pins (the byte masks of both ports, ``A_DLY``, and the data inputs of the FIFOs' read-only port B), one cell a pin, since ``repair_tie_fanout`` gives every tied pin its own.
- 1,122 hold delay cells, 733 of them on flops' scan inputs (``SCD``), in front of 716 of the 3,237 flop-to-flop steps of the chains. Every one of those steps joined two flops on different leaf nets of the clock tree. By how far up the tree the two flops' clocks part, counted in nets above the capture flop's leaf:

.. list-table::
   :header-rows: 1

   * - Levels up to the common net
     - Steps
     - With hold cells
   * - 0 (same leaf net)
     - 1,219
     - 0
   * - 1
     - 500
     - 3
   * - 2 to 3
     - 118
     - 16
   * - 4 and more
     - 1,400
     - 697

Stage 3_2 stitches each chain by place, before the tree exists, so 1,400 of its 3,237 steps join flops whose clocks part four or more levels up, where the skew between them reaches the hold margin in shift mode.

Two changes, in commit 7623195:

- Stage 2_1 lets neighbouring tied pins of one SRAM with the same value share one tie cell: up to 8 pins within 30 um along the pin edge. It removes 623 of the 783 SRAM tie cells.
- Stage 4_2 stitches each chain again once the tree is built (``flow/scan_reorder.tcl``): the chain keeps its flops and pads and follows a walk through its clock tree, all flops of a leaf net in a row, and at each net on to the branch whose flops lie nearest on average. On r31's tree the walk gave 2,641 steps within a leaf net, 376 one level up and 132 four or more levels up, for 126.5 mm of scan wire against 92.4 mm (Manhattan distance between the flops, not routed length). Run on r31's tree database alone, the tree's repair stage added 104 hold buffers (r31: 230) and the MBIST stage 114 (r31: 447).

Run r32 is ``make signoff`` from an empty build in a fresh clone of commit 7623195, at 8 threads: 81 minutes.
The new ties change global placement, so r32's figures differ from r31's from placement on.

.. list-table::
   :header-rows: 1

   * - Stage
     - r31
     - r32
   * - placement repair, ideal clocks (WNS)
     - +0.21 ns
     - +0.13 ns
   * - hold buffers: tree repair, MBIST stage, global route, first ECO round
     - 230, 447, 0, 114
     - 258, 163, 19, 130
   * - after the tree's repair (WNS, hold)
     - +0.256 ns, +0.089 ns
     - -0.117 ns (``u_timing_loop.integrator[10]`` to the interpolator queue's gate enable, through one ``nand3_1`` driving 0.128 pF), +0.083 ns
   * - global route after repair (WNS, TNS)
     - -1.302 ns, -4.75 ns
     - -1.059 ns, -9.96 ns (``u_timing_loop.phase[18]``, through 23 rebuffer cells in a row, which the MBIST stage's repair strung (corrected in r34's record; this row first named global routing's repair); the first ECO round removes such chains)
   * - sign-off's extraction before the ECO rounds (WNS, TNS)
     - -1.144 ns, -6.43 ns
     - -0.746 ns, -12.08 ns
   * - second round's session at its start and end (WNS)
     - -0.023 ns; +0.076 ns
     - -0.163 ns; +0.065 ns
   * - routed wire length (sign-off)
     - 2.362 m
     - 2.217 m
   * - routed utilization; instances without fill and pad ring
     - 53.9%; 32,506
     - 53.5%; 31,804

By kind, r32's final netlist has 201 tie cells (r31: 792), 606 hold cells (1,122), 311 antenna diodes (439), and 3,287 buffers that repair named ``place*`` (2,825): setup repair added 587 buffers from placement through global routing against r31's 370, on a placement whose read path read 0.08 ns worse at placement.

Sign-off on r32, as the release run left it, reads ``SIGNOFF FAIL`` (26 checks pass): crossings and record fail, and the top-layer tool row is open.

- Crossings, MBIST mode: the host chain ended on ``u_rx_fifo_ram.a_capture``, a port-A register behind the FIFO clock switch, which runs on ``core_clk`` in MBIST; sign-off found a crossing from it to ``scan_out[1]`` with no entry, and the entry for r27's chain end (``u_tx_fifo_ram.a_rdata`` to ``scan_out*``) matched nothing.
- Record: ``runs/signoff.csv`` held r31's figures, and power (39.47 mW against 41.77), wire length and the count of excepted endpoints (10,762 against 10,774) moved past their tolerances.

.. list-table::
   :header-rows: 1

   * - Item
     - r31
     - r32
   * - setup, func and mbist; shift
     - +0.063 ns; +0.796 ns
     - +0.065 ns; +0.667 ns
   * - hold, worst of every mode and corner
     - +0.075 ns
     - +0.095 ns
   * - DRC with seal ring and fill; LVS
     - none; 24 of 24
     - none; 24 of 24
   * - clock tree check: skew of core_clk, adc_clk, host_clk; core_clk insertion delay
     - 0.559, 0.294, 0.448 ns; 3.156 ns
     - 0.466, 0.285, 0.524 ns; 3.129 ns
   * - IR drop at 1.25 times full-load read (own script), VDD and VSS
     - 0.74%, 0.60%
     - 0.59%, 0.49%
   * - power: frozen read, idle, write (share of full-load read)
     - 76.3%, 14.6%, 18.7% of 22.62 mW
     - 76.0%, 14.8%, 18.7% of 22.72 mW

Idle rose to 14.8% of full-load read, 0.2 points from its budget: the shared skew cells drew 0.326 mW in every workload against 0.227 mW in r31, and the transmit FIFO's 0.102 mW against 0.008 mW; the skew step places cells by the tree's arrivals, which differ from run to run.

All other own checks pass: four-state simulation, clock-gating share, TopMetal2 spacing, signal layers, scan shift (2,696, 388 and 156 flops), the floorplan with routed utilization, MBIST on the final netlist.

The next commit cuts each chain where both end flops take only the chain's clock and the last is no synchronizer's first stage, and drops the crossing entry for a chain that ends behind a switch.
