r05: repair to a setup margin
=============================

In r04 the placed database met timing by 0.05 ns, but a global route of it read the Farrow output at -0.82 ns.
Placement parasitics underrate the long read-path nets, so the repair after placement now works to a margin of 0.6 ns instead of 0.05 ns.
A side run on r04's chains database tried the margin first (WNS +0.432 ns placed, -0.25 ns at global route).

.. list-table::
   :header-rows: 1

   * - Figure
     - r04
     - r05
   * - WNS in func, slow corner, placement parasitics
     - +0.050 ns
     - +0.351 ns
   * - WNS, global-route parasitics (side run)
     - -0.82 ns
     - -0.39 ns
   * - TNS, global-route parasitics
     - -68.29 ns
     - -14.21 ns
   * - worst hold, ideal clocks
     - -0.472 ns
     - -0.439 ns
   * - placed cells
     - 29,193 (452,021 um2)
     - 29,335 (453,279 um2)
   * - global-route overflow, resources used
     - 0, 12.0%
     - 0, 12.1%

The margin cost 142 cells and 1,258 um2.
The worst paths are still the Farrow output (``mu_s2`` to ``y``) and the LMS tap updates from ``loop_config``, and they need a pipeline cut in the RTL to reach the clock tree with slack.

The full power-grid check now runs on the legalized database, and it found every supply pin of the cells and SRAMs connected.
The clock tree, hold repair and detailed routing were not run.
