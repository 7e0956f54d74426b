Release 1.1 trials: the equalizer's products, the interpolator's steps and the idle clock tree
=============================================================================================

Release 1.1 removes the equalizer's product register (specification, section Equalizer operands).
The products are then formed in the partial-sum cycle from a sample operand and tap operands, and the question was which form of that cycle meets timing.
Each trial below is the flow from synthesis through detailed placement in a worktree of the commit named, with only the RTL changed, at 4 threads (trial H at 8).
Slack is read at the slow corner with placement parasitics and ideal clocks, in the func mode (the mbist mode gives the same figures on these endpoints), by the worst slack over the data pins of each group.

.. list-table::
   :header-rows: 1

   * - Trial
     - Products and sums
     - Cells at synthesis
     - Placed WNS
     - Equalizer partial sums, ``z``
     - Horner step 3 (``u_farrow.y``)
   * - r37 (release 1.0)
     - product register, then the sums
     - 30,450
     - +0.13 ns
     - +0.726, +1.010 ns
     - +0.094 ns
   * - B
     - fused tree, rows spelled out
     - 31,437
     - -0.288 ns
     - +0.030, +0.036 ns
     - -0.288 ns
   * - C
     - fused tree, unsigned multiply on offset-binary operands
     - 33,390
     - -1.206 ns
     - -1.206 ns (partial sums)
     - not read
   * - D
     - fused tree, tap operands as radix-4 Booth digits
     - 30,937
     - -0.378 ns
     - +0.130, -0.034 ns
     - -0.378 ns
   * - E
     - multipliers apart from the adds
     - 30,340
     - -0.504 ns
     - +0.139, +0.152 ns
     - -0.504 ns
   * - F
     - as D, ABC mapping for delay (``ABC_AREA = 0``)
     - 32,550
     - -0.371 ns
     - not read
     - -0.371 ns
   * - G
     - as D, Horner steps fused
     - 30,941
     - -0.650 ns
     - -0.650, +0.112 ns
     - +0.339 ns
   * - H
     - as E, Horner steps fused, clock tree of commit d613b58
     - 30,360
     - -0.022 ns
     - +0.180, +0.297 ns
     - -0.022 ns

No fused form reached the Horner step's slack of release 1.0 (+0.094 ns) on its partial sums and output, so the fused tree was not taken (design review, case P1).
With the products kept apart from the adds, the equalizer's endpoints lie 0.2 to 0.3 ns above the Horner step.
The Horner step itself moves by up to 0.6 ns between builds whose interpolator RTL is the same (B, D and E), because ABC maps it differently each time.
Fusing each step's product with its coefficient, as ``(256 C + p) >> 8``, took it to +0.339 ns in G from -0.378 ns in D, and to -0.022 ns in H from -0.504 ns in E.
Trial H is the RTL of commit e491607.

Trial H through the tree stages reads -0.355 ns after the tree's repair (release 1.0: -0.117 ns), where the worst path ends at the clock gate of ``u_coef_ram[3]``, and -0.093 ns after the MBIST stage (release 1.0: -0.010 ns).

Yosys's carry-save pass
-----------------------

The first revision (commit 5a48f3b) wrote each partial sum as ``(4 r + t * s) >> 2`` with a signed multiply.
``synth -arith_tree`` made a wrong netlist of it: the chip's full-load read on the synthesized netlist found no sync mark, and the equalizer alone gave ``z`` = 255 where the RTL gave 0 or 67.
Without ``-arith_tree``, and with the rows spelled out or the multiply unsigned, the netlist matches the RTL.
``tests/unit/run_equalizer_synth.sh`` and ``tests/unit/run_farrow_compare.sh`` synthesize each unit with the flow's options and compare the netlist with the RTL in CI, and the first fails on commit 5a48f3b's equalizer as it must.
The cause inside the pass was not looked for.

Power at the laser stage
------------------------

``scripts/stage_power.sh`` on the laser stage's database (placement parasitics at the slow corner's RC, a comparison between builds, not a sign-off figure):

.. list-table::
   :header-rows: 1

   * - Build
     - Full-load read
     - Frozen read
     - Write
     - Idle
   * - r37 (release 1.0)
     - 22.700 mW
     - 17.240 mW (75.9%)
     - 4.027 mW (17.7%)
     - 3.211 mW (14.1%)
   * - H
     - 22.250 mW
     - 16.090 mW (72.3%)
     - 3.673 mW (16.5%)
     - 2.832 mW (12.7%)

The specification's estimate for the equalizer alone was 72.3% frozen read and 15.1% idle.
On r37 the same estimate read 0.1 points under the routed frozen share and 0.7 points under the routed idle share.

The idle clock tree
-------------------

Idle draws 3.37 mW in r37, 2.12 mW of it in clock cells that no gate stops.
The 109 ungated registers on ``core_clk``'s far net (FIFO and reset synchronizers, capture and status registers) shared one tree with 17 gates and arrived about 1.2 ns before the latest sinks, so the skew step put 67 delay cells on them (0.49 mW in idle).
Commit d613b58 puts those registers behind a buffer of their own below the far net, takes ungated tree, far and direct buffers a size down, a size a round, where all their sinks come 0.3 ns or more before the clock's latest sink and the slew at their loads stays within 90 ps, and gives splits below no gate a ``buf_4``.
On r37's placed database, at the tree repair stage:

.. list-table::
   :header-rows: 1

   * - Tree
     - Full-load read
     - Frozen read
     - Write
     - Idle
     - ``core_clk`` sinks, skew
     - Delay cells
     - WNS after the tree's repair
   * - r37
     - 22.610 mW
     - 17.160 mW (75.9%)
     - 4.017 mW
     - 3.205 mW (14.2%)
     - 2.627 to 3.001 ns, 0.374 ns
     - 315
     - -0.117 ns
   * - d613b58
     - 22.300 mW
     - 16.860 mW (75.6%)
     - 3.727 mW
     - 2.905 mW (13.0%)
     - 2.631 to 3.001 ns, 0.370 ns
     - 287
     - -0.120 ns

The read path's own power did not move (18.463 and 18.451 mW in full-load read).
Putting early sinks behind their own buffer on all three hubs made ``adc_clk`` 0.18 ns later, and it forwards the laser clock, so the step is limited to ``core_clk``.

The skew step counts the FIFO SRAMs' port A clock pins, which run on ``host_clk``, among ``core_clk``'s sinks (``all_registers -clock core_clk -clock_pins`` returns every clock pin of a dual-port macro), so ``core_clk``'s target is the transmit FIFO SRAM's port A at 2.94 ns and not the read path's latest sink at 2.75 ns.
Leaving them out read 2.796 ns of insertion delay instead of 3.001 ns and -0.056 ns instead of -0.117 ns on r37's database, but moved most of its saving into the read path's tree and took the frozen share to 76.0%, so it was not taken.

Reset trees
-----------

The core's resets reach their flops through the buffers that timing-driven global placement adds to meet the fanout limit of 8, mostly ``buf_1`` in chains: 536 buffers on the reset nets of r37, up to nine levels, and up to 1.39 ns of slew at a reset pin at placement (1.43 ns in the final database, ``rst_chan_core``).
``runs/r38_reset_tree.patch`` (on ``flow/3_3_repair.tcl`` and ``flow/common.tcl``) takes those buffers out in the repair stage and builds each reset net again as a tree: groups of at most 8 loads with a buffer at each group's middle, then a sizing loop to 0.24 ns of slew and 0.18 pF at the slow corner, and the stage stops if a tree stays over either limit.
It was tried on r37's scan-chain database at 4 threads, through global routing:

.. list-table::
   :header-rows: 1

   * - Flow
     - Reset buffers
     - Worst reset pin slew, placed
     - WNS after placement
     - after the tree's repair
     - after the MBIST stage
     - after global routing
   * - r37
     - 536
     - 1.39 ns
     - +0.095 ns
     - -0.117 ns
     - -0.010 ns
     - -0.620 ns
   * - reset trees
     - 602
     - 0.186 ns
     - +0.095 ns
     - -0.127 ns
     - -0.059 ns
     - -0.651 ns
   * - r37's chains sized up to ``buf_4`` (control)
     - 536
     - not read
     - +0.095 ns
     - -0.133 ns
     - +0.027 ns
     - -0.634 ns

Recovery slack rises from 1.42 to 2.97 ns at placement.
The trees cost no slack at placement, and about half of the 0.031 ns they lose after global routing lies within the control's scatter.
The change was not in either release run: it was ready after r38 and r39 had started, so it stays a patch and the reset nets keep their chains in release 1.1.
``set_dont_touch`` cannot hold the trees, since it stops the antenna repair of global routing (ODB-0373) and ``repair_design`` (RSZ-3006), so the patch relies on the trees staying within the limits that later repairs use.

Not checked
-----------

- Every figure here is from placement or the tree stages; the routed figures are those of the release run r38.
- Only one build was made of each form, and the Horner step moves by up to 0.6 ns between builds, so the order of B, D and E is not settled by these figures.
- Glitch power is left out of every power figure (design review, case P5).
