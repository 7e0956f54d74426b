r39: release 1.1's run, with the product register moved to its operands
========================================================================

Run r39 is ``make signoff`` from an empty build in a fresh clone of commit 1fc9019 at 8 threads.
Its RTL removes the equalizer's product register, forms the products in the partial-sum cycle from a sample operand and tap operands (specification, section Equalizer operands), and fuses the interpolator's Horner steps.
Its clock tree gives the ungated registers of ``core_clk``'s far net a buffer of their own and makes splits below no gate ``buf_4`` (record of the release 1.1 trials), without r38's size-down step.

Sign-off reads SIGNOFF FAIL with 26 checks passing: slack fails on one endpoint, record fails because ``runs/signoff.csv`` held release 1.0's figures, and the top-layer tool row is open.
The own checks pass but for the clock tree.
The chip is not signed off, and release 1.1 does not meet setup or the clock tree's limits.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (release 1.0)
     - r39
   * - Setup, func and mbist, slow corner
     - +0.076 ns
     - -0.152 ns, one endpoint (clock gate of ``u_coef_ram[1]``)
   * - Setup, shift
     - +0.442 ns
     - +0.582 ns
   * - Hold, every mode and corner
     - +0.098 ns
     - +0.053 ns (fast corner)
   * - ``core_clk`` insertion delay, skew
     - 3.141 ns, 0.462 ns
     - 3.500 ns, 0.755 ns (limits 3.5 and 0.6 ns)
   * - ``host_clk``, ``adc_clk`` skew
     - 0.512 ns, 0.324 ns
     - 1.403 ns, 0.339 ns
   * - Full-load read
     - 22.70 mW
     - 22.78 mW
   * - Frozen read
     - 17.25 mW (76.0%)
     - 16.64 mW (73.0%)
   * - Idle
     - 3.37 mW (14.8%)
     - 3.39 mW (14.9%)
   * - Write
     - 4.24 mW (18.7%)
     - 4.29 mW (18.8%)
   * - Instances (placed cells), utilization
     - 31,747, 53.5%
     - 33,224, 54.2%
   * - Cells at synthesis
     - 30,427
     - 30,337
   * - Wire length
     - 2.207 m
     - 2.225 m
   * - Sign-off IR drop (VDD)
     - 0.49%
     - 0.46%
   * - IR drop at 1.25 times full-load read, VDD and VSS (``make ir``)
     - 0.59%, 0.50%
     - 0.62%, 0.52%
   * - Clock slew, typical corner
     - 96 ps
     - 132 ps
   * - Mutants caught, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The bench on RTL and both netlists, gate-level simulation, equivalence, coverage, DRC with seal ring and fill, LVS, antennas, IR, the power grid, electrical limits and port skew pass, and so do the scan shift, MBIST on the final netlist, TopMetal2 spacing, signal layers, the floorplan and the clock-gating share (92.7%).

Power
-----

Frozen read falls to 73.0% of full-load read (budget 75%, aim 74.5%): the equalizer's product register and its leaf buffers are gone from both reads, while the tap operands load with the taps in full-load read only.
Full-load read stays near release 1.0's (22.78 against 22.70 mW), because the tap operands and the ECO rounds' cells make up for the register.
Idle reads 14.9% against 15%, so the idle cut that the revision asks for (0.10 mW at least, aim 14.7%) did not come about: on r37's placement the far net's own buffer and the ``buf_4`` splits saved about 0.10 mW before routing, and routed idle rose by 0.014 mW instead.
The figures leave glitch power out, so the frozen-read saving is an upper bound (design review, case P5).

Setup
-----

The one failing endpoint is the enable of the clock gate of ``u_coef_ram[1]``, from ``u_reg_bridge.core_addr[4]`` (``r39_worst_paths.txt``).
That flop drives 222 fF at 0.72 ns of slew, and the second ECO round kept it as a slow driver with no larger size.
The path's launch clock arrives at 3.11 ns through ``core_clk``'s late branch, while the gate takes its clock early from the gate field.
The next step is an ECO stage on this database that gives the gate's enable path its own copy of the address bit or buffers the flop's other loads away from it; it was not made.

Clock tree
----------

``host_clk``'s latest sinks are the receive FIFO's port A read-data registers (``u_rx_fifo.u_rx_fifo_ram.a_rdata``), behind the FIFO's clock switch, at 4.263 ns against 2.859 ns at the earliest (r37: 3.01 ns latest).
The receive FIFO SRAM's port A clock pin arrives with them, at 4.254 ns, and ``all_registers -clock core_clk -clock_pins`` counts it among ``core_clk``'s sinks, because both clocks reach the switch.
The second ECO round lengthens a useful-skew cell only where no sink then arrives after the clock's latest sink, and with that pin as the latest sink it took the clock of the equalizer's outputs (``u_equalizer.z``) to 3.500 ns, which sets ``core_clk``'s insertion delay and its skew of 0.755 ns.
r38, with the size-down step, read the same ``host_clk`` figures (4.270 ns, 1.404 ns), so that step was not their cause.
Nor is the far net's own buffer: run r40, with release 1.0's clock tree script and release 1.1's RTL, read ``host_clk`` at 4.407 ns with 1.491 ns of skew at the same registers (record of run r40), where r37 read 3.01 ns with no receive FIFO register among the latest.
So the late port A branch comes with release 1.1's netlist and placement, and why routing makes it 1.4 ns late was not found.
Read later on this final database (runs r41 to r47, section Cause of the late port A branch): the tree stage had put the branch's only buffer among its loads, 300 um from the switch's ``or2_1``, which then drove 178 fF at 1.12 ns of slew once routed; in r37 the OR sat beside port A's gate.
Leaving the dual-port SRAMs' port A pins out of ``core_clk``'s sinks, in the tree stage and in the ECO rounds, and balancing the switch's port A branch against ``host_clk``'s other sinks are the fixes to try next.

Not checked
-----------

- ``signoff run --release`` was not run on this build. ``signoff run --record`` on it read SIGNOFF FAIL with 26 checks passing, slack failing and the tool row open, and ``runs/signoff.csv`` now holds r39's figures (release 1.0's are in commit 0041936).
- Sign-off's equivalence item passes with a note: 39 of 11,410 compare points, the interpolator's ``h1`` register among them, rest on 20,000 random cycles and not on a proof. The interpolator's unit check compares its netlist with release 1.0's RTL over 60,000 cycles.
- The reset trees (``r38_reset_tree.patch``) are not in this run.
- The worst paths are in ``r39_worst_paths.txt`` and the layout picture in ``r39_routed.png``.
