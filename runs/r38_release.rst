r38: the power revision with the size-down step for ungated clock cells
=======================================================================

Run r38 is ``make signoff`` from an empty build in a fresh clone of commit d613b58 at 8 threads.
Its RTL is release 1.1's (the equalizer's product register moved to its operands, the interpolator's Horner steps fused), and its clock tree takes the clock cells that no gate stops a size down where their sinks come early (record of the release 1.1 trials).
It failed, and the size-down step was taken out again for run r39 (commit 1fc9019).

Cause
-----

The step sized each ungated buffer against 90 ps of slew at its loads with placement parasitics.
Routed, those buffers drive longer wires: a ``buf_4`` at the top of ``core_clk``'s new direct branch drove 0.166 pF with 0.27 ns of slew at global routing, and the branches it feeds, and ``host_clk``'s ungated tree, came out late.
The flow's own extraction before the ECO rounds read ``core_clk``'s latest sink at 3.42 ns (r37: 2.96 ns) and ``host_clk``'s at 4.19 ns (r37: 2.81 ns), so the register bridge's paths from those late registers to its early clock gates read -3.52 ns.
The first ECO round sized 56 clock buffers back up and buffered 101 slow long nets, which brought sign-off's extraction of its layout to -0.687 ns, but the skew stayed and the sized-up clock cells raised every workload's power.

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (release 1.0)
     - r38
   * - WNS after global routing's repair
     - -0.620 ns
     - -1.865 ns
   * - WNS before the ECO rounds (flow's extraction)
     - -1.473 ns
     - -3.520 ns
   * - Setup, func and mbist, slow corner (sign-off)
     - +0.076 ns
     - -0.171 ns (``u_reg_bridge.core_addr[6]`` to the clock gate of ``u_coef_ram[1]``)
   * - Hold, fast corner (sign-off)
     - +0.101 ns
     - -0.003 ns (2 endpoints)
   * - ``core_clk`` insertion delay, skew
     - 3.141 ns, 0.462 ns
     - 3.969 ns, 1.211 ns
   * - ``host_clk`` skew
     - 0.512 ns
     - 1.404 ns
   * - Full-load read
     - 22.70 mW
     - 23.19 mW
   * - Frozen read
     - 17.25 mW (76.0%)
     - 17.01 mW (73.4%)
   * - Idle
     - 3.37 mW (14.8%)
     - 3.77 mW (16.3%)
   * - Write
     - 4.24 mW (18.7%)
     - 4.67 mW (20.1%)

Sign-off read SIGNOFF FAIL: slack, clocks (``host_clk`` port skew 0.821 ns), electrical (4 pins over the slew limit, 1 over the capacitance limit) and record (its figures differ from r37's, which ``runs/signoff.csv`` holds), besides the top-layer tool row.
The bench on RTL and both netlists, gate-level simulation, equivalence, coverage, mutants, DRC, LVS, antennas, IR and the power grid passed.
The own checks passed but for the power shares (idle) and the clock tree.

The frozen-read share fell from 76.0% to 73.4% with every clock cell sized back up, which is the equalizer's change seen on a routed chip.
Glitch power is left out (design review, case P5).
No layout picture or worst-path excerpt was kept of this run.
