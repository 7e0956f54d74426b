r10: the 11-tap chip from RTL to GDS, and a whole sign-off run
===============================================================

Run r10 built commit 4c62c1f from synthesis to a routed, filled GDS with seal ring in one make run, and the sign-off command then ran whole on it in every mode.
It is the first full pass of the 11-tap design, with the scan enable net buffered in the placement repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS
     - TNS
     - worst hold
     - notes
   * - 3_4 placed
     - -0.161 ns
     - -0.24 ns
     - -0.429 ns
     - ideal clocks; 1,041 repair buffers, most on scan_en
   * - 4_2 after the tree
     - -0.039 ns
     - -0.04 ns
     - +0.057 ns
     - 972 tree buffers, hold and skew-balancing delay cells
   * - 5_1 global route
     - -0.348 ns
     - -4.89 ns
     - +0.048 ns
     - no overflow, no antenna violation
   * - sign-off, slow corner, func
     - -0.278 ns
     - -1.16 ns
     - -0.300 ns
     - 0 router markers; 33,522 cells, 46.3% of the core

The sign-off run ended in SIGNOFF FAIL with 22 checks passed and these left:

- slack: 14 LMS tap endpoints at -0.278 ns in func at the slow corner (``u_equalizer.shift[0]`` to ``tap[17]``), hold from ``scan_in[0]`` into scan flops at -0.30 ns, and in mbist -7.1 ns from ``host_tx_ready`` into the masked functional pins of the transmit FIFO's port A and -0.63 ns of hold.
- clocks: 33 ``adc_clk`` sinks at 198 ps of clock-pin slew at the typical corner.
- electrical: four root buffers of gated trees drive 16 loads.
- crossings: the static entry for port A's read data into ``scan_out`` matched nothing in this layout.
- routing, top layer: the bond pads' TopMetal2 openings (see the README).
- drc: density only, because the kit's metal fill left the core under 25% in 800 um windows and Activ was not filled.

Passed: lock, design, bench, coverage, size, structure, equiv, rtl, gatesim (every bench run on the synthesized and the final netlist), placement, macros, grid, antenna, power, ir (0.76% of VDD at full-load read, against 1.6%), LVS (24 of 24), corners, parasitics, sdc, constrained and exceptions.

The mbist false path, the crossing entry's removal and the tiled fill followed in the next commits.
A DRC-only sign-off run on r10's layout streamed again with the tiled fill (commit 392cd0d) leaves three markers, one each for Metal1, Metal2 and Metal3 coverage in the centre 800 um window, and no other rule fails:

::

  OPEN  drc          3 of 6 items passed, 1554 s
          fail rule/M1Fil.h: 1 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio ... 25.00' at (1200.00, 1200.00)

The whole run was not repeated after these changes.
An ECO round on the filled database (``make ECO=1 final``) repaired the setup endpoints in its own reading but ended with 3 antenna violations and -0.66 ns of hold, and the final stage then still opened the filled database instead of the ECO's, so the round was not taken; the stage has been corrected.

The own clock-tree check on the final views reads ``core_clk`` at 3.02 to 4.13 ns of insertion delay with 1.11 ns of skew, ``adc_clk`` at 1.53 ns of skew and ``host_clk`` at 0.58 ns, and the scan shift simulation passes on all three chains.
The clock tree is the main open item, and the deepest sinks sit behind two gates in the read path.
