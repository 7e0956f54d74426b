r09: clock tree, routing and GDS
================================

The back end ran once from the placed database of r06 (29,311 cells) to a routed, filled and streamed chip.
Setup is met with extracted parasitics, the router and antenna checks are clean, and the clock tree misses its insertion and skew limits.

Clock tree
----------

``core_clk`` runs from its pad through seven ``sg13g2_buf_16`` on the macro-free diagonal to the core centre, on Metal4 and Metal5 at double width and spacing.
The read and write root gates sit beside the last trunk buffer and take its output directly, and every other sink of the trunk hangs on a ``sg13g2_buf_16`` of its own.
The tree builder then builds each gated net apart (clusters of 8, 60 um, buffers every 200 um), with the SRAM clock pins taken off and put back on their gate's output afterwards.

Three traps cost most of the work.
The builder skips any net whose driver is a cell of its own buffer list, so the trunk and gate buffers must be of another size than the tree's ``sg13g2_buf_8``.
It also moves a buffer that drives one of its roots toward that tree, which left each gate a 400 um wire, so the gate buffers are put back after the build.
A gate cell drives its first tree buffer poorly, so each gate with more than nine loads has a buffer beside it.

The builder balances each gated net alone, and sinks behind one gate arrived up to 2 ns before those behind two.
A pass after the build delays early leaf drivers with ``sg13g2_dlygate4sd*`` and ``sg13g2_buf_1`` cells, round by round, toward the latest sink of their clock.
It took 1,928 cells (about 35,000 um2).

.. list-table::
   :header-rows: 1

   * - core_clk sinks, slow corner
     - insertion delay
     - skew
   * - before balancing, placement estimate, both corners loaded
     - 2.22 to 4.21 ns
     - 1.99 ns
   * - after balancing, same reading
     - 3.82 to 4.21 ns
     - 0.39 ns
   * - final, extracted, slow corner alone (clock tree check)
     - 3.01 to 4.15 ns
     - 1.14 ns

The two readings disagree.
The balancing pass leaves out the sinks that both clocks reach behind the FIFO clock switches and reads arrivals with both corners loaded, and the check counts every sink at the slow corner alone.
The deepest sinks (the equalizer sums behind the read root gate and a second gate) still arrive 0.65 ns after the 3.5 ns limit, so the tree needs fewer stages below the root gates, not more delay above the others.
``adc_clk`` and ``host_clk`` end at 0.84 and 0.78 ns of skew in the check.

Routing and timing
------------------

Clock nets are routed on Metal4 and Metal5, signals on Metal2 to Metal5, with the front end's layer adjustments.
The laser outputs have their hold ignored in the flow's repairs, because with both corners loaded the forwarded ``laser_clk`` takes the slow latency against fast data and every laser output reads -3.3 ns of hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - worst hold
     - other
   * - 4_2 repair after the tree, placement estimate
     - +0.254 ns
     - 0
     - -0.023 ns
     - 1,037 hold buffers
   * - 5_1 global route, before repair
     - -0.608 ns
     - -35.9 ns
     - -0.146 ns
     - no overflow, Metal2 32%, Metal3 26%
   * - 5_1 global route, after repair
     - -0.275 ns
     - -2.1 ns
     - +0.050 ns
     - 10 Farrow endpoints, 127 diodes
   * - 6_2 final, extracted
     - +0.376 ns
     - 0
     - -0.120 ns
     - 0 router markers, 0 antenna violations

The worst hold misses with extracted parasitics, the laser outputs aside, are ``u_write_path.words_left[9]`` (-0.12 ns), ``u_sample_fifo.wr_bin[0]`` (-0.08 ns) and ``u_host_link.req_wdata[28]`` (-0.05 ns).
They are the target of the ECO round, which was not run.

Antenna repair at global route took 40 of the stage's 52 minutes, five rounds of incremental routing on one thread.
Detailed routing took 14 minutes on four threads and ended clean after six iterations, and two more rounds for 24 and then 1 antenna violations took it to 53 minutes.

Finishing
---------

The rows got 86,873 fill cells, no decap.
The GDS is streamed from the final DEF with the kit's cells, and the kit's scripts add the seal ring and Metal1 to Metal5 and TopMetal fill without Activ fill.
The final chip has 33,675 standard cells (526,519 um2) and fills 46.6% of the core with the macros.

Sign-off on these views
-----------------------

A whole sign-off run on these views ended in SIGNOFF FAIL, and its misses set the next work.
A second run started by mistake wrote into the same report folder for a while, so the figures below come from the first run's log and may be mixed with it.
Lock, design, bench, coverage, size, equivalence, structure, placement, macros, grid, antenna, power, LVS (24 of 24), corners, parasitics, sdc, constrained and exceptions passed.

- slack: 7 hold endpoints at the slow corner in func (worst -0.147 ns, ``u_reg_file.write_words[9]`` to ``u_write_path.words_left[9]``), and ``rst_core_n`` to ``host_rx_ready`` in shift at -8.375 ns, where the test-mode reset bypass makes a pin-to-pin path that the general 7.3 ns reset bound could not hold against the 8 ns output budget.
- electrical: 3,414 pins over their slew limit, all on the scan enable net, which repair had left unbuffered under the mode's case analysis; two clock buffers with 16 loads; two SRAM outputs 4 fF over their limit.
- clocks: 44 ``adc_clk`` sinks at 197 ps of slew at the typical corner (150 ps allowed).
- routing, top layer: the 54 signal ports on the bond pads' TopMetal2 openings.
- crossings: port A's read register of the transmit FIFO into ``scan_out[1]`` in mbist, unlisted.
- ir: the typed feed points lay on no wire.
- drc: Activ and GatPoly global density (no Activ fill) and Metal1 to Metal5 coverage in 800 um windows.
- gatesim and rtl: the netlist has 12 taps and the RTL 11.

The scan enable repair, the shift bound, the crossing entry and feeding the drop analysis from the pads followed in the next commits.

Not checked
-----------

The SRAMs' inputs got no antenna diodes, which the closing notes ask for on this kit.
The run used r06's netlist, not the 11-tap equalizer of r08.
