r13: the chip with its ECO round, and a whole sign-off run
=========================================================

Run r13 built commit d9881cc from placement onward (synthesis and placement were unchanged from r12), took sign-off's extraction of the views without the ECO round (``make eco-parasitics``), ran the ECO round on the filled database, and wrote the final views and GDS (``make ECO=1 gds``).
The sign-off command then ran whole on it with ``--record``.

::

  SIGNOFF OPEN rdc_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item is the routing check's top-layer item, which counts the bond pads' TopMetal2 openings as signal wiring (see the README).
``make signal-layers`` stands in for it and finds no signal wire above Metal5.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - worst hold
     - notes
   * - 3_4 placed
     - 0.537 ns
     - 0
     - -0.429 ns
     - ideal clocks
   * - 4_2 after the tree
     - 0.118 ns
     - 0
     - 0.037 ns
     - placement parasitics
   * - 5_1 global route
     - -0.340 ns
     - -8.06 ns
     - 0.053 ns
     - no overflow
   * - before the ECO round, sign-off
     - -0.008 ns
     -
     - -0.144 ns
     - one setup endpoint (``timing_loop.error[9]``), one hold endpoint from ``scan_in[0]``
   * - after the ECO round, sign-off
     - 0.034 ns
     - 0
     - 0.013 ns
     - every mode and corner; 31,557 cells, 45.1% of the core

The ECO round resized cells and added hold buffers against sign-off's own parasitics, routed the touched nets again, and found three antenna violations after routing.
A diode beside each violating pin cleared them in one round (``eco: diode for u_core.u_read_path.u_farrow.u_cg_step2.u_cell/SCE`` and two more).

Figures of the sign-off run: DRC clean with seal ring and fill (the 794 markers where bond pads meet their I/O cells lie inside the kit's black boxes and are not counted), LVS 24 of 24, IR drop 0.45% at full-load read (limit 1.6%), power 39.9 mW of which 18.5 mW in the pads, mutants 26 of 30 and 19 of 20.

The own checks on the final views:

::

  core_clk: 2705 sinks, insertion delay 2.408 to 2.793 ns     (limits 3.5 ns, skew 0.6 ns)
  adc_clk: 156 sinks, insertion delay 1.411 to 1.648 ns
  host_clk: 390 sinks, insertion delay 2.536 to 2.758 ns
  PASS clock tree
  PASS scan shift on build/flow/final/rdc_chip.v (2696, 388 and 156 flops)
  PASS signal layers
  PASS tm2 spacing
  power_workload_mw 21.560 share_pct 100.0
  power_frozen_mw 16.230 share_pct 75.3
  power_write_mw 3.742 share_pct 17.4
  power_idle_mw 2.869 share_pct 13.3
  FAIL power: frozen takes 75.3% of full-load read, budget 75%

Weaker cells in the tree (buf_4 leaves) lowered full-load and frozen power alike and left the frozen share where r12 had it.
Frozen read stays open, as does utilization (45.1% against 52%, which the pad ring and the east SRAM column rule out, see the specification's Core size section).
The own four-state and clock-gating checks were not rerun on r13, since neither reads the layout.

Release run r14
---------------

``make signoff`` then ran from an empty build in a fresh clone of commit dbbdc01 (75 minutes at 8 threads).
Synthesis, placement and the tree stages gave the same figures as r13, but global routing with its repair did not (WNS -0.215 ns in place of -0.340 ns after repair), so the later stages differ slightly.
The sign-off command gave the same verdict, ``SIGNOFF OPEN ... 28 passed; open: routing``, with the lock check not applicable outside the workspace that holds the locked files; setup +0.077 ns, hold +0.011 ns, 31,575 cells, DRC clean.
The own checks gave the clock tree at 2.40 to 2.81 ns with 0.41 ns of skew, four-state and gating-share passes, and frozen read at 75.2%.
The Makefile stopped the own checks at that power failure, so the TopMetal2, signal-layer and scan-shift checks did not run in r14; ``make signoff`` now runs every own check whatever the others give.
