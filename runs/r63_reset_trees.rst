Runs r63 and r64: reset trees with two changes to the ECO rounds
================================================================

Run r61 (record of runs r57 to r62) built the reset nets as trees in the repair stage and took their worst pin from 1.790 to 0.425 ns, but after its three ECO rounds it missed setup by 0.040 ns and read ``core_clk``'s skew at 0.603 ns (limit 0.6 ns).
Both misses were read from r61's build, and each got a change to the ECO rounds (commit bc7b51a); the flow is otherwise r61's, with three rounds (the fourth round of run r62 is not in it).

The two causes
--------------

Setup.
The miss ran from ``u_reg_bridge.core_addr[0]`` into ``u_coef_ram[1]``'s clock gate.
The register is a ``sg13g2_sdfrbpq_2``, the largest size of its kind, and drives ``u_core.core_req_addr[0]`` to three loads far from it: 307 fF and 0.81 ns of slew at sign-off.
At the first round's start (sign-off's extraction of the base flow's views, read in a session of the round's own set-up on r61's ``6_1_fill.odb``) its output read 1.03 ns of slew, but the path was not among the 402 that the round's slow-long-net search returned (200 a group within 0.15 ns), so the round left the net as it was.
The second and third rounds can only size cells, and listed the register as a slow driver that no size helps.
On that database 140 signal nets had a driver with no larger size and an edge slower than 0.6 ns, 37 of them with less than 0.3 ns of setup slack at the driver.

Skew.
The latest sinks of r61's final layout were ``u_farrow.y[0]`` to ``y[6]`` at 3.442 ns, below ``clk_late21170``, a ``dlygate4sd1_1`` that the first round's useful-skew step had put there for a setup miss, with 0.24 to 0.31 ns of setup slack left at sign-off; the next latest sink arrived at 3.392 ns.
The earliest was ``u_mbist.mismatch_q[9]`` at 2.840 ns.
The third round's input read ``core_clk`` at 2.831 to 3.443 ns (0.611 ns, ``scripts/clock_sink_chains.tcl`` on the round's input database and its extraction), and the round took 192 tree buffers smaller and 21 clock cells longer above early branches, 24 of these moves in ``u_mbist``; once routed again, their neighbours arrived up to 0.24 ns earlier than the round had timed them (``u_mbist.mismatch_q[5]`` 3.159 to 2.920 ns).
The session of a round reads ``u_mbist.mismatch_q[9]`` at 2.8395 ns on r61's final extraction with all three modes loaded, as the clock tree check does with the func mode alone, so the modes do not explain the gap that the record of runs r57 to r62 suspected for run r62.
A round logs only the moves that it keeps; why none was kept above ``u_mbist.mismatch_q[9]`` is traced on run r64 below.

The changes
-----------

- First round (``flow/7_1_eco.tcl``, slow drivers with no larger size): every signal net whose driver has no larger size of its kind, whose edge at the slow corner is slower than 0.6 ns and whose driver pin has less than 0.3 ns of setup slack gets a ``buf_8`` beside the driver that takes over all its loads. Delay cells keep their nets.
- Second and third rounds (``flow/7_3_trim.tcl``, late sinks): before the early-branch moves, each clock whose latest sink ends more than 0.55 ns after its earliest has the nearest skew or clock delay cell above its latest sinks swapped for the next shorter one, while the span stays over 0.55 ns. A move is kept where every sink below the cell stays no earlier than the clock's earliest sink, setup into each register below keeps 0.1 ns or does not fall, hold out of each keeps the round's hold margin or does not fall, and the round's rule on the worst setup, total negative and worst hold slack holds. The early-branch moves then count from the latest sink that is left.

Runs
----

r63
~~~

The ECO rounds of commit bc7b51a on a copy of r61's build at 8 threads (``make ECO=1 trim-parasitics``, ``ECO=2 retrim-parasitics``, ``ECO=3`` GDS, then ``signoff run --record`` and the own checks), 62 minutes.
r61's databases up to ``6_1_fill.odb`` are those that an empty build of this commit makes: run r64's equal them byte for byte but for the global-route database (below).

- First round: 17 slow drivers buffered, ``u_reg_bridge.core_addr[0]``, ``[5]`` and ``[7]`` among them (1.03, 0.89 and 0.79 ns of slew), and ``u_mbist.active`` and ``bist_read``.
- Second round: ``clk_late21170`` went from ``dlygate4sd1_1`` to ``buf_2``, and ``core_clk`` read 2.822 to 3.363 ns in the session after it (3.423 ns latest before). Above early branches the round took 26 tree buffers smaller and 2 clock cells longer (r61's second round: 73 and 3).
- Third round: its input read ``core_clk`` at 2.831 to 3.351 ns (0.520 ns), ``host_clk`` 0.541 ns, setup +0.051 ns and hold +0.051 ns; the late-sink step had nothing to do, and the early-branch step took 63 tree buffers smaller and 5 clock cells longer (r61's third round: 192 and 21).
- Sign-off: SIGNOFF OPEN with 27 checks passing and only the top-layer tool row open (the record item was not judged: ``--record`` wrote it). Setup +0.052 ns in func and mbist at the slow corner (``u_equalizer.x_operand[7]`` to ``z[5]``), +0.470 ns in shift; hold +0.084 ns at the slow corner and +0.051 ns at the fast one (``u_write_path.next_word[0]``). The path of r61's miss, now from ``u_reg_bridge.core_addr[2]`` into ``u_coef_ram[1]``'s clock gate, has +0.089 ns. Recovery +3.85 ns and removal +1.08 ns; clock slew at the typical corner 120.8 ps; sign-off's IR drop VDD 0.46% and VSS 0.37%.
- Own checks, every one passing: ``core_clk`` 2.829 to 3.349 ns (0.520 ns), ``host_clk`` 0.508 ns (3.190 to 3.698 ns), ``adc_clk`` 0.373 ns; full-load read 22.400 mW, frozen read 16.260 mW (72.6%), write 4.010 mW (17.9%), idle 3.064 mW (13.7%); 33,226 instances and 54.4% routed utilization; IR at 1.25 times full-load read VDD 0.570% and VSS 0.568%; scan shift, MBIST, clock gating, xprop, TopMetal2 spacing and signal layers.
- Reset pins (``scripts/reset_slews.tcl`` on sign-off's layout and slow extraction): 3,183 pins, worst slew 0.425 ns at ``u_rst_host.stages[1]`` (its reset comes from the pad's net, which the trees leave out), 6 over 0.3 ns, the deepest buffer chain 7, as in r61.

r64
~~~

``make signoff`` from an empty build in a fresh clone of bc7b51a at 6 threads, with sign-off and the own checks, beside trial r63.
The clone was moved on to 69a407c, which changes only ``runs/signoff.csv``, during the GDS step of its first ECO round, before its sign-off step.
While it was moved, a ``git stash`` left the clone's flow files at commit 84418f6's for well under a minute; the GDS step reads none of them, and every database after it equals r63's.

- Its databases from ``2_1_floorplan.odb`` to ``6_1_fill.odb`` equal r61's byte for byte but for the global-route database, which is 148 bytes longer, as the record of run r37 found for that stage, while the detailed-route database after it is the same; the cause was not examined. Those of its three rounds, ``7_1_eco.odb`` to ``7_4_retrim.odb``, equal r63's; its final database, netlist and DEF equal r63's, its GDS differs only in the stream's time stamps (the library's and 409 structures' date records), and its final extraction only in the SPEF's date line.
- Sign-off read SIGNOFF OPEN with 28 checks passing, the record item among them, and only ``rdc_chip:routing:top_layer`` open, with r63's figures: setup +0.052 ns, hold +0.051 ns, power 39.492 mW, cell area 513,653 um2, wire 2.275 m.
- Every own check passed with r63's figures, which it gave again to the last digit: ``core_clk`` 2.829 to 3.349 ns (0.520 ns), ``host_clk`` 0.508 ns, ``adc_clk`` 0.373 ns; full-load read 22.400 mW, frozen read 72.6%, write 17.9%, idle 3.064 mW (13.7%); 33,226 instances, 54.4%; IR at 1.25 times full-load read 0.570% (VDD) and 0.568% (VSS); reset pins as in r63 (``scripts/reset_slews.tcl`` on its sign-off layout).
- It took 113 minutes.
- ``signoff run signoff/rdc_chip.toml --release`` on the same build read SIGNOFF FAIL on the routing item alone, with 28 checks passing.

The worst paths are in ``r64_worst_paths.txt`` and the layout picture is ``r64_routed.png``.

Power by unit and kind
----------------------

``build/checks/power/breakdown.txt``, mW, full-load read / frozen read / write / idle, for the rows that moved by 0.015 mW or more between release 1.1's run r56 and run r63:

==============================  =========================  ============================  =====
Unit and kind                   r56                        r63                           Cells
==============================  =========================  ============================  =====
u_read_path tree buffer         3.814 / 2.293 / 0.004 /    4.243 / 2.551 / 0.004 /       341,
                                0.004                      0.004                         359
shared tree buffer              1.513 / 1.507 / 1.389 /    1.386 / 1.383 / 1.330 /       75, 70
                                1.389                      1.330
u_read_path skew cell           0.321 / 0.241 / 0.000 /    0.403 / 0.297 / 0.000 /       79,
                                0.000                      0.000                         105
u_read_path logic               4.848 / 3.543 / 0.004 /    4.822 / 3.524 / 0.004 /       16,708,
                                0.002                      0.002                         16,694
shared logic                    1.311 / 1.316 / 0.099 /    1.334 / 1.332 / 0.081 /       6,579,
                                0.037                      0.013                         6,424
u_host_link logic               0.027 / 0.026 / 0.013 /    0.050 / 0.049 / 0.030 /       409,
                                0.017                      0.042                         494
u_write_path tree buffer        0.000 / 0.000 / 0.184 /    0.000 / 0.000 / 0.238 /       60, 61
                                0.000                      0.000
==============================  =========================  ============================  =====

Full-load read rose from 21.98 to 22.40 mW, almost all of it in the read path's tree buffers: with the latest sink taken in early in the second round, fewer early branches lay outside the rounds' windows, and fewer of their leaf buffers were sized down than in r56 or r61 (3.785 mW there).
Frozen read rose by 0.24 mW and idle fell by 0.05 mW, so every share stays within its budget and its aim.
Power is that of the testbench's workloads on the extracted final netlist at the typical corner, with SRAM power estimated and glitches left out.

Other runs of this work
-----------------------

- The routing item alone (``signoff run --only routing``) on r56's build, signoff 1.6d, failed the top-layer row the same way: 54 signal ports on the bond pads' TopMetal2.

The earliest sink
-----------------

``runs/r64_early_branch_probe.sh`` runs a copy of the third round's script on r64's third-round input (``7_3_trim.odb`` and the final extraction of the second round's views) as far as its early-branch step, and prints each tree-buffer move above ``u_mbist.mismatch_q[9]`` that the step tries and does not keep, with the figures of its rule; it took 2 minutes at 8 threads.
In that session the register arrives at 2.8307 ns, the clock's earliest sink, alone below ``clk_tree_020419`` (``buf_4``).
Taking that buffer to ``buf_2`` makes the register earlier, 2.804 ns, and the step's bound that no sink of the clock comes before its earliest sink refuses it.
Each buffer above it that the step tries one size smaller breaks another bound: ``clk_tree_120428``, ``clk_tree_220430`` and ``clk_gate_buffer20051`` the clock slew bound (0.31 to 0.37 ns against 0.19 ns), ``clk_tree_020142`` the setup bound (worst setup slack 0.051 to 0.033 ns, and a launch path loses slack), and the shared tree's ``clk_core_loads20008`` and three trunk buffers the latest-sink bound (3.33 to 3.39 ns against 3.301 ns).
So no size move can take that branch later; the second and third rounds add no cells, and a delay cell ahead of ``clk_tree_020419`` would be the move it needs. The probe prints the buffer moves only, not the delay-cell moves of the same step.

Not done
--------

- The trees leave out the reset nets that come straight from a pad (``u_rst_host.stages[1]`` reads 0.425 ns).
- Full-load read is 0.42 mW above r56's; no step was tried to take the read path's tree buffers down again.
