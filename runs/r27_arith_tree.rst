r27: carry-save trees in synthesis, and an open net after the first ECO round
==============================================================================

Run r26's last failing path is Horner step 3 of the interpolator (``rtl/farrow.sv``: a 15 by 9 bit multiply, a 17-bit add and saturation in one cycle), which placement repair could not take past +0.09 ns with ideal clocks.
The RTL is frozen, so the trials below change how synthesis builds the arithmetic.
Each trial is the flow from synthesis through detailed placement (``make ... build/flow/results/5_1_global_route.odb`` in a clone of commit 3c12172 with ``SYNTH_ARGS`` set in ``flow/config.mk``, 4 threads); the booth trials were stopped after placement.

.. list-table::
   :header-rows: 1

   * - ``SYNTH_ARGS``
     - cells at synthesis
     - chip area at synthesis (SRAMs and pads included)
     - placed design area
     - WNS after detailed placement (``3_place_timing.rpt``), ideal clocks
   * - none (run r26)
     - 30,359
     - 1,932,418 um2
     - 989,419 um2
     - +0.056 ns (``u_farrow.y[1]``)
   * - ``-booth``
     - 23,950
     - 1,868,576 um2
     - 974,959 um2
     - -0.422 ns, TNS -2.99 ns (``u_farrow.y[4]``)
   * - ``-booth -arith_tree``
     - 24,104
     - 1,871,205 um2
     - 976,737 um2
     - -0.557 ns, TNS -4.21 ns (``u_farrow.y[6]``)
   * - ``-arith_tree``
     - 30,450
     - 1,933,838 um2
     - 987,291 um2
     - +0.127 ns (``u_farrow.y[3]``)

Yosys's Booth multipliers take a fifth of the cells away but make the interpolator's outputs half a nanosecond slower; they would also take the routed utilization under the 52% target at the fixed core, since the cell area falls by about 64,000 um2.
The carry-save trees of ``arith_tree`` (sums of products and chains of adds) gain 0.07 ns on the interpolator's outputs at placement, for 91 more cells, and commit 81c34e6 takes them.

Run r27 is ``make signoff`` from an empty build in a fresh clone of 81c34e6, at 8 threads.
The clone of the ``-arith_tree`` trial, run at 4 threads, gave the same figures through the tree's repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - r26
     - r27
   * - placement repair, ideal clocks (``3_3_repair``, WNS)
     - +0.09 ns
     - +0.21 ns
   * - after the tree's repair (WNS, hold)
     - -0.238 ns, +0.088 ns
     - +0.256 ns, +0.089 ns
   * - global route after repair (WNS, TNS, hold)
     - -0.656 ns, -23.4 ns, +0.033 ns
     - -0.392 ns, -3.50 ns, -0.083 ns
   * - cells at global route
     - 32,431
     - 32,119
   * - sign-off's extraction before the ECO rounds, all modes (WNS, TNS)
     - -1.019 ns, -11.0 ns
     - -0.753 ns, -3.89 ns
   * - first round: rebuffer cells taken out
     - 159
     - 45

At global route the interpolator outputs ``y[0]`` to ``y[7]`` read -0.30 to -0.38 ns (r26: down to -0.61 ns), behind the timing loop's ``phase[18]`` at -0.39 ns.

The run stopped after the first ECO round and the laser stage, at sign-off's extraction of their views (``make ECO=1 trim-parasitics``)::

    FAIL  parasitics   0 of 3 items passed, 28 s
            fail slow_1p08V_125C: 1 of 32451 loaded nets have no or partial parasitics (unrouted or open?): _11920_

Net ``_11920_`` drives ``_42630_`` and two rebuffer cells, ``rebuffer18624`` and ``rebuffer18625``.
Before the round it drove ``_42630_`` and ``rebuffer18691``, the head of a chain of rebuffer cells that forked into the two.
The round takes chains of three or more rebuffer cells out before its incremental routing starts, and then reconnects one load of each net that now reaches a former chain's loads, so that the router takes the net as new and its old wire is destroyed.
Only loads that were not rebuffer cells themselves were reconnected, so ``_11920_`` kept its old wire, which ends at the removed cell's place and not at its new loads.
Run r26 had no chain that ended in rebuffer cells.
Commit f68e205 reconnects every surviving load of a removed chain, rebuffer cells included; run r28 is the release run of that commit.
