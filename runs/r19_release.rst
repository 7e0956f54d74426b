r19: the release run of the 52% floorplan
=========================================

Run r19 is ``make signoff`` from an empty build in a fresh clone of b5f830f, with the ECO round's change of a592693 taken in before that stage ran (no earlier stage reads that file).
It carries the fixes that run r17 called for (see its record): MBIST-mode setup repair, ``scan_en`` and ``test_mode`` freed for global-route repair with 40% margins, leaf groups of at most 200 um, laser outputs padded to 0.35 ns and a 0.15 ns ECO margin.
The whole run took 72 minutes at 8 threads, sign-off and own checks included.

.. list-table::
   :header-rows: 1

   * - Stage
     - r17
     - r19
   * - placement, ideal clocks (WNS)
     - +0.09 ns
     - +0.09 ns
   * - after the tree's repair (WNS, hold)
     - -0.120 ns, +0.094 ns
     - -0.238 ns, +0.088 ns
   * - MBIST mode after its stage, placement estimate
     - -0.707 ns
     - -0.031 ns
   * - global route after repair (WNS, TNS)
     - -0.518 ns, -4.5 ns
     - -0.656 ns, -23.3 ns
   * - sign-off's extraction before the ECO round
     - -1.068 ns
     - -0.825 ns
   * - ECO round (clock delays; estimate after repair)
     - 24 cells for 31 registers; +0.024 ns
     - 32 cells for 92 registers; +0.047 ns
   * - routed utilization
     - 53.7%
     - 54.1%

Sign-off read ``SIGNOFF FAIL``: 24 checks passed, among them DRC with seal ring and fill, LVS (24 of 24), antennas, IR and the die-area goal, and routing stayed open on its top-layer item alone.
The misses, against r17:

.. list-table::
   :header-rows: 1

   * - Item
     - r17
     - r19
   * - setup, func, slow
     - -0.125 ns
     - -0.069 ns (timing loop to interpolator queue, 11 endpoints)
   * - setup, mbist, slow
     - -0.760 ns
     - -0.241 ns (read pointer synchronizer into port A of ``u_rx_fifo_ram``)
   * - setup and recovery, shift, slow
     - -2.191 ns
     - -0.745 ns (``rst_core_n`` to the read registers of ``u_pulse_ram[2]``)
   * - laser output hold, fast
     - -0.038 ns
     - -0.181 ns
   * - electrical (slew, capacitance)
     - 24 and 8 pins
     - 12 and 4 pins (coefficient SRAM data inputs up to 1.15 ns, 462 fF)
   * - clock slew, typical
     - 302 ps, 33 pins
     - 173 ps, 6 pins

Own checks on r19: four-state, clock gating, TopMetal2 spacing, signal layers, scan shift (2,696, 388 and 156 flops), floorplan with 54.1% routed, MBIST on the final netlist and IR by workload pass.
The clock tree check failed on skew (``core_clk`` 0.701 ns, ``host_clk`` 0.614 ns, 0.6 ns allowed), and power on frozen read (75.9%) and idle (15.0%).

Reading the final database showed two causes, which run r20 tried to remove (see its record, which also says why that was undone):

- The laser stage's delay cells were sized and removed by later repairs, which took them for buffers. On ``laser_trail[2]`` two of its four cells had become a ``buf_2`` and a ``buf_8`` and a third was gone. They are now do-not-touch.
- The ECO round's clock delays were bounded at 0.4 ns past the earliest sink, which raised the spread. They now stop at the latest sink.

The clock trees and repairs with 40% margins added buffers that every workload switches, so full-load read rose from 22.12 mW (r17) to 22.84 mW and the shares of frozen read and idle rose with it.

Sign-off was then run twice more on the same database: with ``--record``, which wrote r19's figures to ``runs/signoff.csv`` and, once the record row left the pending list, ends in ``SIGNOFF OPEN`` (25 checks pass; open: routing, slack, clocks, electrical), and with ``--release``, which ends in ``SIGNOFF FAIL`` (failed: routing, slack, clocks, electrical, and record against the figures recorded before).
