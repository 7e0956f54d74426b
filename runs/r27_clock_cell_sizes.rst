r27 trials: smaller clock tree buffers for power
================================================

Runs r26 and r27 miss two power budgets: frozen read takes 76.1% of full-load read (budget 75%) and idle 15.1% (budget 15%) in r26.
The tree's buffers are sized by the span of their loads (``flow/4_1_cts.tcl``), and their internal energy on each edge grows with their drive; in r27's laser-stage database they read 50 to 60 ps of slew on average at the slow corner with placement parasitics (at most 69 ps on a ``buf_8``, 142 ps on a ``buf_4``, 125 ps on a ``buf_16``).
The two trials below take tree buffers down in size after the trees are built, in a copy of ``flow/4_1_cts.tcl``, and run the tree stages on r27's placed database (commit 81c34e6, 4 threads).
Neither was taken into the flow.

Power was estimated at the laser stage (``4_4_laser_hold``) by ``scripts/power_workloads`` on the stage's netlist with placement-estimated parasitics at the slow corner's RC; ``scripts/stage_power.sh`` holds the same commands, written down after the trials.
The estimate is a comparison between trials, not a sign-off figure: on run r26 it reads frozen 75.9% and idle 14.2% at this stage, against 76.1% and 15.1% on r26's final netlist with extracted parasitics.

.. list-table::
   :header-rows: 1

   * - Trial
     - Rule
     - Clock tree
     - After the tree's repair (WNS)
     - Estimated power: full-load read; frozen read; idle; write
   * - r27
     - sizes by span
     - core_clk sinks 2.53 to 2.78 ns after the skew rounds; 253 delay cells
     - +0.256 ns
     - 22.55 mW; 17.18 mW (76.2%); 3.096 mW (13.7%); 3.938 mW (17.5%)
   * - A
     - every tree, gate and far buffer one size down at a time, three passes, while the slew at its loads stays within 90 ps
     - 902 steps down; worst clock slew 0.198 ns; core_clk sinks 3.54 to 3.79 ns
     - (stopped: 1 ns more insertion delay)
     - not measured
   * - B
     - as A, only on buffers whose sinks all come 0.3 ns or more before the clock's latest sink, a step a round, four rounds
     - 767 steps down; core_clk sinks 2.66 to 2.91 ns; 323 delay cells
     - -0.141 ns
     - 21.24 mW; 16.20 mW (76.3%); 2.986 mW (14.1%); 3.760 mW (17.7%)

Trial B saves 1.3 mW of full-load read power, 1.0 mW of frozen-read power and 0.11 mW in idle, but both shares grow: most of the saving is in the read path's tree (4.49 to 3.35 mW in full-load read, 3.10 to 2.27 mW in frozen read), which frozen read shares with full-load read at 69%, under the budget's 75%.
A saving lowers the frozen-read share only where its own frozen-to-full ratio is above the share itself (76%): the shared tree, the FIFOs and the sample FIFO, where trial B saved 0.11 mW.
Trial B also costs 0.4 ns of slack after the tree's repair and 70 delay cells.
This is the third attempt at the frozen-read budget (r13 rebuilt the tree, r17 used single delay cells and lighter gate buffers).

The trials' changes to ``flow/4_1_cts.tcl`` of commit 81c34e6 are ``r27_clock_trial_a.patch`` and ``r27_clock_trial_b.patch``.
