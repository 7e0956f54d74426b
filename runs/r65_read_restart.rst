Run r65: the read restart and status mends, laid out
====================================================

Run r65 lays out the RTL of commit 42541a1, in which the read path's start and end follow the channel capture, STATUS shows the write path's end pulse, and the loop-latency assertion leaves out the input gaps of a slow ``adc_clk``.
It is ``make signoff`` at 8 threads in a fresh clone with an empty build.
The flow is release 1.1's but for global routing, which keeps 10% of Metal5 free instead of 15% (commit ecf7315).
The chip is not signed off: the clock tree misses its limits, and sign-off's clock item fails with it.

The run
-------

The first attempt stopped in global routing with GRT-0116.
After 50 extra iterations six gcells in the halo above the receive FIFO's SRAM, at (1159 to 1210, 1065 to 1087) um, each held one track too many on Metal5, 59 tracks of overflow in all.
Their nets are mostly the gated clocks of the write path, the laser FIFO and the pulse SRAMs, which the flow holds to Metal4 and Metal5, on their way east below ``u_coef_ram[2]``, and the SRAM's edge takes part of the lowest gcells.

- A 0.0 region adjustment of Metal4 and Metal5 over every SRAM and its halo raised the resources that global routing reported for the two layers about 25-fold (Metal4 538,308 to 14,813,602) and the overflow to 180. It was dropped.
- With Metal5 at 0.10 (commit ecf7315, also in the ECO rounds' incremental routes) the route ended with no overflow after 16 extra iterations, and the run went on from that stage.

The databases before global routing are those of 42541a1, whose flow inputs for those stages equal ecf7315's, and the run restarted at global routing once the change was in, so every stage ran once on ecf7315's inputs.
The clone was moved to ecf7315 before its detailed routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Note
   * - placement (``3_place_timing.rpt``)
     - -0.093 ns
     - r64: -0.02 ns
   * - after clock tree
     - -0.221 ns
     -
   * - global route, before its repairs
     - -3.845 ns
     - 382 endpoints
   * - global route, after its repairs
     - -1.382 ns
     - r58: -1.073 ns
   * - first ECO round start, sign-off's extraction
     - -1.665 ns
     - 12 slow drivers buffered, 0 clock repeaters
   * - sign-off
     - -0.309 ns
     -

Detailed routing ended with no violation.

Results
-------

Sign-off read SIGNOFF FAIL with 25 checks passing, failing on slack, clocks and record, with the top-layer tool row open:

- Setup -0.309 ns in func and mbist at the slow corner, ``u_reg_bridge.core_addr[0]`` into the read root clock gate ``u_read_path.u_cg_root``, 6 of 7,409 endpoints missing by 0.472 ns in all (r64: +0.052 ns). Hold +0.059 ns.
- The record item fails because ``runs/signoff.csv`` holds r64's figures: setup, wire length (2.347 m against 2.275 m) and excepted endpoints (10,756 against 10,648). A ``signoff run --record`` on the build was started beside the sign-off and stopped unfinished, for the session's time.
- DRC, LVS (24 of 24), antennas, grid, IR drop, electrical limits (28 of 28), corners, power (39.741 mW at sign-off), the bench on RTL and both netlists, gate simulation, coverage, mutants, equivalence and crossings pass.

- Clock tree (``make clock-tree``, slow corner, sign-off's capacitance): ``core_clk`` 3.362 to 4.067 ns (0.705 ns), ``host_clk`` 3.480 to 5.509 ns (2.029 ns), ``adc_clk`` 1.496 to 1.842 ns (0.346 ns). The limits are 3.5 ns of insertion delay and 0.6 ns of skew. Release 1.1 (r64) read 2.829 to 3.349 ns, 0.508 ns and 0.373 ns.
- Sign-off's clock item: host_clk's port-register skew 0.955 ns at ``u_tx_fifo.u_tx_fifo_ram.a_capture`` (limit 0.6 ns), and 172.6 ps of clock slew at the typical corner on ``u_equalizer.partial[160]`` (18 of 3,188 pins over 150 ps).
- Own checks: xprop, clock gating (92.7%), scan shift (2,644, 388 and 156 flops), TopMetal2 spacing, signal layers, floorplan (34,384 instances, 54.9% routed utilization) and MBIST on the final netlist pass, and so does ``make ir`` at 1.25 times every workload. Power: full-load read 22.480 mW, frozen read 16.070 mW (71.5%), write 3.877 mW (17.2%), idle 3.013 mW (13.4%).

The two clock misses
--------------------

``host_clk``.
Its latest sinks are the transmit FIFO's port A registers and SRAM pin.
The clock switch's host gate ``u_tx_fifo.u_clock_switch.u_host_gate`` (``slgcp_1``) was placed at (1105, 639) um, west of the receive FIFO's SRAM, and its one load, the tree buffer ``clk_tree_021665`` above the switch's OR gate, at (1347, 639) um, 242 um away across the SRAM.
At the base flow's end the gate drove 0.215 pF with 1.35 ns of slew and 1.07 ns of delay, and the buffer after it took 0.58 ns, so ``u_tx_fifo_ram/A_CLK`` arrived at 5.45 ns.
It is the only clock gate in the chip with more than 0.3 ns of slew at a load.
The clock tree stage gives a far net a buffer beside its driver only when the driver is a logic cell, and it counts ``slgcp`` gates as strong.
The first ECO round's clock repeater needs sinks with one clock, and the port A registers have two (``host_clk`` in func, ``core_clk`` in MBIST), so it made none; its port A step sized ``clk_tree_021665`` to ``buf_16``, and the later rounds leave port A's sinks out of the latest sinks.

``core_clk``.
The whole tree arrives about 0.4 ns later than r64's, with its earliest sink at 3.19 ns at the base flow's end against 2.83 ns in r64's final layout.
At the clock tree stage it read 3.047 to 3.300 ns, so the routed clock nets came out slower than their estimates, and the skew rounds of that stage had stacked delay cells above early branches (two ``dlygate4sd3_1`` above ``u_mbist``'s run gate, for example) against a latest branch that routing then moved.
The latest sinks, ``u_farrow.y[0]`` to ``y[5]`` at 4.04 ns, lie below three such cells.
Whether the smaller Metal5 reserve lengthened the clock routes was not measured.

Not done
--------

No fix of either miss was tried in this session.
A buffer beside a clock gate whose loads are far (the clock tree stage's rule without the ``slgcp`` exception, or a step in the first ECO round's port A branch) would take about 1 ns off the transmit FIFO's port A branch, which still leaves ``host_clk``'s skew near 0.9 ns on this placement.

The layout picture is ``r65_routed.png``.
