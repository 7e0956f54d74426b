r25: trials of a second ECO round on run r24's layout
===================================================

Run r25 is a set of trials of a second ECO round, each on a copy of run r24's laser-stage database (the input of the final views), starting from the parasitics that sign-off extracted from r24's final views.
Each trial ran the round at 8 threads, then the final views from its database, sign-off's parasitics, slack, clocks and electrical items on them (``signoff run ... --only parasitics,slack,clocks,electrical``), and the clock tree check.
No trial ran DRC, LVS, antennas, IR, power or the other own checks; those are judged in the release run that follows.

The round's session (all three modes at the slow and fast corners, as in the first round) read r24's figures exactly before any move: setup -0.086 ns, total -0.165 ns, hold +0.082 ns.
The four failing endpoints of r24 are ``u_coef_ram[0]``'s data input (-0.086 ns, register read-back through two of the first round's hold cells) and the farrow output registers ``y[0]``, ``y[5]`` and ``y[1]`` (-0.037, -0.034 and -0.007 ns).

.. list-table::
   :header-rows: 1

   * - Trial
     - Moves after the hold cells were shortened
     - Setup in the round
     - Setup at sign-off
   * - 1
     - ``repair_timing -setup`` to 0.1 ns: 4 sizes, 26 pin swaps
     - +0.100 ns
     - -0.015 ns, 1 endpoint (``y[5]``)
   * - 2
     - one of two buffers in a row taken out; ``repair_timing`` to 0.15 ns without pin swaps: 4 sizes
     - -0.024 ns
     - -0.024 ns, 2 endpoints
   * - 3
     - as trial 2 with pin swaps, to 0.25 ns: 20 sizes, 60 pin swaps
     - +0.177 ns
     - -0.074 ns, 2 endpoints
   * - 4
     - as trial 1, with ``est::set_parasitics_src placement`` before the repair (trial 5, ``global_routing``, made the same moves)
     - +0.100 ns
     - -0.042 ns, 3 endpoints
   * - 6
     - cell swaps of the round's own, each timed with the extracted parasitics and kept if the endpoint gained: 10 sizes of 1 to 13 ps each
     - +0.009 ns
     - -0.063 ns, 7 endpoints
   * - 7 (commit 28fe9b6)
     - ``y[0]``'s clock cell ``buf_2`` to ``dlygate4sd2_1`` (+0.177 ns there); 3 sizes of at least 10 ps
     - +0.002 ns
     - -0.026 ns, 2 endpoints (``y[5]``)

In every trial the two hold cells on the read-back path were shortened first (``hold19836`` from ``dlygate4sd3_1`` to ``buf_2``, hold slack 0.612 to 0.417 ns; ``hold19838`` to ``dlygate4sd1_1``, 0.325 to 0.147 ns), in the session the read-back endpoint went from -0.086 to +0.44 ns, and in trial 1, where sign-off found one failing endpoint (``y[5]``), it met setup.
Hold stayed at +0.082 ns (+0.086 ns in trial 2), electrical and clocks passed, and the clock tree check passed in every trial (core_clk skew 0.521 to 0.528 ns).
Trial 7 repeated exactly as trial 8.

What the trials show:

- Pin swaps detach the nets they touch from their extracted parasitics: after trial 1's repair the session timed five nets on the farrow path 3 to 4 fF below sign-off's extraction of the result, and the path 0.12 ns faster. Setting the parasitics source to placement or global routing did not change the moves or the outcome.
- A cell swapped for another with the same pins keeps its nets' extracted parasitics in the session (a ``buf_1`` swapped for a ``buf_4`` kept its output net's 7.4 fF and added its own pin's capacitance to the input net). But rerouting the swapped cells' nets also moves wires of neighbouring nets: after trial 6, 119 nets had new wires, of which 26 were touched, and several untouched nets on the same farrow path were longer, so that the path lost about 7 to 9 ps for each move. The round now keeps a move only if it gains 10 ps.
- The farrow paths from ``mu_s2`` to ``y`` carry about 6.3 ns of logic in 40 stages, and already fail by 0.04 ns in sign-off's extraction before the first round (``y[0]``, r23).
- Launching ``mu_s2`` earlier, by swapping the skew cell ``clk_skew17740`` above it for a shorter one, would give ``y[5]`` +0.083 ns in the session, but it moves 152 sinks, among them ``u_read_packer.word_data`` at 2.52 ns, 0.63 ns before the latest core_clk sink (both late arrivals with the 5% derate), so the round does not take it. The ``y`` registers other than ``y[0]`` already arrive within 0.013 ns of the latest sink.
