r37: the release run of commit 4fdfe93, a rebuild of r36 from an empty build
=============================================================================

Run r37 is ``make NUM_CORES=8 signoff`` from an empty build in a fresh clone of commit 4fdfe93, started 2026-12-26 22:30 UTC and ended after 86 minutes (r36: 82).
Commit 4fdfe93 changes only documents and ``runs/signoff.csv`` after commit 2b7a583, the commit of run r36, so its flow, RTL, constraints and settings are r36's.
It shows that a clean checkout gives SIGNOFF OPEN with only the top-layer tool row open, and how far a rebuild's figures can differ.

What ``make signoff`` printed
-----------------------------

::

  signoff:      SIGNOFF OPEN rdc_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults
  own-checks: PASS xprop on build/flow/final/rdc_chip.v PASS clock gating FAIL power: frozen takes 76.0% of full-load read, budget 75% PASS tm2 spacing PASS signal layers PASS scan shift on build/flow/final/rdc_chip.v (2696, 388 and 156 flops) PASS floorplan and routed utilization PASS mbist on build/flow/final/rdc_chip.v: all nine SRAMs and both ports of each FIFO SRAM pass
  clock-tree: PASS clock tree
  ir: PASS ir workloads

``make`` exits with an error, since the power check fails on the frozen-read share (76.0% against 75%), which stands in ``signoff/pending`` with three attempts.
In r36, whose ``runs/signoff.csv`` still held r33's figures, sign-off read SIGNOFF FAIL on the record item; r37 compares against r36's record and passes it.
``signoff run --release`` on r37's build reads SIGNOFF FAIL on the routing item alone (the top-layer row), since the release bars allow no open item.

Against run r36
---------------

Each stage's database of r37 was compared with r36's by ``cmp``:

- identical: every stage from 2_1 to 4_4, detailed routing (5_2), fill (6_1), the final stage (6_2 and ``6_final.odb``), both ECO rounds and the laser stage (7_1, 7_2, 7_3), the final database and netlist under ``build/flow/final``;
- different: global routing's database (5_1), 72 bytes longer than r36's, with the same slack, TNS and area in its log; the cause was not examined, and the detailed routing that follows it is the same byte for byte;
- the GDS differs in its header's date (byte 18), which the stream writer sets.

Sign-off's report (``report.json``) has 109 figures; all but one are equal to r36's, and that one is the RTL simulation's run time (6.705 s against 6.697 s).
The power check's figures are the same to the microwatt (full-load read 22.700 mW, frozen read 17.250 mW, 76.0%, write 4.236 mW, 18.7%, idle 3.367 mW, 14.8%), and so are the clock tree check's log and the IR figures.
The worst paths (``runs/r36_worst_paths.txt``) and the layout picture (``runs/r36_routed.png``) of r36 therefore stand for r37 as well.

Repeatability
-------------

Since scan stitching stopped depending on memory addresses (from run r17 on), builds have given the same figures at every stage compared where their flows are the same, in other checkouts and at 4, 6 or 8 threads.

.. list-table::
   :header-rows: 1

   * - Builds compared
     - Result
   * - r13 and r14
     - the same figures through the tree stages, then -0.215 ns after global routing's repair in r14 against -0.340 ns in r13; scan stitching removed the freed tie cells in the order of their handles, which are memory addresses, and now removes them in the order of their names (records of runs r13 and r15)
   * - two checkouts of run r17's commit
     - the same database at every stage through the tree stage (by checksum), and global routing converged in the same 18 iterations
   * - r22 (from r19's laser-stage database) and r23 (empty build)
     - the same cell counts and slack at every stage up to the ECO round and in the round's first steps
   * - r24 (the ECO rounds rerun on r23's build), trial 7 of r25, and r26 (empty build)
     - the same cell counts and slack at every step of both rounds
   * - a rerun of r27's build at 6 threads, and r28 at 8
     - the same sign-off figures to the picosecond
   * - r28's build with its ECO rounds rerun at 6 threads, and r29
     - the same sign-off slack to the picosecond and the same clock tree figures
   * - r29 and r31 (with the grid's row-end straps)
     - the same figures through the tree's repair; from global routing on they differ (record of run r31)
   * - r32 and r33 (commits 7623195 and 49bd8e3, whose flows differ from the tree's repair on)
     - the tree stage's database byte for byte
   * - r34 at 8 threads, and its trial at 4 threads on r33's databases
     - the same figures through global routing's repair
   * - r34, and a rerun of its global routing stage at 4 threads
     - the same figures
   * - the trial of the held clock cells at 4 threads, and r35 and r36 at 8
     - the same figures through global routing
   * - r35 and r36
     - the same figures through the first ECO round
   * - r36 and r37 (commits 2b7a583 and 4fdfe93, with the same flow and inputs)
     - every database byte for byte through the final one but global routing's, and every sign-off figure but the simulator's run time (see above)

A rebuild of one commit at 8 threads is therefore expected to give the same figures.

The top-layer tool row
----------------------

The routing item was run alone on r36's build with signoff 1.6d (``signoff run --only routing``, 84 s) and then in r37's whole run.
Both read it as before: 54 nets above Metal5, each a signal port on a bond pad's TopMetal2 opening (``adc_clk`` on TopMetal2 at 1056.000 2011.000 um and 53 more).
``make signal-layers`` passes on r37 and stands in for the item.
