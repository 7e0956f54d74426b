r21: ECO trials on run r19's routed database
============================================

Run r21 is a set of trials of the ECO round alone, each started from run r19's filled database (``6_1_fill``) and the parasitics that sign-off had extracted from r19's views before its ECO round, then finished with ``6_2_final`` and a sign-off run of its parasitics, slack, clocks and electrical groups (the other groups were not run, and the GDS was not rebuilt).
They ran at 3 or 4 threads beside other work.
The clock tree check (``scripts/clock_tree_check.tcl``) was run on each final database.

What the trials changed, against r19's round, which timed the func mode alone at the slow and fast corners:

- The round times the func, shift and mbist modes at the slow and fast corners at once, one scene each (``read_sdc -mode``, ``define_scene``), so that its sizing also serves the test modes.
- The laser outputs are false paths in every two-corner session, and a new stage after the round (``7_2_laser_hold``) pads them with delay cells at the fast corner alone, from sign-off's fast-corner parasitics.
- Each SRAM input with over 0.45 ns of slew gets a ``buf_4`` beside its pin.

.. list-table::
   :header-rows: 1

   * - Item (sign-off)
     - r19
     - a: modes, clock delays
     - b: modes, no clock delays
     - c: second round on a
   * - setup, func, slow
     - -0.069 ns
     - -0.073 ns (17 endpoints)
     - -0.116 ns
     - -0.110 ns
   * - setup, mbist, slow
     - -0.241 ns
     - -0.073 ns (the func path)
     - -0.116 ns
     - -0.110 ns
   * - setup and recovery, shift, slow
     - -0.745 ns
     - pass
     - pass
     - pass
   * - laser output hold, fast
     - -0.181 ns
     - pass
     - pass
     - pass
   * - hold elsewhere, fast
     - pass
     - -0.033 ns (13 endpoints, host data into ``u_rx_fifo_ram``)
     - -0.035 ns
     - -0.032 ns
   * - electrical (slew, capacitance)
     - 12 and 4 pins
     - 3 and 3 pins (no SRAM pin)
     - 3 and 3 pins
     - pass
   * - clock slew, typical
     - 173 ps, 6 pins
     - 173 ps, 6 pins
     - 173 ps, 6 pins
     - pass
   * - clock skew, ``core_clk`` and ``host_clk`` (own check)
     - 0.701, 0.614 ns
     - 0.701, 0.619 ns
     - 0.704, 0.616 ns
     - 0.701, 0.619 ns

Trial c ran the round a second time on trial a's final database, from sign-off's extraction of it, with two more mends: a net over its capacitance limit, or whose cell loads are over their slew limit, gets a ``buf_8`` halfway along its routed wire and off the macros, and each clock leaf over 0.19 ns of slew at the slow corner gets a ``buf_4`` amid its registers.
Those closed the electrical and clock groups.

Reading the trials:

- The setup miss that stays is the interpolator (``mu_s2`` or the timing loop's phase into ``u_farrow``), a path of about 7 ns of logic that sizing alone cannot shorten; the round cannot rebuffer on a routed database.
- The hold misses into ``u_rx_fifo_ram`` were not seen by the round: a later session showed that the clocks stayed ideal in every scene, because ``set_propagated_clock`` and the laser false paths had been given after the scenes were made. Given before them, the same session read exactly sign-off's -0.033 ns. The round now sets both before it makes the scenes; trials a to c were not run again with that.
- The ECO round's clock delays are not what sets the skew: trial b, without them, read the same. The latest sinks are the register bridge's gated groups in both domains, whose gates sit far from their registers (a gate buffer driving 280 fF of wire, and two more levels of ``buf_16`` below it). A trial that delayed the early sinks to within 0.5 ns of the latest needed 331 delay cells on r19, and was not taken. The round now sizes up the tree buffers above the latest sinks where setup and hold allow, which moved them 0.04 ns earlier in the round's own estimate on r19.
