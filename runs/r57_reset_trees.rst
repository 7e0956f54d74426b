Runs r57 to r62: reset trees
============================

Release 1.1's flow (commit dfba05a, run r56) leaves the resets to the buffers that timing-driven global placement adds for the library's fanout limit of 8: on r56's final layout (``scripts/reset_slews.tcl``, slow corner, sign-off's extraction) the 3,183 reset and set pins of the flops read up to 1.790 ns of slew, 2,217 of them over 0.3 ns, behind chains of up to nine buffers, with recovery at +2.02 ns and removal at +1.15 ns.
The runs below build those nets again as trees in the repair stage, and mend the ECO rounds where the new placement showed flaws in them.
The trees did what was asked of them, but the last run of the whole flow with them, r61, missed setup by 0.040 ns and left ``core_clk``'s skew at 0.603 ns, and a fourth ECO round on its build (r62) read 0.600 ns, so they did not go into the flow: the flow stays release 1.1's, and every change of these runs to it is in ``runs/r61_reset_trees.patch`` (``git apply runs/r61_reset_trees.patch`` on this commit).
The trees went into the flow later, with two changes to the ECO rounds for these two misses (record of runs r63 and r64).
Trials r57, r58 and r60 ran at 4 threads on copies of builds before them; runs r57 and r58 start from r56's scan-chain database, which an empty build of these commits makes byte for byte (run r59's), and the repair stage's database of r58 equals that of an empty build at 8 threads byte for byte, as do its detailed-route, fill and first-round databases, so trials at 4 threads stand for runs at 8 here.

Trials
------

r57: the tree builder of release 1.0's patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/r38_reset_tree.patch``, with its procedures in a file of their own (``flow/reset_tree.tcl``), so that the stages before the repair stage keep their inputs.
The trees built as in the trials of release 1.0: the core reset's net 2,187 loads, 350 buffers in 8 levels, 0.172 ns of slew at placement; 589 reset buffers in all, against 531 on r56's chains.
Global routing needed 37 extra iterations (r56: 17) and then stopped in the repair after it (GRT-0232): the incremental route inside ``repair_design`` left ``u_core.core_req_wdata[3]``, from the register bridge east of the receive FIFO's SRAM to the register file west of it, over a cell of the SRAM at (1231, 828) um that has no horizontal capacity.
On the repair stage's database 23 reset nets had loads on both sides of an SRAM, against 8 of r56's chains, and their half-perimeters came to 80.5 mm against 56.6 mm.

r58: trees parted at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 441ee8e parts a group of loads at any SRAM that lies between them before it halves the group, and moves a buffer that would stand inside an SRAM or its halo to the nearest edge.
The trees then took 548 buffers (the core reset's net 347 in 7 levels, 0.161 ns at placement); 8 reset nets crossed an SRAM, as on r56, and their half-perimeters came to 73.2 mm.
Global routing passed with 17 extra iterations, as r56's did (the message of commit 441ee8e says 18, counting a log line too), and read -1.073 ns after its repairs (r56: -1.433 ns); detailed routing ended with no violation.
The clock tree came out later than r56's on sign-off's slow extraction of the first round's input: ``core_clk`` 2.799 to 3.692 ns (0.893 ns), against 2.774 to 3.489 ns (0.715 ns) on r56.
Its latest sinks (``u_read_path.clear`` and ``state``, five in all) lay below ``clk_far_net``, whose one load saw 0.519 ns of slew.
The first round gave that net its repeater, but its always-on sizing ran first, bounded by that 3.69 ns latest sink: it took 73 buffers smaller, ``clk_tree_120182`` (23 sinks) from ``buf_16`` to ``buf_2`` among them.
After the round ``u_read_path.clear`` arrived at 3.137 ns and the branches below ``clk_tree_120182`` were the latest, at 3.534 ns: ``core_clk`` 0.710 ns, and 0.697 ns (2.834 to 3.531 ns) after the second round, against the limits of 3.5 ns and 0.6 ns.
The run was stopped in its third round, and run r59 (an empty build of 441ee8e at 8 threads, whose databases equalled r58's stage by stage) was stopped there too.

r60: the sizing after the repeaters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit afc28b9 moves the always-on sizing after the clock repeaters.
The round's session still timed the repeated net on the extraction from before its repeater, so the sizing's bound stayed at 3.69 ns, took 83 buffers smaller, ``clk_tree_120182`` again to ``buf_2``, and after the round ``core_clk`` read 2.826 to 3.518 ns (0.692 ns).
Commit eaa4b08 adds a bound of its own to the sizing: no sink below a buffer may end more than 0.55 ns after its clock's earliest sink, or later than it was if it already did.
A run of the first round alone with it on r60's inputs took 76 buffers smaller, ``clk_tree_120182`` to ``buf_8``.

Runs
----

r61
~~~

``make signoff`` from an empty build in a fresh clone of afc28b9 at 8 threads; the clone was moved on to eaa4b08, which changes only ``flow/7_1_eco.tcl``, during its detailed routing, before its first ECO round, which is the only stage that reads that file.
It took 112 minutes with sign-off and the own checks, beside r60, the first-round run above and, at its end, r62.

- Reset pins on the final layout (``scripts/reset_slews.tcl``): worst slew 0.425 ns, at ``u_rst_host.stages[1]``, whose reset comes from its pad's net, which the trees leave out; 6 pins over 0.3 ns (r56: 2,217); the deepest buffer chain 7 (the core reset's tree); recovery +3.21 ns and removal +1.11 ns (r56: +2.02 and +1.15 ns).
- ``core_clk`` on the flow's slow extraction (the clock tree check's footing): 2.825 to 3.429 ns (0.604 ns) after the first round, 2.840 to 3.442 ns (0.603 ns) on the final views; ``host_clk`` 0.641 ns after the first round and 0.361 ns at the end; ``adc_clk`` 0.372 ns.
- Sign-off read SIGNOFF FAIL with 26 checks passing: setup -0.040 ns in func and mbist at the slow corner, ``u_reg_bridge.core_addr[0]`` into ``u_coef_ram[1]``'s clock gate, whose register drives 307 fF at 0.81 ns of slew and has no larger size (the third round lists it as a slow driver it kept); the record item on ``excepted_endpoints`` (10,648 against r56's 10,604); and the tool row. Hold +0.051 ns, cell area 511,630 um2 (r56: 506,238), wire 2.270 m (2.228 m), sign-off's power 39.049 mW (39.057 mW).
- The worst paths are in ``runs/r61_worst_paths.txt``.
- Every own check but the clock tree passed: 33,206 instances and 54.3% routed utilization (r56: 33,087, 54.0%); full-load read 21.980 mW, frozen read 72.7%, write 18.3%, idle 3.085 mW (14.0%; r56: 3.112 mW, 14.2%); IR, scan shift, MBIST, clock gating, xprop, TopMetal2 spacing and signal layers.

r62: a fourth ECO round
~~~~~~~~~~~~~~~~~~~~~~~

Commit 61f2323 adds a fourth round, the second round's script once more from the flow's final extraction of the third round's views, with the second round's 0.52 ns window; it ran on a copy of r61's build at 8 threads.
It made one move: its session timed ``u_mbist``'s registers at 2.92 ns and later, where the clock tree check reads ``u_mbist.mismatch_q[9]`` at 2.840 ns on the same extraction.
The rounds read each sink's latest arrival over all the modes and corners of their session, and the check reads the func mode alone; that the gap comes from the mbist mode's clocking of these registers is likely but was not traced.
``core_clk`` then read 2.840 to 3.440 ns, 0.600 ns, which the check fails, and the setup miss on the same path grew to -0.071 ns (sign-off, func and mbist at the slow corner; ``signoff run --record`` on this build, run in its clone, so the record item was not judged).
Hold +0.051 ns; every other own check passed, with 33,206 instances, full-load read 21.970 mW, frozen read 72.7%, write 18.3% and idle 3.075 mW (14.0%).

On r56's build
--------------

- The routing item alone (``signoff run --only routing``, signoff 1.6d) failed the top-layer row the same way as before: 54 signal ports on the bond pads' TopMetal2.
- ``scripts/viterbi_paths.tcl`` on r56's sign-off layout and slow extraction: the add-compare-select step takes 4.68 ns from clock to ``path_metric`` (+1.89 ns) and the branch metrics' distance and saturation 5.47 ns from clock to ``metric`` (+1.08 ns), in a 7.30 ns cycle (``runs/r56_viterbi_paths.txt``), so the branch-metric register stays (specification, section Equalizer operands).
- The VSS worst spot of ``make ir`` (9.55 mV, 0.80% at 1.25 times full-load read, at (1341.6, 960.1) um) lies on a Metal1 rail stub: the row at y = 960.12 um starts at the receive FIFO SRAM's halo (x = 1,331.0 um) and meets its first VSS stack at x = 1,359.3 um, 28.2 um in, under the 30 um from which the row-end straps add one (``row_end_reach``). The drop along the stub is 6.3 mV (3.2 mV at the stack); at its far end sits ``clk_tree_219639``, a ``buf_16`` of the shared tree drawing 0.096 mW in full-load read. Read from r56's final database and ``make ir``'s tables; no change was tried.

Not done
--------

- The two misses point to two changes: early-branch steps that judge each sink by its func-mode arrival, and a slow-driver step that buffers a driver with no larger size. Neither was written or tried.
- A run of the flow with the trees from an empty build that passes was not made, so the reset trees are not in release 1.1.
