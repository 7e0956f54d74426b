r34: rebuffer chains out of the MBIST stage, and the SRAMs as walls at global routing
======================================================================================

Release run r33 reads -2.040 ns (TNS -127.6 ns) at global routing before repair and -1.067 ns after it, where placement parasitics read -0.341 ns.
This record gives the causes found in r33's databases, the trials made on them, and run r34, the release run of the one change that was taken and then taken back.

Causes and trials
-----------------

Each trial reran r33's stages in a clone of the repository, at 4 threads, from r33's database before the first stage it changes; rerun unchanged at 4 threads, the stages gave r33's figures through the tree's repair.

**What global routing sees that placement does not.**
Global routing of r33's placed and clock-tree database (``4_4_laser_hold``), before any repair, reads -2.040 ns (TNS -127.6 ns) where placement parasitics read -0.341 ns (TNS -0.74 ns).
Two causes were found in its paths and route guides:

- A chain of 27 ``buf_1`` rebuffer cells within 20 um of each other, 3.0 ns of pure delay, on the timing loop's phase adder (``_42266_`` to ``_42267_`` on the path into ``u_timing_loop.phase[17]``, -1.30 ns at global route). Stage 4_3 strung it: its MBIST-mode setup repair inserted 136 rebuffer cells (none of these names is in the database of stage 4_2), and unlike stages 3_3 and 4_2 the stage did not take chains out. The path reads 0.96 ns worse at global route than with placement parasitics (-0.34 ns); how much of that lies in the chain's 27 short nets was not measured. The records of runs r32 and r33 put this chain on the repair of stage 5_1; in both runs' databases it is in place after stage 4_3.
- The SRAMs are walls at global routing. The SRAMs' views obstruct Metal1 to Metal4, and Metal5, the only signal layer they leave free, carried 6 route guides over ``u_rx_fifo_ram`` and none over the flat SRAMs in r33's global route; in r33's detailed route 15 nets have Metal5 wire over ``u_rx_fifo_ram`` and none over a flat SRAM (read from its DEF). Nets between logic on the two sides of ``u_rx_fifo_ram`` (upright on the south edge, up to y = 1,066 um) or of the interior pair go round: by the length of their route guides, 285 nets run more than 300 um longer than their half-perimeter, 0.18 m in all (global route 2.19 m, half-perimeter 1.88 m). The worst path at global route, into ``u_reg_bridge.host_req_rdata[6]`` (-2.04 ns), has a 310 um net (``_37378_`` to ``_37379_``, across ``u_rx_fifo_ram`` at y = 880 um) routed over 1,526 um, through the gap between the core and the pads south of the SRAM; the MBIST engine's result and fail paths and the register file's write words go round the same way.

**Smaller supply vias over the upright SRAMs (not taken).**
The upright SRAMs' grid joins each Metal4 supply bar to the TopMetal1 stripes above it with a via stack whose Metal5 pads cover the bar's width: 300 of the 703 um of ``u_rx_fifo_ram``'s height lie under Metal5 supply shapes.
With two rows of cuts a via (``add_pdn_connect ... -max_rows 2``), 117 um do, but global routing put only 35 guides over the SRAM, read -2.145 ns (TNS -176.0 ns) before repair and -1.066 ns (TNS -9.42 ns) after it (r33: -1.067 ns, -9.49 ns).
With every Metal5 supply shape over ``u_rx_fifo_ram`` removed from the database, the guides over it number 88 and the path above still goes round, north of the SRAM; with Metal5 taken out of the flow's 15% derating instead, they number 11. Global routing itself, not the supply shapes or the derating, keeps nets off the SRAMs, and the smaller vias were not taken.

**Chains out of the MBIST stage (taken, commit 39da3c5).**
Stage 4_3 now removes chains of three or more rebuffer cells after its setup repair, repairs again and removes chains once more, as stages 3_3 and 4_2 do.
On r33's database it removed 105 of the 136 cells of its first repair and 20 of the 22 of its second, and ended at -0.010 ns in MBIST mode (r33: -0.341 ns, TNS -0.743 ns).
Global routing then read -1.717 ns (TNS -140.2 ns) before repair, on the register read-back and MBIST paths that go round the SRAMs, and -0.620 ns (TNS -4.55 ns) after repair, on the interpolator's outputs (r33: -1.067 ns, TNS -9.49 ns, on the timing loop's phase adder), with 31,607 cells (r33: 31,872) and 308 rebuffer cells (506).

**Timing-driven placement without its kept buffers (not taken).**
Global placement keeps the buffers of its timing-driven repair (3,287 cells named ``place*`` in r33, from repairs at 63% and 19% overflow).
With ``-keep_resize_below_overflow 0`` (the repair only guides placement, and stage 3_3 repairs the placed netlist), stage 3_3 ended with 28,563 cells (r33: 29,123) at +0.29 ns (+0.13 ns), and global routing after repair read -0.278 ns (TNS -2.20 ns) with 31,340 cells (31,607 in the chain trial above), but hold read -0.595 ns after the stage's repair, on a scan input behind the transmit FIFO's clock switch (``u_tx_fifo.marker_read[0]``, ``SCD``, ``host_clk``). The hold miss was not looked into, and the change was not taken.

Run r34
-------

Run r34 is ``make signoff`` from an empty build in a fresh clone of commit 39da3c5 (the chain removal in stage 4_3), at 8 threads: 99 minutes.
It gave the trial's figures through global routing, and then:

.. list-table::
   :header-rows: 1

   * - Stage
     - r33
     - r34
   * - MBIST stage end, MBIST mode (WNS)
     - -0.341 ns
     - -0.010 ns
   * - global route after repair (WNS, TNS)
     - -1.067 ns, -9.49 ns
     - -0.620 ns, -4.55 ns (interpolator outputs)
   * - sign-off's extraction before the ECO rounds (WNS)
     - -0.856 ns
     - -0.850 ns
   * - first round: rebuffer cells removed
     - 157
     - 3
   * - second round's session at its start (WNS)
     - -0.125 ns
     - -0.509 ns (the write path's root gate enable)
   * - instances; routed utilization; wire length
     - 31,823; 53.5%; 2.219 m
     - 31,760; 53.5%; 2.212 m

Sign-off on r34 reads ``SIGNOFF FAIL``: 24 checks pass, the top-layer tool row is open, and four fail:

- slack: setup -0.290 ns in func and mbist at the slow corner, one endpoint, ``u_band_control.state[1]`` to the enable of ``u_write_path.u_root_gate``; the path passes a ``nand3_1`` (``_47212_``) that drives 99.8 fF with 1.36 ns of slew at sign-off, which the second round listed as a slow driver and kept (``r34_worst_paths.txt``). Shift reads +0.764 ns, hold +0.068 ns (fast corner).
- electrical: ``u_pulse_ram[2]`` pin ``A_DOUT[31]`` drives 183.6 fF against the SRAM's 64 fF, and ``u_host_link.req_addr[2]`` 304.7 fF against 300 fF.
- antenna: ``net14798`` (ratio 379.6 against 200 on Metal2, at ``wire18736``), a net that goes round the interior SRAM pair (x = 1,545 to 1,635 um, y = 1,004 to 1,548 um in r33's global route, 1,822 um routed against 635 um half-perimeter) and carries eight diodes from the ECO rounds.
- record: the figures differ from r33's.

Own checks: frozen read 76.1% and idle 15.0% of full-load read (22.74 mW), both failing (r33: 76.0% and 14.8%); write 18.8%; clock tree (``core_clk`` 3.138 ns, skew 0.465 ns), IR (0.59% and 0.50% at 1.25 times full-load read), scan shift, four-state, gating share, TopMetal2 spacing, signal layers, floorplan with 53.5% routed and MBIST on the final netlist pass.

The change closes global routing better but leaves the ECO rounds a different set of paths, and three of them, each on a net that goes round an SRAM or crosses the core to the write path's root gate, survive both rounds.
Commit 3317b43 takes the change back, so the flow is r33's again, and r33 stays the release run.
Idle power moved by 0.2 points between r33 and r34, whose clock tree stages are the same (the change comes after them): its margin in r33 (0.2 points) is within what a rebuild with a different repair history moves.
