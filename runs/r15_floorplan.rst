r15 and r16: the 52% floorplan, judged at global route
======================================================

The core was fixed at 1,391.04 um with the revised pinout and macro plan of the specification.
Both runs were judged at placement and global route and stopped there.
Each was built from the working tree of that time, before the commit that records it.

Run r15 had ``u_rx_fifo_ram`` upright on the south edge with its pins toward the west.
Placement met timing with ideal clocks (+0.19 ns after repair, 51.2% of the core), but global routing did not converge.
Its first pass overflowed by about 3,300 tracks, almost all of it horizontal and over the SRAM, and 20 of the 50 extra iterations had not cleared it.

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal3          376084        108116           28.75%             3 /  0 / 1294
  Metal5          651887         53447            8.20%             6 /  1 / 2049
  Total          1789721        334378           18.68%            10 /  4 / 3601

The overflow map, in 100 um squares of the core, put nearly all of it on the columns from 700 to 1,000 um, where the SRAM stands from 791 to 928 um:

::

    700  ...   34  214   34 ...
    400  ...   38  231   76 ...
      0  ...   54  323  105 ...

An upright 2P SRAM leaves Metal5 free only between its supply bars (112 bars covering 469 um of its 703 um), and the macro grid's stacked vias close the rest.
Both ports of the SRAM are on its pin edge, so with the pins west the placer put the host logic on the west and the write path that reads the FIFO on the east, and 254 nets crossed the SRAM.
Short global routes of the same placement, with every other setting held, separated the causes:

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow (5 iterations)
   * - pins west at 791 um (r15)
     - 2,100
   * - the same, Metal4 and Metal5 not derated
     - 1,250
   * - pins west at 955 um, further east
     - 1,190
   * - pins east at 791 um
     - 110

Run r16 turned the SRAM's pins east, so that the host logic and the write path sit together east of it, and only the eight south pads west of it cross it.
Global routing then converged with no overflow after 37 extra iterations, but its timing was far from closed:

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
   * - placement, ideal clocks (WNS)
     - +0.09 ns
   * - after the tree and its repair (WNS, hold)
     - -0.282 ns, +0.063 ns
   * - global route before repair (WNS, TNS)
     - -2.129 ns, -79.3 ns
   * - global route after repair (WNS, TNS, hold)
     - -0.750 ns, -12.96 ns, +0.029 ns
   * - ``core_clk`` sinks at the tree stage, placement estimate
     - 2.796 to 3.059 ns
   * - skew cells
     - 555 (365 ``buf_2``)

The worst paths after repair were the interpolator output ``u_farrow.y`` (logic of about 40 levels) and the LMS tap updates.
On the tap path the launching register was clocked 0.38 ns after the capturing one at global route, where the tree stage had balanced them within 0.25 ns.
The tree stage had estimated every tree net with the platform's signal wire RC, four times as resistive as the Metal4 and Metal5 that the router gives clock nets, because the estimate gives the clock RC only to nets typed CLOCK.
Long branches were therefore balanced against delay they do not have once routed.

Fixes for the next run (r17):

- ``u_rx_fifo_ram`` with its pins east.
- The tree's nets are typed CLOCK and estimated with the Metal4 and Metal5 RC.
- Each skew delay is one cell of the right size, chosen from the cells' delays at the slow corner, in place of chains of ``buf_2`` cells added a round at a time.
- A gate buffer whose loads lie within 250 um is a ``buf_8``.
- Registers whose data arrive late while their outputs have slack take their clock up to 0.1 ns past the latest sink.
- Scan stitching removed the freed tie cells in the order of their handles, which are memory addresses, so two builds of the same commit differed from that stage on. They are removed in the order of their names.
