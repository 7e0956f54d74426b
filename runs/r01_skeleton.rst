r01: first placement of the RTL skeleton
========================================

The first run took the RTL skeleton (pads, the nine SRAM wrappers, the FIFOs, the host link and MBIST, but no read-path arithmetic) from synthesis to detailed placement.
Its job was to shake out the flow, so its timing says little about the finished chip.

What went wrong
---------------

- Synthesis dropped the pads of ports that the skeleton did not read yet, and the floorplan stopped on ``port adc_data[7] reaches no pad``.
  We now set ``keep`` on every ``sg13g2_IOPad*`` cell in a hook that runs before synthesis, so the ring is always complete.
- The floorplan snapped the core origin from 369.6 to 370.44 um (IFP-0028), because rows need a multiple of 3.78 um and tracks one of 0.48 um.
  The origin is now 362.88 um, a multiple of 30.24 um, and the die 2,237.76 um.
- ``repair_tie_fanout`` stacks the ties of unplaced loads at the core origin and marks them placed.
  The placer started 2,180 ties from one corner, and its routability loop kept reverting to a snapshot at 63% overflow for over ten minutes.
  The ties are now unplaced after each repair.
- With the ties fixed, the routability-driven mode still restarted at an overflow of 0.63 on every pass (GPL-0087).
  Global placement now runs timing-driven only, which took under a minute.
  Routing congestion must be judged again at global route.
- Buffers from repair had no supply connection, which the floorplan check caught (``supply pin place5307/VDD is on no net``).
  Every stage now runs ``global_connect`` before it writes its database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, with and without ABC buffers
     - 5,406 and 5,164 (113,128 and 111,361 um2)
   * - placed cells
     - 9,020 (167,725 um2)
   * - utilization, cells and macros over the core
     - 30.9%
   * - WNS, TNS at the slow corner, ideal clocks
     - -0.023 ns, -0.046 ns
   * - worst hold, ideal clocks
     - -0.501 ns
   * - final placement overflow
     - 0.099

The worst setup path ran 31 levels from ``u_write_path.words_left[0]`` through the zero test of the word counter to ``B_MEN`` of the receive FIFO SRAM::

   6.451   data arrival time
   6.428   data required time
  -0.023   slack (VIOLATED)

The floorplan check passed on the placed database, and its test refused a copy with ``u_coef_ram[3]`` turned to R0 and moved 30 um.
The chains were not stitched, so every scan input was tied low.
Hold, the clock tree and routing were not looked at.
