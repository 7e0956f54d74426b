r11 and r12: clock trees from gate fields, and the first ECO rounds
===================================================================

Run r10 missed the clock-tree limits (``core_clk`` 3.02 to 4.13 ns from the pad, 1.11 ns of skew) and 14 LMS tap endpoints by 0.278 ns.
Reading r10's final views showed two causes.

The tree builder had balanced each gated net on its own, so a read-path register waited for the ``read_clk`` tree, a second gate and then a second tree, and the worst branch came out at 4.42 ns already at placement.
The skew pass then padded every other leaf up to that, with about 1,900 delay cells, 1.4 ns of them in a single branch:

::

  clk_skew16134/X (sg13g2_dlygate4sd3_1)   0.621   9.989
  clk_skew16657/X (sg13g2_dlygate4sd1_1)   0.260  10.250
  clk_skew17092/X (sg13g2_dlygate4sd1_1)   0.219  10.468

The LMS tap paths carried a chain of 35 ``rebuffer`` cells on one single-load net, 3.4 ns in all, which ``repair_timing`` had strung at placement while it tried a 0.6 ns margin on ``tap[17]``.

Fixes (commit e3e7b3d):

- Placement repair removes such chains (206 cells) and repairs again; placed WNS went from 0.45 to 0.59 ns with ideal clocks.
- The trunk has three ``sg13g2_buf_16`` stages in place of seven (0.45 ns in place of 0.85 ns).
- Gates of the top two levels whose enables have 2 ns of slack move into a field at their clock's hub, each with a strong buffer, and every clock net gets its own tree from the sinks up in groups of eight. A 200-sink net now has three levels in place of five.
- Skew cells go as high in the tree as they can, after a gate where it has a single load.
- A stage repairs hold in the mbist mode, and another pads the laser outputs with the fast corner alone.
- The ECO round reads the parasitics that sign-off extracted.

Run r11 was built from the working tree just before e3e7b3d (the new tree and the mbist stage, no laser stage and no ECO).
Run r12 was built from e3e7b3d, with the fill of cb3d8c8 and the ECO round of 66c1a45.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
     - r12 before ECO
     - r12 after ECO
   * - ``core_clk`` insertion delay, skew (own check)
     - 3.02 to 4.13 ns, 1.11 ns
     - 2.35 to 2.70 ns, 0.35 ns
     - not run
     - 2.13 to 2.63 ns, 0.51 ns
   * - ``adc_clk``, ``host_clk`` skew
     - 1.53 ns, 0.58 ns
     - 0.23 ns, 0.19 ns
     - not run
     - 0.22 ns, 0.18 ns
   * - sign-off setup WNS
     - -0.278 ns
     - -0.093 ns
     - -0.037 ns
     - met
   * - sign-off hold WNS
     - -0.63 ns
     - -0.34 ns (laser outputs)
     - -0.048 ns
     - met
   * - clocks, electrical, crossings
     - fail
     - pass
     - not run
     - clocks and crossings pass, electrical fails (below)

In r11 the laser outputs missed hold by up to 0.34 ns at the fast corner: the output pad's rising edge on ``laser_clk`` takes about 0.5 ns longer than a falling data bit.
The flow's hold repair had never seen them, because a session with both corners mixes the forwarded clock's latency, so the new stage pads them with the fast corner alone (40 delay cells); their setup keeps 2.6 ns at the slow corner.

The first ECO round of r12, with a hold margin of 0.05 ns, met setup and left one scan path at -0.012 ns; that path had +0.082 ns before the touched nets were routed again, so the margin went to 0.1 ns.
The second round met every setup and hold check, but sign-off's routing and LVS checks then found 17 clock nets open:

::

  fail opens: 17 of 31746 signal nets open: clk_skew_net16323 (clk_tree_015739/A on Metal1 at
       1053.680 1097.882 um does not reach clk_skew16325/X), ...

All 17 carried the trunk's non-default rule, which ``insert_buffer`` had copied from the root net to the tree nets below it, and the same databases before the ECO round had no open.
Also, ``repair_design`` in the round had buffered nets that sign-off does not count as violations, and one of its buffers (``fanout18262``, 373 fF) broke the capacitance limit.
The round no longer runs ``repair_design``, the tree stage keeps the rule on the trunk alone, and the round takes the rule off for its routing.
On r12's filled database a round with these changes left one open (``clk_tree_0_net15744``, a former rule net), which is why the tree stage was rebuilt as well (run r13).

Workload power on r12's final netlist (own check, typical corner): full-load read 21.79 mW, frozen read 75.3%, write 16.8%, idle 12.7% (r10: 26.97 mW, 75.3%, 21.1%, 15.9%).
Delay cells after the gates took the idle share under its budget; frozen read stayed 0.3 points over.
