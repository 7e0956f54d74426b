r30: row-end straps, first version
==================================

Run r29's own IR script read 1.80% of drop on VSS at 1.25 times full-load read (0.97% in r26), and 1.10% even in idle, at one spot west of the interior SRAM pair (1114.6, 1368.4 um).
The cause is in the grid, read from r29's final database: the core grid reaches the Metal1 rails only through stacked vias under its TopMetal1 stripes, 75.6 um apart for each net, and the rows west of the interior pair end at its halo (x = 1,122.72 um).
There the last VSS stack stands at x = 1,057 um; the next VSS stripe, at 1,132.5 um, lies inside the halo, where there are no rails to stack onto.
So each VSS rail of those rows feeds the cells beyond x = 1,057 um from one side only, over 66 um of Metal1, and r29's placement put two ``buf_16`` there (the core_clk tree's ``clk_tree_116083`` and the repair buffer ``place12634``), beside a skew cell and a partial-sum register.
The same holds wherever rows end at a halo: east of ``u_rx_fifo_ram`` the first VDD stack stands 66 um from the rows' start, and r29's frozen-read VDD worst spot lay there.
Sign-off's IR item, which leaves the pads' current out, read 0.49% on VSS.

``flow/row_end_straps.tcl`` adds, in the grid stage, a TopMetal1 strap a few microns inside each such row end, a copy of the grid's own stack onto each rail of the strap's net there, and a via to each TopMetal2 stripe of the net that the strap crosses.
Added to r29's routed database (an IR trial only: the stacks overlap signal wiring there), it took ``make ir``'s VSS drop at 1.25 times full-load read from 1.80% to 0.57%, and idle from 1.10% to 0.28%; VDD stayed at 0.80% (at the core_clk hub, not at a row end).

Run r30 is ``make signoff`` from an empty build in a fresh clone of commit 7324e3b, which had this first version (12 straps, for rail ends over 20 um from their net's last stack), at 8 threads: 82 minutes.
Placement, the tree and its repair gave r29's figures; global route read -0.376 ns (r29 -0.392 ns).
Sign-off reads ``SIGNOFF FAIL`` (25 checks pass): routing, DRC and LVS fail on the grid, and record on r29's recorded figures.

.. list-table::
   :header-rows: 1

   * - Item
     - r29
     - r30
   * - setup, func and mbist; shift
     - +0.089 ns; +0.477 ns
     - +0.069 ns (``u_timing_loop.integrator[10]`` to the interpolator queue's gate enable); +0.703 ns
   * - hold, every mode and corner
     - +0.067 ns
     - +0.056 ns (``host_rx_data[6]``, slow corner)
   * - DRC
     - none
     - 2,220 markers: TM1.a 1,434, TM1.b 622, TM2.a 135, TM2.b 23, TV2.b 6
   * - routing shorts; LVS shorts
     - none; none
     - VDD to VSS on TopMetal2 at (543.0, 1095.7 um); the same short in LVS
   * - host_clk skew (own clock tree check)
     - 0.575 ns
     - 0.745 ns (fails; limit 0.6 ns)
   * - first ECO round's session at its start (WNS, TNS)
     - -0.753 ns, -3.89 ns
     - -5.042 ns, -13.55 ns (the path was not examined; the rounds closed it)

Two faults of the first version caused the DRC and LVS failures:

- The stack it copied was the first one found, which stood under one of the ring's 5 um stripes, so every new stack had 4.8 um pads on Metal2 to Metal5 and a 5 um TopMetal1 pad sticking out of the 2.2 um strap (TM1.a, TM1.b).
- It put a TopMetal2 via wherever a TopMetal2 shape of the net lay within the strap's height, without asking whether the shape crossed the strap; the pads' TopMetal2 connections to the ring count as such shapes, and a VSS via then landed on a VDD stripe (the short, TM2 and TV2 markers).

The host_clk skew came from one net: ``u_core.u_reg_bridge.host_data_clk``, from the register bridge's host data gate at (1,094, 905 um) over ``u_rx_fifo_ram`` to ``clk_tree_216655`` at (1,389, 830 um), read 0.328 pF and 0.205 ns of wire delay in r30 against 0.136 pF and 0.044 ns in r29, and the tree below it the same way, so that ``wdata_held`` in the register bridge arrived at 3.245 ns against 3.083 ns.
The net crosses the rows on both sides of ``u_rx_fifo_ram``, where r30 had added straps with 4.8 um stack pads on every rail; the detour was not traced further.

The second version (commit e0aedd4) copies a stack from under a 2.2 um stripe, puts a TopMetal2 via only where a stripe of the net spans the strap, and adds a strap only where a rail ends over 30 um from its net's last stack, which leaves 8 straps.
A geometry test written for this trial and not kept in the repository (shapes of VDD and VSS on one layer closer than the deck's spacing, near the straps) found 758 conflicts in r30's grid and none in the second version's grid stage output.
On r29's routed database the second version reads 0.58% on VSS at 1.25 times full-load read.
