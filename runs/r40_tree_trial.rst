r40: release 1.1's RTL with release 1.0's clock tree
====================================================

Run r39 read ``host_clk`` skew 1.403 ns and setup -0.152 ns, and the change to the clock tree script that r38 and r39 shared (commit d613b58: the far net's registers behind their own buffer, ``buf_4`` splits below no gate) was the first suspect.
Run r40 is ``make signoff`` at 8 threads from an empty build in a clone of commit 7518b8e, with ``flow/4_1_cts.tcl`` put back to commit 0041936's in a local commit (166bd2c) that is not on the main branch.

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (release 1.0)
     - r39 (release 1.1)
     - r40
   * - WNS after the MBIST stage
     - -0.010 ns
     - -0.100 ns
     - +0.003 ns
   * - WNS after global routing's repair
     - -0.620 ns
     - -0.443 ns
     - -1.887 ns (clock gate of ``u_reg_file``'s zone registers)
   * - Sign-off's extraction before the first ECO round
     - -0.612 ns
     - -1.047 ns
     - -2.386 ns
   * - Sign-off's extraction before the second ECO round
     - -0.096 ns
     - -0.298 ns
     - -1.115 ns
   * - ``host_clk`` latest sink, skew (final database, flow's extraction)
     - 3.01 ns, 0.512 ns
     - 4.263 ns, 1.403 ns
     - 4.407 ns, 1.491 ns
   * - ``core_clk`` insertion delay, skew
     - 3.141 ns, 0.462 ns
     - 3.500 ns, 0.755 ns
     - 3.571 ns, 0.791 ns

The late ``host_clk`` sinks are the same in r39 and r40, the receive FIFO's port A read-data registers behind its clock switch, so the clock tree script was not their cause, and the tree of commit d613b58 was kept.
r40 also starts the ECO rounds further from closure than r39.
Its sign-off was not waited for, and no other figure of it was kept.
The cause was found afterwards on r39's final database: the tree stage put the port A branch's only buffer among its loads, 300 um from the switch's ``or2_1`` (record of runs r41 to r47).
