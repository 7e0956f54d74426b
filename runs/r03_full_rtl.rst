r03: the full RTL to detailed placement
=======================================

The full RTL went through the flow unchanged from r02, and every check passed on the placed database.
r04 then added placement blockages over the macro halos, for the reason below, and is the reference run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r03
     - r04
   * - synthesized cells, with ABC buffers
     - 33,370 (446,114 um2)
     - 31,702 (428,830 um2)
   * - synthesized cells, without ABC buffers
     - 26,549 (377,867 um2)
     - 25,340 (369,314 um2)
   * - scan flops
     - 3,236
     - 3,298
   * - placed cells
     - 29,406 (450,372 um2)
     - 29,193 (452,021 um2)
   * - utilization, cells and macros over the core
     - 43.3%
     - 43.3%
   * - WNS, TNS in func at the slow corner
     - +0.048 ns, 0
     - +0.050 ns, 0
   * - worst hold, ideal clocks
     - -0.509 ns
     - -0.472 ns

Both runs time ``func`` with scan flops, clock gates, 5% derates and 0.22 ns of setup uncertainty, with ideal clocks and placement parasitics.
The worst endpoints are the LMS tap updates and the Farrow output::

  u_core.u_read_path.u_equalizer.tap[52]$_DFFE_PN0P_/D    6.73    6.68    0.05 (MET)
  u_core.u_read_path.u_farrow.y[6]$_DFF_PN0_/D            6.75    6.64    0.11 (MET)

The tap path starts at ``u_reg_file.loop_config[11]`` (the LMS step shift) and runs 36 levels through the shifter and adder into the tap.
The Farrow path runs 36 levels from ``mu_s2`` through the last multiply and add of the Horner chain to ``y``.

A global route of the r03 database (a side run) had no overflow, with 12% of the Metal2 to Metal5 resources in use.
Its parasitics read the Farrow path at -0.82 ns and the tap updates at -0.68 ns, where placement had read them about 0.85 ns better.
Both paths must gain about a stage's worth of slack in the RTL before the tree is built.

The first CI run of r04's flow failed: at global placement, ties of the SRAM pins sat inside the macros and halos.
Rows had been cut under the halos, but the global placer does not look at rows, so each halo now also carries a placement blockage.
Cells still overlap until legalization, so the CI check at global placement skips the cells' keep-outs and keeps every other rule.

Hold, the clock tree, routing and DRC were not run in this flow.
