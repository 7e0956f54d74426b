Runs r48 to r56: release 1.1's idle cut and the clock tree at sign-off's corner
==============================================================================

Release 1.1's flow up to commit 5aaa6d4 left idle at 3.402 mW (14.99% of full-load read, record of runs r41 to r47), where the power revision asked for 0.10 mW less, and its clock tree check passed on the flow's extraction while sign-off's extraction of the same views read ``core_clk`` over the 0.6 ns limit.
The runs below cut idle at its cause, find why the two extractions differed, and add a third ECO round.
Trials r49 to r55 run the ECO rounds on copies of the builds before them, whose inputs to the first round are run r41's (``make signoff`` from an empty build of c1c74f8, the base flow that every later commit keeps); figures are sign-off's, and the clock figures are the project's clock tree check (``scripts/clock_tree_check.tcl``) on the final database.

Run r48
-------

``make signoff`` from an empty build in a fresh clone of 9c6d8dd (the flow of 5aaa6d4) at 8 threads, in 105.5 minutes.
Its final DEF is byte for byte run r47's.
Sign-off read SIGNOFF OPEN with 28 checks passing (the record item among them) and only ``rdc_chip:routing:top_layer`` open; every own check passed, with r47's figures (setup +0.047 ns, hold +0.048 ns, full-load read 22.690 mW, frozen read 72.9%, idle 3.402 mW, 15.0%, write 19.0%).
A run of the routing item alone on r47's build with signoff 1.6d failed the same way as before.

Where idle goes
---------------

Per-instance power of r47's idle workload (``build/checks/power/idle.instances.tsv``), with the cells that no clock gate stops found from the three clock pads through buffers, delay cells and inverters (168 cells):

- Those 168 cells draw 2.10 mW of idle's standard-cell power; the 38 ``buf_16`` among them draw about 20 uW each at ``core_clk``'s rate (7 to 15 uW on the slower clocks), whatever their load: ``clk_adc_clk_feed_119463`` 14.5 uW into 10 fF, ``clk_far19466`` 20.1 uW into 46 fF. Nineteen ``buf_8`` draw 10 uW each, into 27 to 47 fF for twelve of them, and the ``buf_4`` leaves 5 uW each.
- Registers draw 1.03 mW, 0.65 mW of it in the FIFO pointer synchronizers (about 230 flops at 2 to 6 uW), which must keep running.
- Logic draws 0.06 mW.

An estimate from the clock activity alone (``report_power`` on the first round's database at the typical corner) read those cells at 1.823 mW before and 1.552 mW after the sizing below.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Setup (func, slow)
     - Hold
     - ``core_clk`` at sign-off's slow corner: earliest, latest, skew
     - ``host_clk`` skew
     - Full-load read, idle
     - Frozen read, write
   * - r48
     - ``make signoff``, empty build, 9c6d8dd
     - +0.047 ns
     - +0.048 ns
     - 2.790, 3.412, 0.622 ns
     - 0.607 ns
     - 22.690 mW, 3.402 mW (15.0%)
     - 72.9%, 19.0%
   * - r49
     - first round with the always-on sizes, then 5aaa6d4's second round
     - -0.080 ns
     - +0.059 ns
     - 2.789, 3.424, 0.635 ns
     - 0.628 ns
     - 22.420 mW, 3.122 mW (13.9%)
     - 72.6%, 18.0%
   * - r50
     - r49's first round, second round with smaller buffers above early branches and the launch bound, final extraction with the LEF's vias (commit 8ab3b14)
     - +0.084 ns
     - +0.023 ns
     - 2.781, 3.444, 0.663 ns
     - 0.529 ns
     - 21.990 mW, 3.132 mW (14.2%)
     - 72.4%, 18.3%
   * - r52
     - r50, then a third round with the second round's 0.52 ns window
     - +0.083 ns
     - +0.063 ns
     - 2.825, 3.443, 0.618 ns
     - 0.529 ns
     - 21.970 mW, 3.132 mW (14.3%)
     - 72.4%, 18.3%
   * - r53
     - r50, then the third round of commit f026b0d (0.45 ns window)
     - +0.071 ns
     - +0.063 ns
     - 2.821, 3.445, 0.623 ns
     - 0.536 ns
     - 21.500 mW, 3.112 mW (14.5%)
     - 73.1%, 18.6%
   * - r55
     - r47's inputs, then the three rounds of commit ee93933 (the first with the clock repeater), 4 threads
     - +0.040 ns
     - +0.038 ns
     - 2.798, 3.352, 0.555 ns
     - 0.546 ns
     - 21.980 mW, 3.112 mW (14.2%)
     - 72.9%, 18.2%
   * - r56
     - ``make signoff``, empty build, ee93933 (the clone moved on to dfba05a before its sign-off step)
     - +0.040 ns
     - +0.038 ns
     - 2.798, 3.352, 0.555 ns
     - 0.546 ns
     - 21.980 mW, 3.112 mW (14.2%)
     - 72.9%, 18.2%

Every trial but r49 read SIGNOFF OPEN with 27 checks passing and only the top-layer tool row open (the record item, which ``--record`` rewrites, not judged); r49 failed setup as well.
Runs r51 (an empty build of 8ab3b14) and r54 (an empty build of f026b0d) were stopped before their ECO rounds, when the trials above had changed the flow after them.

Trials that decided something
-----------------------------

r49: always-on sizes
~~~~~~~~~~~~~~~~~~~~

Commit 928902a takes each buffer that no clock gate stops the next size down in the first ECO round, again while the rule holds (specification, section Idle).
It took 77 buffers smaller: five ``buf_16`` (three to ``buf_8``, two to ``buf_4``), sixteen ``buf_8`` (fifteen to ``buf_2``) and 56 ``buf_4`` to ``buf_2``; it took none whose cone reached a clock's latest sink.
Idle fell by 0.280 mW, to 3.122 mW.
Sign-off failed setup by 0.080 ns in func and mbist on ``u_reg_bridge.core_addr[4]`` into ``u_coef_ram[1]``'s clock gate: the second round's early-branch step had lengthened ``clk_skew20388`` (220 sinks) above that launch register, which its session read at a few picoseconds of slack, since the bound on the worst setup slack holds nothing while that slack is an artefact path (-13.65 ns).

Why the extractions differed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off extracts with the kit's OpenRCX rules, which the flow also uses, after setting the cut layers' resistance to the technology LEF's values (Via1 to Via4 20 ohm, TopVia1 4, TopVia2 2.2), and writes its slow corner's SPEF with the capacitance unit 1.12 pF and its fast corner's with 0.88 pF (its corners note: the rules are nominal only).
The flow's database held the vias at a tenth of that, because the platform's RC file (``setRC.tcl``, read with every stage's constraints) sets them with ``set_layer_rc``, which writes into the database.
With the LEF's values the flow's final SPEF of r50 equals sign-off's nominal one line for line after the header, and sign-off's slow one but for its capacitance unit.
On r50 the clock tree check read ``core_clk`` 0.626 ns on the nominal extraction and 0.663 ns on the slow one; on r49 0.598 ns on the flow's extraction with the platform's vias.

r50: smaller buffers above early branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second round took 179 tree buffers smaller and eight delay cells longer above early branches, and the launch bound held ``clk_skew20388``, so setup passed.
Its routing moved the branches it changed: the leaf buffer above ``u_mbist.addr_3[3]``, which it took from ``buf_4`` to ``buf_2``, had its parent net (``clk_tree_119881``, ten loads) routed again at 123 fF against the 290 fF that the round had timed, and the register arrived at 2.733 ns on the nominal extraction against 2.861 ns in the round.

r52 and r53: a third round
~~~~~~~~~~~~~~~~~~~~~~~~~~

The second round's script once more, on the final extraction of r50's views at both corners, took ``core_clk`` from 0.663 to 0.618 ns with twelve moves (window 0.52 ns), and to 0.623 ns with 265 (window 0.45 ns, commit f026b0d); the second cut full-load read by a further 0.47 mW and raised idle's share to 14.5%.
On r52 the earliest sinks are the equalizer's eight sample-operand registers, ``u_equalizer.x_operand`` (2.825 ns): a trace of the round's rule on them read every move above them refused by the launch bound, since their paths into the partial sums hold the round's worst setup slack (+0.084 ns), or by the latest-sink bound higher up.
The latest are ``u_pulse_ram[1]``'s branch (3.443 ns), below the gate buffer ``clk_gate_buffer19506`` (``buf_16``), which drives its one load 414 fF away with 0.216 ns of wire delay and 0.465 ns of slew there.
Commit ee93933 puts a ``buf_16`` halfway along such a net in the first round; on r47's inputs it puts one, on that net.

r55: the clock repeater
~~~~~~~~~~~~~~~~~~~~~~~

With the repeater on ``u_pulse_ram[1].ram_clk`` (placed at (1115.3, 1286.5) um, 0.494 ns of slew at its load in the round), the second round left ``core_clk`` at 2.845 to 3.357 ns, 0.512 ns of skew, and ``host_clk`` at 0.570 ns; the third round (0.45 ns window) took 138 tree buffers smaller and four delay cells longer, and its routing left ``core_clk`` at 2.798 to 3.352 ns, 0.555 ns.
Sign-off read SIGNOFF OPEN with 27 checks passing and only the tool row open (``--record``, which wrote ``runs/signoff.csv``, committed as dfba05a), setup +0.040 ns in func and mbist and +0.557 ns in shift, hold +0.038 ns at the slow corner and +0.058 ns at the fast one, and every own check passed.

r56: release 1.1
~~~~~~~~~~~~~~~~

``make signoff`` from an empty build in a fresh clone of ee93933 at 8 threads, started at 19:51; the clone was moved on to dfba05a, which changes only ``runs/signoff.csv``, during its third ECO round, before its sign-off step.
Its final DEF is byte for byte r55's.
It took 108 minutes, sharing the machine with trials r53 and r55 for most of that time.
Sign-off read SIGNOFF OPEN with 28 checks passing (the record item among them, against r55's record) and only ``rdc_chip:routing:top_layer`` open; every own check passed: clock tree (``core_clk`` 2.798 to 3.352 ns, 0.555 ns of skew, ``host_clk`` 0.546 ns, ``adc_clk`` 0.409 ns at the slow corner with sign-off's capacitance), power (``runs/r56_power.rst``), IR (0.65% on VDD and 0.80% on VSS at 1.25 times full-load read), scan shift, MBIST, floorplan and 54.0% routed utilization, xprop, clock gating (92.7%), TopMetal2 spacing and signal layers.
The worst paths are in ``runs/r56_worst_paths.txt``: setup +0.040 ns into ``u_equalizer.partial[124]``, hold +0.038 ns into ``u_host_link.req_wdata[31]`` at the slow corner and +0.058 ns into ``u_pulse_ram[1]``'s SRAM at the fast corner.
The layout picture is ``runs/r56_routed.png``.
``signoff run --release`` on r56's build read SIGNOFF FAIL on the top-layer routing row alone, with 28 checks passing.
Standard-cell power by workload from ``make power``'s tables, mW (r47, release 1.1's previous candidate, against r56; the check's own figures, 21.980, 16.020, 4.006 and 3.112 mW, come from its summary):

.. list-table::
   :header-rows: 1

   * - Workload
     - r47
     - r56
     - r56 clock, registers, logic
   * - full-load read
     - 22.691
     - 21.982
     - 6.818, 8.907, 6.250
   * - frozen read
     - 16.561 (73.0%)
     - 16.026 (72.9%)
     - 5.136, 5.933, 4.950
   * - write
     - 4.306 (19.0%)
     - 4.007 (18.2%)
     - 2.342, 1.416, 0.242
   * - idle
     - 3.408 (15.0%)
     - 3.119 (14.2%)
     - 2.022, 1.032, 0.058

The idle workload's clock cells fell from 2.311 to 2.022 mW; its registers and logic did not change.

Not checked
-----------

- The power figures leave glitches out (design review, case P5).
- Each trial was built once; the trials' order of moves was not varied.
- Hold in the trials was judged by sign-off alone; the own checks (scan shift, MBIST) ran on each trial's final netlist and passed.
