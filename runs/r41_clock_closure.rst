Runs r41 to r47: release 1.1's clock tree and setup
===================================================

Run r39 (release 1.1's first run, commit 1fc9019) missed setup by 0.152 ns at one endpoint and failed the clock tree check: ``host_clk`` skew 1.403 ns, ``core_clk`` 0.755 ns with 3.500 ns of insertion delay (record of run r39).
The runs below found the causes and changed the flow for them.
All run at 8 threads unless named otherwise; figures are sign-off's, and the clock tree figures are the project's check (``make clock-tree``) on the final database with the flow's extraction.

Cause of the late port A branch
-------------------------------

Read on r39's final database (``report_checks`` on the path to ``u_rx_fifo.u_rx_fifo_ram.a_rdata[22]``): the receive FIFO's clock switch drives its port A branch through its OR gate, an ``or2_1`` at (1104, 601) um, and the tree stage had put the branch's one buffer among that branch's loads at (1408, 597) um, 300 um away.
Routed, that net carried 178 fF, and the ``or2_1`` took 0.875 ns with 1.12 ns of slew; the buffer behind it took 0.376 ns more on that edge.
The placement estimate had read 0.31 ns of slew there, and in run r37 the OR drove port A's gate directly over 16 fF (0.173 ns).
Commit c1c74f8 gives a net that a logic cell drives, with loads 100 um or more away, a ``buf_16`` beside the driver instead (``flow/4_1_cts.tcl``, procedure ``build_tree``), and makes the second ECO round leave port A's sinks out of each clock's latest sink, since its session reads them as ``core_clk``'s (``flow/7_3_trim.tcl``; in r39 they let the round take ``core_clk`` to 3.500 ns).
On r39's placement the stage then put the buffer at (1102, 601) um with 0.12 ns of slew at the OR.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Setup (func, slow)
     - Hold
     - ``core_clk`` latest, skew
     - ``host_clk`` skew
     - Idle share
   * - r39
     - ``make signoff``, empty build, 1fc9019
     - -0.152 ns
     - +0.053 ns
     - 3.500, 0.755 ns
     - 1.403 ns
     - 14.9%
   * - r41
     - ``make signoff``, empty build, c1c74f8
     - +0.076 ns
     - +0.077 ns
     - 3.410, 0.676 ns
     - 0.647 ns
     - 15.9%
   * - r43
     - r41's database to the first round's views, then the second round of f44645d (longer delay cells above early branches), 4 threads
     - +0.040 ns
     - +0.044 ns
     - 3.412, 0.671 ns
     - 0.565 ns
     - see below
   * - r44
     - r41's database and first extraction, then both ECO rounds of c582e81
     - +0.046 ns
     - +0.048 ns
     - 3.360, 0.615 ns
     - 0.555 ns
     - 15.0%
   * - r45
     - r44's first round, then the second round with tree buffer sizes (``runs/r45_buffer_sizes.patch``)
     - +0.086 ns
     - +0.036 ns
     - 3.374, 0.648 ns
     - 0.467 ns
     - 15.1%
   * - r47
     - r44's first round, then the second round of 5aaa6d4 (later capture only below the margin), 4 threads
     - +0.047 ns
     - +0.048 ns
     - 3.331, 0.586 ns
     - 0.555 ns
     - 14.99%

r41
~~~

Setup met (+0.076 ns in func and mbist, +0.516 ns in shift), so the pending row for setup went; sign-off read SIGNOFF FAIL on that row ("nothing fails under the pending row"), on the record item (``runs/signoff.csv`` held r39's figures) and the top-layer tool row.
The port A branch now arrives with the other ``host_clk`` sinks' spread, but both clocks still missed the skew limit, and idle failed its budget.

- The remaining skew is the tree stage's balance on placement parasitics against routed wires. Along the transmit FIFO's port A path, the placement estimate read 1.670 ns at the switch's host gate and 2.917 ns at the SRAM's clock pin, the first round's parasitics 2.312 and 3.648 ns: each level of ``host_clk``'s far net added about 0.2 ns once routed (a level-1 net of six loads, 222 fF), while the earliest sinks gained 0.27 ns.
- ``core_clk``'s latest sinks were ``u_pulse_ram[1]``'s, 3.491 ns on the first round's parasitics: its gate buffer drove 0.41 pF to the branch below, behind a ``dlygate4sd3`` and a ``dlygate4sd2`` that the tree stage had put above the gate. The earliest were ``u_tx_fifo``'s marker entries at 2.770 ns.
- Idle rose from 3.385 to 3.643 mW (15.9% of 22.92 mW full-load read). Per instance against r39, tree buffers took 0.294 mW more in idle: the first round had sized up 49 clock buffers (18 in r39), among them 16 leaves of ``core_clk``'s far net, which no gate stops, from ``buf_4`` or ``buf_8`` to ``buf_16`` at about 0.015 mW each. Commit c582e81 keeps such buffers at their size and shortens a skew cell above a late branch instead.

r42: reset trees
~~~~~~~~~~~~~~~~

``runs/r38_reset_tree.patch`` applied to c1c74f8 in a local commit, ``make signoff`` at 4 threads.
The reset trees built as in the trial on r37 (the core reset's net: 2,187 loads, 350 buffers, 8 levels, 0.172 ns of slew at placement).
Global routing then stopped in the repair after it (GRT-0232, routing congestion too high): the incremental route after ``repair_design`` met a cell of zero horizontal capacity at (1231, 828) um, next to ``host_clk``'s gate field, which the first global route had only just cleared after 37 extra iterations (17 in r41).
The run was not carried further, and the reset trees stay a patch.

r43
~~~

The second round of commit f44645d swaps the skew or clock delay cell above each sink that arrives more than 0.52 ns before its clock's latest for the next longer one, where timing allows.
On r41's first round it took 67 cells longer and brought ``host_clk`` to 0.565 ns, but ``core_clk`` stayed at 0.671 ns: 116 sinks still came more than 0.6 ns before the latest, 53 of them below a ``dlygate4sd2`` (``clk_skew20404``) whose next size adds 0.3 ns, more than a path out of those sinks had (0.223 ns of setup slack).
Two trials of the second round's stage alone on r43's first round (4 threads, stopped early) then decided the finer step:

- A ``buf_2`` inserted ahead of the leaf buffer of an early sink: after six such cells the round's session read a worst setup slack of -23.646 ns and worst hold slack of -0.043 ns, against -13.862 and +0.014 ns before (the round's known artefact path), on new nets that carry no extracted parasitics. Not taken.
- The tree buffer above an early sink taking the next smaller size (``buf_16`` to ``buf_8`` and so on), with the slew at every sink below it held under 0.19 ns at the slow corner: 288 buffers and 28 delay cells changed in the first passes, without that effect on the session's slack. Taken into r45.

r44
~~~

r44 runs both ECO rounds of commit c582e81 at 8 threads on a copy of r41's build: r41's stages up to the filled database and sign-off's extraction of its views are what an empty build of c582e81 makes, since no input of theirs changed.
The first round kept the 168 clock cells that no gate stops at their sizes (33 buffers sized up against 49 in r41) and took three skew cells shorter, ``clk_skew20387`` above ``u_pulse_ram[1]``'s branch (114 sinks) among them; the second round took 39 delay cells longer above early branches.
Sign-off read SIGNOFF OPEN with 27 checks passing and only the top-layer tool row open (``--record``, which wrote ``runs/signoff.csv``).

- Setup +0.046 ns in func and mbist, +0.507 ns in shift; hold +0.048 ns; clock slew 125 ps at the typical corner; 33,128 instances, 54.2% routed utilization.
- Power: full-load read 22.69 mW, frozen read 16.56 mW (73.0%), write 4.31 mW (19.0%), idle 3.402 mW (15.0%, within the budget by 0.003 mW).
- Clock tree: ``host_clk`` skew 0.555 ns and ``core_clk`` 3.360 ns of insertion delay pass; ``core_clk`` skew 0.615 ns fails. The latest sink is ``u_equalizer.z[2]`` alone, whose clock delay cell the second round's later capture had taken longer for setup; the earliest are twelve of the front end's product registers at 2.745 ns, whose branch holds no delay cell, so the swaps could not reach them.
- Sign-off's own extraction of the final views reads the clock tree check at ``core_clk`` 0.635 ns and ``host_clk`` 0.607 ns, against 0.615 and 0.555 ns on the flow's extraction that the check reads: the second round judges its swaps on the first round's parasitics, and the routing at its end moves the changed branches again.
- IR drop at 1.25 times full-load read: VDD 0.65%, VSS 0.87% at (1341.6, 960.1) um, the spot that read 0.52% in r39 and 0.88% in r41; in idle that spot reads 0.56% on VSS and 0.17% on VDD. Within the 2% limit; its cause was not looked into.

r45
~~~

r45 is r44's first round with a second round that may also take a tree buffer above an early sink one size smaller, with the slew at every sink below it under 0.19 ns at the slow corner (``runs/r45_buffer_sizes.patch`` on ``flow/7_3_trim.tcl``).
It changed 161 buffers and 8 delay cells, and sign-off read SIGNOFF OPEN as for r44.
``host_clk`` fell to 0.467 ns of skew, but ``core_clk`` read 0.648 ns (``u_mbist.mismatch_q[9]`` at 2.726 ns below a leaf the round had already taken to ``buf_2``, against ``u_equalizer.z[2]`` at 3.374 ns), and the smaller buffers cut full-load read (22.36 mW) by more than idle (3.372 mW), so idle read 15.1% of full-load read and failed its budget.
The patch is not in the flow.

r47
~~~

In r44 the second round's later capture had taken the clock delay cell above ``u_equalizer.z[2]`` from ``buf_2`` to ``dlygate4sd2`` while that endpoint's slack went from 0.153 to 0.328 ns: the path search returns paths past the setup margin.
Commit 5aaa6d4 lets later capture act only on endpoints below the margin.
r47 runs that second round at 4 threads on a copy of r44's build after its first round (8 threads), then sign-off with ``--record`` and the own checks.
Sign-off read SIGNOFF OPEN with 27 checks passing and only the top-layer tool row open, and every own check passed; ``signoff run --release`` on the same build read SIGNOFF FAIL on the routing row alone, with 28 checks passing.

- Setup +0.047 ns in func and mbist (``u_farrow.mu_s2[4]`` to ``u_farrow.y[4]``), +0.506 ns in shift; hold +0.048 ns at the fast corner; clock slew 125 ps at the typical corner (``r47_worst_paths.txt``).
- Clock tree check: ``core_clk`` 2.744 to 3.331 ns (0.586 ns of skew), ``host_clk`` 0.555 ns, ``adc_clk`` 0.317 ns. On sign-off's extraction of the same views the check reads ``core_clk`` 0.622 ns with 3.412 ns of insertion delay and ``host_clk`` 0.607 ns, over the limit; the check reads the flow's extraction.
- Power check: full-load read 22.69 mW, frozen read 16.55 mW (72.9%), write 4.31 mW (19.0%), idle 3.402 mW (14.99%). Its tables by workload, kind and unit are ``r47_power.rst``, release 1.0's ``r37_power.rst``; they read 16.561 and 3.408 mW for frozen read and idle. Against release 1.0, frozen read's registers fell from 6.766 to 5.931 mW and its clock from 6.031 to 5.673 mW, while its logic rose from 4.449 to 4.949 mW (the products now formed in the sum cycle); idle's clock is 2.311 mW against 2.290 mW, its registers 1.032 against 1.031 mW.
- IR drop at 1.25 times full-load read: VDD 0.65%, VSS 0.87%; sign-off's IR item VDD 0.47%, VSS 0.38%. Routed utilization 54.2%, 33,128 instances.
- Layout picture: ``r47_routed.png``.

Run r46, ``make signoff`` at 8 threads from an empty build in a fresh clone of commit 799f791, was fast-forwarded to 5aaa6d4 during its first ECO round, before the second round, the one stage that 5aaa6d4 changes.
Its final DEF is byte for byte r47's, and so are its figures: sign-off read SIGNOFF OPEN with 28 checks passing (``runs/signoff.csv`` then held r44's figures, within the record item's 2%) and only the top-layer tool row open, and every own check passed (clock tree ``core_clk`` 0.586 ns, ``host_clk`` 0.555 ns; frozen read 72.9%, idle 14.99%, write 19.0%).
r47's second round at 4 threads and r46's at 8 printed the same moves.
