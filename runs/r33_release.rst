r33: the release run with tree-ordered scan chains and shared SRAM ties
=======================================================================

Run r33 is ``make signoff`` from an empty build in a fresh clone of commit 49bd8e3, at 8 threads: 85 minutes from synthesis to the last own check.
Its flow is run r32's (see that record) with each chain cut where both end flops take only the chain's clock: the host chain now runs from ``u_rx_fifo.write_count[0]`` to ``u_rx_fifo.write_count[2]``, where r32's ended on ``u_rx_fifo_ram.a_capture``, behind the port-A clock switch.
The tree stage's database is byte for byte r32's (``cmp``); from the tree's repair on, the chain cut moves one step and the figures differ slightly.

.. list-table::
   :header-rows: 1

   * - Stage
     - r31
     - r33
   * - placement repair, ideal clocks (WNS)
     - +0.21 ns
     - +0.13 ns
   * - after the tree's repair (WNS, hold)
     - +0.256 ns, +0.089 ns
     - -0.117 ns, +0.083 ns (as r32)
   * - hold buffers: tree repair, MBIST stage, global route, first ECO round
     - 230, 447, 0, 114
     - 257, 163, 1, 81
   * - global route after repair (WNS, TNS)
     - -1.302 ns, -4.75 ns
     - -1.067 ns, -9.49 ns (``u_timing_loop.phase[18]``, behind a chain of rebuffer cells from the MBIST stage's repair, as in r32; see r34's record)
   * - sign-off's extraction before the ECO rounds (WNS, TNS)
     - -1.144 ns, -6.43 ns
     - -0.856 ns, -6.20 ns
   * - first round: rebuffer cells removed; slow nets buffered halfway; SRAM input buffers; clock delay cells
     - 45; 36; 23; 2 for 3 registers
     - 157; 44; 23; 2 for 4 registers
   * - second round's session at its start and end (WNS)
     - -0.023 ns; +0.076 ns
     - -0.125 ns (a laser FIFO entry gate's enable, sized in the round); +0.067 ns
   * - routed wire length (sign-off)
     - 2.362 m
     - 2.219 m
   * - routed utilization; instances without fill and pad ring
     - 53.9%; 32,506
     - 53.5%; 31,823

By kind, r33's final netlist has 201 tie cells (r31: 792), 555 hold cells (1,122), 358 antenna diodes (439), 349 rebuffer cells (281) and 3,287 buffers that repair named ``place*`` (2,825).
The shared ties and the chain order took out 1,158 cells; setup repair on this placement, whose read path read 0.08 ns worse after placement repair than r31's, put back about 530.

Sign-off on r33, as the release run left it, reads ``SIGNOFF FAIL``: 27 checks pass, the top-layer tool row is open, and record fails because ``runs/signoff.csv`` held r31's figures (power 39.51 mW against 41.77 mW, wire length 2.219 m against 2.362 m, excepted endpoints 10,772 against 10,774).
Crossings passes: no chain starts or ends behind a FIFO clock switch.

.. list-table::
   :header-rows: 1

   * - Item
     - r31
     - r33
   * - setup, func and mbist, slow corner
     - +0.063 ns (``u_reg_bridge.core_addr[0]`` to the write path's root gate enable)
     - +0.060 ns (``u_farrow.mu_s2[1]`` to ``u_farrow.y[0]``, the interpolator's third Horner step)
   * - setup, shift
     - +0.796 ns
     - +0.829 ns
   * - hold, worst of every mode and corner
     - +0.075 ns (fast corner)
     - +0.095 ns (``u_band_control.step[3]`` into ``u_coef_ram[0]``, fast corner)
   * - DRC with seal ring and fill; LVS
     - none; 24 of 24 items
     - none; 24 of 24 items
   * - clock tree check: skew of core_clk, adc_clk, host_clk; core_clk insertion delay
     - 0.559, 0.294, 0.448 ns; 3.156 ns
     - 0.454, 0.339, 0.519 ns; 3.137 ns
   * - sign-off's clock skew and clock slew
     - 0.561 ns; 98 ps
     - 0.547 ns; 97 ps
   * - IR drop at 1.25 times full-load read (own script), VDD and VSS
     - 0.74% (core_clk gate field), 0.60%
     - 0.59% (read-path logic at 580.1, 926.1 um), 0.49%
   * - IR drop in idle (own script), VDD and VSS
     - 0.28%, 0.30%
     - 0.21%, 0.21%
   * - sign-off's IR item
     - 0.51%
     - 0.49%
   * - power: frozen read, idle, write (share of full-load read)
     - 76.3%, 14.6%, 18.7% of 22.62 mW
     - 76.0%, 14.8%, 18.6% of 22.75 mW

The own script's VDD worst spot has moved from the core_clk gate field (r31) to read-path logic, while sign-off's IR item puts its VDD worst (0.49%) at a gate buffer of that field.
Idle stands 0.2 points from its budget, as in r32: the skew cells that every workload shares drew more than in r31 (see r32's record).
All other own checks pass: four-state simulation, clock-gating share, TopMetal2 spacing, signal layers, scan shift (2,696, 388 and 156 flops, bit for bit through the new order), the floorplan with routed utilization, MBIST on the final netlist.
The worst paths are in ``r33_worst_paths.txt``, the layout picture in ``r33_routed.png``.

After ``runs/signoff.csv`` was recorded from r33 (``signoff run ... --record``, which read SIGNOFF OPEN with 27 checks passing and record not compared), sign-off on r33's build reads ``SIGNOFF OPEN`` (28 checks pass; only the top-layer tool row is open), and ``--release`` reads ``SIGNOFF FAIL`` (28 pass; routing fails on that row).
