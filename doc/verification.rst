Own checks
----------

Sign-off does not measure a few figures that the specification sets, so we measure them with short scripts of our own.
Each has a make target, writes under ``build/checks/``, prints a ``PASS`` or ``FAIL`` line and exits non-zero on a violation and whenever it cannot run.
``make check-tests`` runs each script once on a bad input that it must refuse.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Limit
   * - ``xprop``
     - ``scripts/xprop_sim``
     - synthesized or final netlist
     - no unknown control output
   * - ``clock-gating``
     - ``scripts/clock_gating_share.tcl``
     - netlist or database
     - at least 90% of flip-flops gated
   * - ``power``
     - ``scripts/power_workloads``
     - netlist, later with its SPEF
     - idle 15%, write 35%, frozen read 75%
   * - ``tm2-spacing``
     - ``scripts/check_tm2_spacing.py``
     - database with the grid, or the final GDS
     - 5 um beside wide TopMetal2 lines
   * - ``clock-tree``
     - ``scripts/clock_tree_check.tcl``
     - final database and SPEF
     - ``core_clk`` insertion delay 3.5 ns, skew 0.6 ns

The X-propagation run simulates the chip in Icarus with four-state logic.
A bench of its own drives only the pins. It holds the resets low for 400 ns with every clock running and releases them, and from 400 ns later it watches ``host_rx_ready``, ``host_tx_valid``, the laser outputs, ``scan_out`` and ``host_tx_data`` for 6 us.
Four register reads go over the host link in that time, and at least one must be answered, so that a stuck link cannot pass.
The netlist runs with the kit's cell models and the SRAM models with ``FUNCTIONAL`` defined.
The RTL run (``make xprop-rtl``) does not build today, because Icarus rejects a generate-loop index on the left of a continuous assignment in ``async_fifo`` and whole unpacked arrays assigned in ``equalizer`` and ``viterbi``.
Icarus also drops concurrent assertions, so only immediate ones are compiled.

The clock gating share walks the netlist from each clock port through pads, buffers, inverters and the clock pin of every ``sg13g2_slgcp_1`` up to the first register.
A flip-flop counts as gated when every path to its clock pin passes a gate, and one that no clock port reaches counts as ungated.
SRAMs and the gate's own latch are left out, and the share is printed as ``clock_gating_share_pct``.

Power is measured on the four workload runs of the top-level testbench (``workload``, ``frozen``, ``write`` and ``idle``).
A wrapper bench instantiates the testbench and dumps a VCD of the chip from the moment the link is up after the resets until the run ends.
Verilator runs it on a copy of the netlist, with cell models generated from the typical Liberty by ``scripts/liberty_models.py`` and the kit's SRAM models, and a run that does not end in ``BENCH PASS`` fails the check.
OpenROAD then reads each VCD at the typical corner, with the SPEF when one is given.
At least 95% of the pins must get their activity from the dump, because the rest would take a default rate.
Standard-cell power is the sum of the sequential, combinational and clock groups, so macros and pads are excluded.
The reports and ``summary.txt`` are written under ``build/checks/power/``.
The test of this check reuses the dumps of the last ``make power``.

The TopMetal2 spacing check follows the kit's recommended rule TM2.bR.
Parts of TopMetal2 wider than 5 um are found by shrinking and growing the layer by 2.5 um, and every TopMetal2 edge that faces such a part closer than 5 um over more than 50 um is reported.
On a database the check reads the supply wires and their via landings, the block pins and the pin shapes of pads and macros.
Pad obstructions are left out because they cover more than the metal, and signal wires are not read, so the final check runs on the GDS.
Each violation is listed in ``build/checks/tm2/tm2_spacing.txt``.

The clock tree check reads the final database and its SPEF at the slow corner with the functional constraints and propagated clocks.
It first requires a built tree, which means no net between a clock port and the registers drives more than 16 loads.
The insertion delay of a sink is its late rising clock arrival, counted from the pad because the clocks have no source latency.
Skew is the spread of these arrivals over the flip-flop and SRAM clock pins of each clock.
A sink that no clock reaches, or that two clocks reach, fails the check because it cannot be judged.
Without a SPEF the script estimates the wires from placement and prints a note, which serves only before routing.
