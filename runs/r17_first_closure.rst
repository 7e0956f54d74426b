r17: the 52% floorplan through sign-off
=======================================

Run r17 was the first build of the revised floorplan through the ECO round and the whole sign-off, from an empty build of commit 0a8967b.
Its ECO round crashed (below) and was run again at 6bff689, whose change touches that stage alone.
It carries the fixes of runs r15 and r16: ``u_rx_fifo_ram`` with its pins east, the tree's nets typed as clock nets, single delay cells, ``buf_8`` gate buffers for near loads, useful skew at the tree stage, and scan stitching that repeats exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - placement, ideal clocks
     - WNS +0.09 ns, 51.1% of the core
   * - clock tree (placement estimate)
     - ``core_clk`` sinks 2.45 to 2.70 ns, 215 skew cells (555 in r16)
   * - after the tree's repair
     - WNS -0.120 ns, hold +0.094 ns
   * - global route
     - no overflow after 18 extra iterations; WNS -2.222 ns before repair, -0.518 ns after
   * - detailed route
     - no DRC violation
   * - views before the ECO round, flow's extraction
     - WNS -0.530 ns
   * - the same views, sign-off's extraction
     - WNS -1.068 ns, 154 endpoints
   * - after the ECO round, flow's extraction
     - WNS +0.156 ns, 53.7% of the core routed

The build of two checkouts gave the same database at every stage through the tree stage (compared by checksum), and global routing converged in the same 18 iterations in both.

The ECO round first stopped in ``repair_timing`` with ``RSZ-0074`` (a tree from global routes that did not reach a pin of ``laser_level_core[0]``), and, once rebuffering was left out, in ``GRT-0703`` after ``remove_buffer_chains`` took out 98 cells from routed nets.
It now sizes and clones only, keeps the chains, and first delays the clocks of 31 registers that miss setup while their outputs have slack (24 delay cells).

Sign-off read ``SIGNOFF FAIL``: 24 checks passed, among them DRC with seal ring and fill, LVS (24 of 24), antennas, IR (VDD and VSS) and the die-area goal (4,480,842 um2), and routing stayed open on its top-layer item alone.

::

  FAIL  slack        53 of 60 items passed
        fail setup/func/slow_1p08V_125C: -0.12527 ns, u_core.u_reg_bridge.core_addr[3]$_DFF_PN0_/Q to u_core.u_coef_ram[3].u_gate.u_cell/GATE
        fail output_hold/func/fast_1p32V_m40C: -0.038237 ns, u_core.u_laser_out.laser_trail[3]$_DFF_PN0_/Q to laser_trail[3]
        fail setup/shift/slow_1p08V_125C: -2.1908 ns, rst_core_n to u_core.u_host_link.u_flag_gate.u_cell/GATE
        fail setup/mbist/slow_1p08V_125C: -0.76023 ns, u_core.u_tx_fifo.marker_read[0]$_DFF_PN0_/Q to u_core.u_tx_fifo.u_tx_fifo_ram.u_ram/A_MEN
  FAIL  electrical   10 of 28 items passed
        fail slew/func/slow_1p08V_125C: 24 pins over; worst u_core.u_pulse_ram[2].u_ram/A_DIN[11] 0.997 ns (at most 0.5952)
        fail capacitance/func/slow_1p08V_125C: 8 pins over; worst place13774/X 448.3 fF (at most 300)
  FAIL  clocks       30 of 33 items passed
        fail slew/func/typ_1p20V_25C: 302.41 ps (at most 150), u_core.u_reg_bridge.addr_held[7]$_DFF_PN0_/CLK; 33 of 3240 pins over

Each miss had one cause that the func-only repairs did not see:

- The shift-mode reset bypass runs from the ``rst_core_n`` pad, now on the north side, through nets whose slews (up to 2.7 ns) only the test modes switch. Global-route repair held ``test_mode`` at 0 and never saw them.
- In MBIST mode port A of ``u_tx_fifo_ram`` runs on ``core_clk``, and the SRAM stands in the NW corner while the host logic that drives it sits in the SE quadrant. The MBIST stage repaired only hold.
- Detailed routing lengthened some nets past their global routes (SRAM input slews, the 448 fF load).
- A leaf net of the register bridge carried eight sinks spread over 650 um behind one buffer.
- The laser outputs lost 0.24 ns of hold between the laser stage and sign-off.

Fixes, in a592693 and the commits before it: MBIST-mode setup repair with a 0.4 ns margin (placed MBIST WNS -0.707 to -0.031 ns), ``scan_en`` and ``test_mode`` freed for global-route repair, 40% slew and capacitance margins there, leaf groups of at most 200 um, laser outputs padded to 0.35 ns, a 0.15 ns setup margin in the ECO round and its clock delays kept within 0.4 ns of the earliest sink (the own clock-tree check read 0.578 ns of skew).

Own checks on r17:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - clock tree
     - pass: ``core_clk`` up to 3.092 ns, skew 0.578 ns; ``adc_clk`` 0.244 ns; ``host_clk`` 0.418 ns
   * - power (typical corner, extracted)
     - fail: full-load read 22.12 mW, frozen read 75.5%, write 18.5%, idle 14.4%
   * - IR by workload
     - pass: 1.14% on VSS at 1.25 times full-load read
   * - MBIST on the final netlist
     - pass, every port of the nine SRAMs
   * - scan shift
     - pass, 2,696, 388 and 156 flops
   * - floorplan on the final layout
     - stopped on routed wires (fixed); run again on the same database it passes with 53.7% routed
   * - four-state, clock gating, TopMetal2 spacing, signal layers
     - pass
