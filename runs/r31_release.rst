r31: the release run with row-end straps
========================================

Run r31 is ``make signoff`` from an empty build in a fresh clone of commit e0aedd4, at 8 threads: 79 minutes from synthesis to the last own check.
Its flow is run r29's with the grid stage's row-end straps in their second version (see r30's record): 8 TopMetal1 straps, each with a stack onto every rail that ends at a macro's halo over 30 um from its net's last stack.
Synthesis, placement and the tree gave r29's figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - r29
     - r31
   * - placement repair, ideal clocks (WNS)
     - +0.21 ns
     - +0.21 ns
   * - after the tree's repair (WNS, hold)
     - +0.256 ns, +0.089 ns
     - +0.256 ns, +0.089 ns
   * - global route after repair (WNS, TNS)
     - -0.392 ns, -3.50 ns
     - -1.302 ns, -4.75 ns (one endpoint, ``u_reg_bridge.host_req_rdata[21]``; the next, the timing loop and the interpolator outputs, -0.38 to -0.03 ns as in r29)
   * - sign-off's extraction before the ECO rounds, all modes (WNS, TNS)
     - -0.753 ns, -3.89 ns
     - -1.144 ns, -6.43 ns
   * - first round: slow nets buffered halfway; SRAM input buffers; clock delay cells
     - 50; 15; 1 for 2 registers
     - 36; 23; 2 for 3 registers
   * - second round's session at its start and end (WNS)
     - -0.011 ns; +0.090 ns
     - -0.023 ns (the write path's root gate enable); +0.076 ns
   * - routed utilization; instances without fill and pad ring
     - 54.0%; 32,554
     - 53.9%; 32,506

Before the ECO rounds, r31's worst path ran from ``u_reg_bridge.core_addr[0]`` through the register read-back logic to ``host_req_rdata[21]``, where one ``a21o_1`` drove 0.323 pF with a 2.0 ns edge: its net left (1,066, 1,094 um) for (1,453, 1,093 um), a point 390 um east across the channel between ``u_rx_fifo_ram`` and the interior SRAM pair, and global routing sent it north round the interior pair and east of the pulse-strategy SRAMs instead.
Global routing had overflow after its first pass in r29 as in r31 and removed it in 12 or 13 further passes; which nets take the long way then is not stable from one grid to the next, and this record does not show that the straps caused this one.
The straps add no stack in the four rows of that channel (its rails run the core's width).
The first ECO round's slow-net step buffered the net halfway, as it does the long nets of every run.

Sign-off on r31, as the release run left it, reads ``SIGNOFF FAIL``: 27 checks pass, the top-layer tool row is open, and record fails because ``runs/signoff.csv`` held r29's figures (excepted endpoints 10,774 against 10,772).

.. list-table::
   :header-rows: 1

   * - Item
     - r29
     - r31
   * - setup, func and mbist, slow corner
     - +0.089 ns (``u_band_control.u_step_gate`` enable)
     - +0.063 ns (``u_reg_bridge.core_addr[0]`` to the write path's root gate enable); the interpolator outputs +0.137 ns and more
   * - setup, shift
     - +0.477 ns
     - +0.796 ns
   * - hold, worst of every mode and corner
     - +0.067 ns (``host_rx_data[6]``, slow corner)
     - +0.075 ns (``u_reg_bridge.core_wdata[28]`` into ``u_coef_ram[2]``, fast corner)
   * - laser outputs, hold at the fast corner
     - +0.319 ns
     - +0.299 ns
   * - DRC with seal ring and fill; LVS
     - none; 24 of 24 items
     - none; 24 of 24 items
   * - clock tree check: skew of core_clk, adc_clk, host_clk; core_clk insertion delay
     - 0.565, 0.421, 0.575 ns; 3.161 ns
     - 0.559, 0.294, 0.448 ns; 3.156 ns
   * - IR drop at 1.25 times full-load read (own script), VDD and VSS
     - 0.80%, 1.80%
     - 0.74% (at the core_clk hub), 0.60%
   * - IR drop in idle (own script), VDD and VSS
     - 0.40%, 1.10%
     - 0.28%, 0.30%
   * - sign-off's IR item
     - 0.51%
     - 0.51%
   * - power: frozen read, idle, write (share of full-load read)
     - 76.2%, 14.5%, 18.7% of 22.59 mW
     - 76.3%, 14.6%, 18.7% of 22.62 mW

All other own checks pass: four-state simulation, clock-gating share, TopMetal2 spacing, signal layers, scan shift (2,696, 388 and 156 flops), the floorplan with routed utilization, MBIST on the final netlist.

The own script's VDD worst spot at 1.25 times full-load read (0.74%) is a skew cell, ``clk_skew16880``, 27 um from the core's centre in the core_clk gate field.
There 19 ``buf_16`` and 15 clock gates stand within 76 by 40 um, midway between two VDD stacks 75.6 um apart (read from r31's database).
No strap was added there.

Then sign-off ran again on r31's build, in the same clone, with the pending rows at r31's figures: with ``--record``, which wrote ``runs/signoff.csv`` from r31's figures and read ``SIGNOFF OPEN`` (27 checks pass; routing's tool row open; record does not apply when recording), then as a plain run, which reads ``SIGNOFF OPEN`` (28 checks pass; only the top-layer tool row is open), and with ``--release``, which reads ``SIGNOFF FAIL`` (28 pass; routing fails, since the release bars allow no open item).

The worst paths of every mode and corner, and the worst setup path in full, are in ``r31_worst_paths.txt``. The layout picture is ``r31_routed.png``.
