Run r67: the loop-latency count and the channel reset's answer, laid out with a clock round
==========================================================================================

Run r67 lays out the RTL of commit 952ba00: that of run r65 (42541a1) with the channel reset's answer to the capture request (4cf882b) and the loop-latency assertion that counts only cycles with a sample in the interpolator queue (952ba00).
The flow is release 1.1's with global routing's 10% Metal5 reserve (ecf7315), the clock tree stage's buffer beside a far clock gate (4aa1ef2) and, new here, a clock round after the third ECO round (7a31fe8).

Run r66
-------

Run r66 was ``make signoff`` at 8 threads from an empty build of commit 4aa1ef2, the RTL before 952ba00 with the clock tree stage's mend.
Sign-off read SIGNOFF FAIL with 25 checks passing: slack and clocks failed only because nothing failed under their pending rows any more (setup +0.069 ns at ``u_equalizer.z[3]``, hold +0.061 ns, every port-register skew and the clock slew, 147.05 ps at most at the typical corner, within their limits), the record item failed on power and excepted endpoints against release 1.1's figures, and the top-layer tool row stayed open.
The own checks passed but the clock tree check: ``core_clk`` 2.833 to 3.556 ns (0.723 ns of skew; insertion delay 3.556 ns), ``adc_clk`` 1.498 to 2.217 ns (0.719 ns) and ``host_clk`` 2.714 to 3.364 ns (0.650 ns), against 3.5 and 0.6 ns.
The clock gate mend worked: ``host_clk``'s port A branch of the transmit FIFO, 2.029 ns late in r65, lies inside the clock.

The third round read ``core_clk`` at 2.809 to 3.586 ns on the extraction of the second round's views, shortened 22 delay cells above late sinks and lengthened or sized down 91 cells above early ones.
Its session then put the equalizer's tap operands at 3.05 ns; the extraction of its own layout put them at 2.833 to 2.876 ns, the earliest sinks, since sizing their leaf buffers routed their parent nets again, shorter.
The latest sinks, ``u_equalizer.z[0]`` to ``z[6]`` at 3.55 ns, sit below ``dlygate4sd3`` cells that the clock tree stage gave them for setup, 0.6 ns after the sample operands that launch into them, with 0.069 ns of setup slack.

Run r67b
--------

Run r67b was ``make signoff`` at 7 threads from an empty build of commit 0b2eb10, which sized the skew cells again on the first global route's parasitics.
The balance read ``core_clk`` at 2.450 to 2.963 ns in its own session, where its swaps had cleared the parasitics of the nets they touched, and 2.548 to 3.488 ns after the incremental route, against 2.536 to 3.408 ns before it; ``host_clk`` went from 2.536-2.961 to 2.546-3.332 ns.
The stage then stopped at the design repair's parasitics estimate (EST-0104, inconsistent parasitics state), and the change was taken out (4bcce6e).

The clock round trials
----------------------

The clock round (``flow/7_5_clock.tcl``, specification, section Clock tree) was tried on run r66's third-round database and the final extraction of its views, at 2 and 3 threads.
Its versions differed in their guards and moves:

- The first version judged a move by the total negative setup slack as well, which the session's artefact paths (about -14 ns) hold: every tree buffer above the equalizer's tap operands was refused on it. It kept per-register slacks alone after that, over every signal pin of each register and SRAM below the moved cell.
- Sinks of a clock were first moved to within the window past the earliest sink even where the latest sink could not move, which shortened branches to no use; the order became cap, early, late, early.
- A pin's arrival in the session is its latest over the three modes, which for port A's registers is ``core_clk``'s in MBIST mode (3.08 to 3.52 ns where the function mode reads 2.72 to 3.11 ns on ``host_clk``). Their function-mode arrival comes from the launch path out of each, as an offset.
- Tree buffers sized up for late sinks, and ``buf_2`` to ``dlygate4sd1`` for early ones, with a slew bound, came in last.

Trial r68, the script of commit 7a31fe8, read ``core_clk`` at 2.885 to 3.556 ns, ``host_clk`` at 2.774 to 3.313 ns and ``adc_clk`` at 1.505 to 2.019 ns in its session after 32 moves, 4 of them swaps that kept their wires, and found no hold to mend, and the clock tree check read 2.884 to 3.556 ns, 2.772 to 3.304 ns (0.532 ns) and 1.505 to 2.034 ns (0.529 ns) on the extraction of its layout.
The session's arrivals held within 0.015 ns once routed.
A static timing run of those views in every mode at both corners (the ECO rounds' session, ``report_checks`` per scene) read setup +0.045 ns at ``u_equalizer.z[3]`` (r66: +0.069 ns) and hold +0.059 ns.
``core_clk`` stayed over both limits on r66's placement: no swap moves its latest sinks, since the next shorter cell above ``z[0]`` to ``z[6]`` takes 0.3 ns off against 0.069 ns of setup slack.
A rerun of the third round's own script as a fourth round on the same database was stopped in its routing.

The run
-------

Run r67 is ``make signoff`` at 7 threads from an empty build in a fresh clone of commit 952ba00, through the third ECO round and the final views that follow it; ``make`` was then stopped in that round's GDS step.
The clone was moved to commit c12581f, whose flow differs only in the clock round's stage and Makefile steps (every earlier stage's stamp stayed), and the rest ran as ``make signoff`` runs it: ``make ECO=3 clock-parasitics``, ``make ECO=4 build/flow/final/rdc_chip.gds``, then ``signoff run signoff/rdc_chip.toml -D build=build/flow --record`` beside the own checks, clock tree check and IR check.
The pending rows for slack, clocks, clock tree and record were taken out of the clone's list before sign-off, as they are in the commit that records this run.
A first clock round, of commit 7a31fe8, ran on the same build before c12581f: it read ``core_clk`` at 2.738 to 3.272 ns, ``adc_clk`` 0.449 ns and ``host_clk`` 0.384 ns, but setup stayed at -0.016 ns on ``u_equalizer.z[2]``, which the third round had left there, and c12581f added the round's setup step.

The clock tree check (slow corner, sign-off's capacitance) at the end of each round:

.. list-table::
   :header-rows: 1

   * - Views after
     - ``core_clk``
     - ``adc_clk``
     - ``host_clk``
   * - base flow
     - 2.602 to 3.198 ns
     - 1.493 to 2.116 ns (0.624 ns)
     - 2.486 to 2.950 ns
   * - first round and laser stage
     - 2.638 to 3.252 ns (0.614 ns)
     - 1.496 to 2.087 ns
     - 2.463 to 2.878 ns
   * - second round
     - 2.704 to 3.289 ns
     - 1.568 to 2.086 ns
     - 2.608 to 2.967 ns
   * - third round
     - 2.692 to 3.272 ns (0.580 ns)
     - 1.631 to 2.080 ns
     - 2.594 to 3.151 ns (0.557 ns)
   * - clock round
     - 2.792 to 3.352 ns (0.560 ns)
     - 1.631 to 2.080 ns (0.449 ns)
     - 2.594 to 2.979 ns (0.385 ns)

The clock round first took ``u_equalizer.z[0]`` to ``z[7]``'s clock later (``clk_eco_slew25128`` ``buf_4`` to ``buf_2``, ``clk_late22255`` ``dlygate4sd1`` to ``sd2``), which raised ``z[2]``'s setup slack from -0.016 to +0.067 ns in its session and made them ``core_clk``'s latest sinks at 3.355 ns, and then lifted the early branches (the equalizer's tap operands, 2.692 ns) to 2.789 ns with smaller leaf buffers and ``dlygate4sd1`` cells in place of ``buf_2`` leaves.
It made the same moves as trial r69 on this database at 4 threads, and its layout reads the same figures.
A static timing run of its views in every mode at both corners read setup +0.025 ns at ``u_equalizer.z[0]`` and hold +0.059 ns at the fast corner (``u_pulse_ram[1]``'s address).

Results
-------

Sign-off read SIGNOFF OPEN with 27 checks passing and only ``rdc_chip:routing:top_layer``, the tool row, open (signoff 1.6d, retried in this run and failing as before); with ``--record`` the record item had nothing to judge, and the run wrote ``runs/signoff.csv``.

- Setup +0.025 ns in func and mbist at the slow corner (``u_equalizer.tap_operand[100]`` into ``z[0]``), +1.017 ns in shift; hold +0.082 ns at the slow corner and +0.059 ns at the fast one (``u_write_path.trail_pending_address[4]`` into ``u_pulse_ram[1]``'s address).
- Clock slew 117.5 ps at most at the typical corner; every port-register skew within its bound.
- DRC, LVS (24 of 24), antennas, grid, IR drop (0.46%), electrical limits, corners, power (38.45 mW at sign-off), the bench on RTL and both netlists, gate simulation, coverage, mutants (26 of 30, 19 of 20), equivalence and crossings pass.
- 34,150 instances routed, 30,714 cells at synthesis, 54.4% routed utilization, 2.243 m of wire.

Own checks: xprop, clock gating (92.7%), power, TopMetal2 spacing, signal layers, scan shift (2,645, 388 and 156 flops), floorplan and MBIST on the final netlist pass, and so do the clock tree check (table above) and ``make ir`` at 1.25 times every workload (0.635% on VDD, 0.478% on VSS at full-load read).
Power: full-load read 21.610 mW, frozen read 15.670 mW (72.5%), write 3.804 mW (17.6%), idle 2.918 mW (13.5%).

The layout picture is ``r67_routed.png``.
