r36: the release run with the MBIST stage's chains out, the upper clock nets held at global routing, and ECO rules from r34's misses
====================================================================================================================================

Run r34 took rebuffer chains out of the MBIST stage and closed global routing better than r33 (-0.620 ns against -1.067 ns after repair), but sign-off failed on one setup path, two capacitance limits and one antenna, and idle read 15.0% (record of run r34).
This record gives the trials made on r34's databases to find the causes of those misses, run r35, which stopped at the first ECO round's extraction, and run r36, the release run of the changes.

Trials on run r34's databases
-----------------------------

Each trial ran in a clone of the repository with a copy of r34's build, from r34's database before the first stage that it changes.

**The ECO rounds with the new rules (8 threads).**
Stage 7_1 onwards, with r34's extraction of its final views before the rounds, were rerun with the first round's new buffer places and the second round's capacitance step (commits fdab4a7 and 6a349f7; the antenna step of commit 7205d33 was not yet in). The trial also stopped the first round's clock trim from climbing past a sink once it arrived in time; the trim made the same ten swaps as in r34, and that change was not kept.

- The first round put the buffer on ``u_pulse_ram[2]``'s ``A_DOUT[31]`` 18 um from the pin, and the buffer on the write path's root gate enable beside the ``nand3_1`` that drives it.
- The second round started at -0.165 ns (r34: -0.509 ns, on the root gate enable), and sized ``u_host_link.req_addr[2]`` from ``sdfrbpq_1`` to ``sdfrbpq_2`` for its load.
- Sign-off read setup +0.058 ns and hold +0.065 ns in every mode, no slew or capacitance miss, and 31,758 instances; it failed on the antenna at ``wire18736/A`` (ratio 380.9 against 200, as in r34) and on the record, whose figures are r33's.
- The clock tree check failed: ``host_clk`` read 0.641 ns of skew (r34: 0.534 ns). Its latest sinks, the port-A registers of ``u_tx_fifo_ram``, arrived 0.16 ns later than in r34, because the first round routed the level-1 net ``clk_tree_1_net16714`` again (it swaps a buffer on it above the FIFO's clock switch in every run) and the route went round the south end of ``u_rx_fifo_ram``: 1,519 um against 984 um in r34. Its driver and loads lie on both sides of that SRAM, and global routing does not cross it.
- Frozen read 76.1% and idle 15.0% of full-load read (22.75 mW), as in r34.

**Antenna repair with a larger cell.**
The antenna step of commit 7205d33 was run alone on that trial's final database (stage script loaded, one ECO round with no edits, 4 threads). Its first round placed a diode beside ``wire18736/A``, which the router again joined through Metal3; its second round took ``wire18736`` from ``buf_2`` to ``buf_8`` as well, and ``check_antennas`` then found no violation.

**Global routing with the clock tree's cells held (4 threads).**
r34's idle power was 0.041 mW above r33's, and one clock net accounts for it: ``clk_tree_1_net16640`` (a level-1 net of ``core_clk`` near the core centre) was routed over 676 um in r33 and 2,257 um in r34, and its driver drew 0.044 mW more in idle, while every other cell together moved by -0.003 mW (per-instance idle power of both runs).
Its first global route, in a session of global routing alone on r34's database of stage 4_4, stayed within its pins; the detour came from the incremental routing after the repairs, which routes again the nets of cells that legalization moved.

.. list-table::
   :header-rows: 1

   * - Stage 5_1 on r34's database
     - r34 (rerun at 4 threads)
     - every clock driver held (1,088 cells)
     - cells of the upper clock nets held (721 cells)
   * - setup after repair (WNS, TNS)
     - -0.620 ns, -4.55 ns
     - -1.710 ns, -12.42 ns
     - -0.620 ns, -4.52 ns
   * - hold at the stage's end
     - +0.043 ns
     - +0.041 ns
     - -0.083 ns
   * - route guides of the upper clock nets
     - 92.1 mm
     - 90.7 mm
     - 90.6 mm
   * - ``clk_tree_1_net16640``, x extent of its guides
     - 936 to 1,778 um
     - 936 to 1,375 um
     - 936 to 1,375 um

The rerun at 4 threads gave r34's figures at 8 threads. Holding the cells of the upper nets was taken (commit b8013d9).

Run r35
-------

Run r35 is ``make signoff`` from an empty build in a fresh clone of commit 7205d33 (the chain removal in stage 4_3, the held upper clock nets in stage 5_1, and the three ECO rules above), at 8 threads.
Its stages up to global routing gave the trials' figures: the MBIST stage ended at -0.010 ns, global routing after repair read -0.620 ns (TNS -4.52 ns), and sign-off's extraction before the ECO rounds read -0.612 ns (TNS -5.83 ns; r33: -0.856 ns).
In the first round the clock nets that it routed again came out shorter than before it (``clk_tree_1_net16714`` 1,727 um before the round, 1,027 um after it).
It stopped after 49 minutes, at sign-off's extraction of the first round's views: ``core_clk_core``, the trunk's last net, which drives both root gates, had no parasitics at its end.
The laser stage's detailed routing (it routed 10 nets again and mended up to 30 violations on its way) had taken the wire's last segments away from the clock pin of the write path's root gate, although the net's pins had not changed (read from the stage's databases before and after it); the trunk's rule is taken off its nets for the rounds.
Commit 2b7a583 makes every ECO stage look, after its routing, for nets whose wire has no point within a micron of each of their pins, route those again, and stop if one stays open. On r35's databases the check finds ``core_clk_core`` after the laser stage and no net after the first round, or in r33's final database; one round with no edits on r35's laser-stage database routed the net again and left no net open.

Run r36
-------

Run r36 is ``make signoff`` from an empty build in a fresh clone of commit 2b7a583, at 8 threads: 82 minutes from synthesis to the last own check.
It gave r35's figures through the first round; in the laser stage the new check found ``core_clk_core`` open and routed it again.

.. list-table::
   :header-rows: 1

   * - Stage
     - r33
     - r36
   * - MBIST stage end, MBIST mode (WNS); rebuffer cells it took out
     - -0.341 ns; none
     - -0.010 ns; 125
   * - global route after repair (WNS, TNS; hold at the stage's end)
     - -1.067 ns, -9.49 ns; +0.019 ns
     - -0.620 ns, -4.52 ns; -0.083 ns
   * - sign-off's extraction before the ECO rounds (WNS, TNS)
     - -0.856 ns, -6.20 ns
     - -0.612 ns, -5.83 ns
   * - first round: rebuffer cells removed; slow nets buffered; SRAM input buffers; clock delay cells
     - 157; 44; 23; 2 for 4 registers
     - 3; 41; 19; 6 for 16 registers
   * - second round's session at its start (WNS)
     - -0.125 ns
     - -0.096 ns
   * - routed wire length (sign-off)
     - 2.219 m
     - 2.207 m
   * - routed utilization; instances without fill and pad ring
     - 53.5%; 31,823
     - 53.5%; 31,747

Counted the same way in both final netlists, r36 has 201 tie cells (r33: 201), 622 cells named by hold repair (604), 335 antenna diodes (367), 305 rebuffer cells (349) and 3,287 buffers that placement named ``place*`` (3,287).

Sign-off on r36, as the release run left it, reads ``SIGNOFF FAIL``: 27 checks pass, the top-layer tool row is open, and record fails because ``runs/signoff.csv`` held r33's figures (excepted endpoints 10,776 against 10,772).

.. list-table::
   :header-rows: 1

   * - Item
     - r33
     - r36
   * - setup, func and mbist, slow corner
     - +0.060 ns (``u_farrow.y[0]``)
     - +0.076 ns (``u_farrow.y[6]``, the interpolator's third Horner step)
   * - setup, shift
     - +0.829 ns
     - +0.442 ns (``u_host_link.u_flag_gate``)
   * - hold, worst of every mode and corner
     - +0.095 ns (fast corner)
     - +0.098 ns (``u_host_link.req_addr[0]``, slow corner)
   * - DRC with seal ring and fill; LVS; antennas
     - none; 24 of 24 items; pass
     - none; 24 of 24 items; pass
   * - clock tree check: skew of core_clk, adc_clk, host_clk; core_clk insertion delay
     - 0.454, 0.339, 0.519 ns; 3.137 ns
     - 0.462, 0.324, 0.512 ns; 3.141 ns
   * - sign-off's clock skew and clock slew
     - 0.547 ns; 97 ps
     - 0.528 ns; 96 ps
   * - IR drop at 1.25 times full-load read (own script), VDD and VSS
     - 0.59%, 0.49%
     - 0.59% (read-path logic at 580.1, 926.1 um), 0.50%
   * - sign-off's IR item
     - 0.49%
     - 0.49%
   * - power: frozen read, idle, write (share of full-load read)
     - 76.0%, 14.8%, 18.6% of 22.75 mW
     - 76.0%, 14.8%, 18.7% of 22.70 mW
   * - mutants caught, all modules and control logic
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

Frozen read draws 17.25 mW and idle 3.37 mW (r33: 17.29 mW and 3.37 mW).
All other own checks pass: four-state simulation, clock-gating share (92.9%), TopMetal2 spacing, signal layers, scan shift (2,696, 388 and 156 flops), the floorplan with routed utilization, MBIST on the final netlist, and the IR script in every workload.
The worst paths are in ``r36_worst_paths.txt``, the layout picture in ``r36_routed.png``.

After ``runs/signoff.csv`` was recorded from r36 (``signoff run ... --record``, which read SIGNOFF OPEN with 27 checks passing and record not compared), sign-off on r36's build reads ``SIGNOFF OPEN`` (28 checks pass; only the top-layer tool row is open), and ``--release`` reads ``SIGNOFF FAIL`` (28 pass; routing fails on that row).
A run of the routing item alone on r33's build with signoff 1.6d failed the top-layer item the same way.

What is still open from these trials:

- The ECO rounds route a clock net again wherever they swap a cell on it, and global routing takes such a net round an SRAM that lies between its pins: in the trial on r34's database this cost ``host_clk`` 0.641 ns of skew. In r36 the nets came out shorter than before the rounds, so the check passed, but nothing in the rounds keeps such a route short.
- Global routing still keeps nets off the SRAMs (record of run r34), and the held clock cells keep the upper clock nets' first routes, which can themselves go round an SRAM. The repair after global routing and the ECO rounds mend the paths that such detours slow.
- The open-net check of each ECO stage looks only for a wire point within a micron of each pin, not at the wire's shapes.
