r28: the release run of the carry-save synthesis
=================================================

Run r28 is ``make signoff`` from an empty build in a fresh clone of commit f68e205 (carry-save trees in synthesis, and the first ECO round's fix for nets left open after a rebuffer chain is taken out), at 8 threads: 83 minutes from synthesis to the last own check.
A rerun of run r27's build from its first ECO round at 6 threads gave the same sign-off figures to the picosecond.

.. list-table::
   :header-rows: 1

   * - Stage
     - r26
     - r28
   * - sign-off's extraction before the ECO rounds, all modes (WNS, TNS)
     - -1.019 ns, -11.0 ns
     - -0.753 ns, -3.89 ns
   * - first round: rebuffer cells taken out; nets joined again
     - 159; (not counted)
     - 45; 6
   * - second round's session at its start (WNS, TNS)
     - -0.086 ns
     - -0.116 ns, -0.213 ns (worst: ``u_band_control.u_step_gate`` enable)
   * - second round: clock cells shortened; cells sized; WNS in the session at its end
     - none (one lengthened); 3; +0.002 ns
     - one (``clk_skew16850``, ``dlygate4sd1_1`` to ``buf_2``, which launches ``u_reg_bridge``'s core-side registers earlier); 4; +0.139 ns
   * - routed utilization; instances without fill and pad ring
     - 54.1%; 32,748
     - 54.0%; 32,541

Sign-off on r28 reads ``SIGNOFF FAIL``: 25 checks pass (DRC, LVS, antennas, IR, gate-level simulation, equivalence, rtl, mutants among them); crossings and record fail; slack and the top-layer tool row are open.

- Slack: setup -0.062 ns in func and mbist on one endpoint, the clock gating check of ``u_write_path.u_root_gate`` from ``u_reg_bridge.core_addr[0]``. The interpolator outputs, r26's failing paths, pass. Shift +0.381 ns; hold +0.065 ns (shift, slow corner), +0.082 ns at the fast corner.
- The failing path ends in ``_47212_``, a ``nand3_1`` (the kind's only size) that drives the root gate's enable from the write path's logic to the gate field at the core's centre: 1.24 ns of slew and 1.01 ns of delay on 91 fF at sign-off. In the second round's database timed with sign-off's extraction of the first round's views, the same net carried 82 fF and the endpoint read +0.17 ns; the round's routing left 9 fF more on it, and the slower edge also takes 25 ps more of the gate's setup time.
- Crossings: in mbist mode chain 1 ends on ``u_tx_fifo.u_tx_fifo_ram.a_rdata[28]``, port A's read data, which runs on core_clk in MBIST, so the path to ``scan_out[1]`` (timed against host_clk) is a crossing with no entry. The chains are stitched by place, and r26's chain 1 ended elsewhere. Scan_out is read only while shifting, and the mbist constraints set a false path to it.
- Record: ``excepted_endpoints`` 10,772 against r26's 10,768 in ``runs/signoff.csv``.

Own checks: the clock tree check fails on host_clk, with 0.656 ns between its earliest sink (``u_host_link.response_data``, 2.507 ns) and its latest (``u_rx_fifo.u_rx_fifo_ram.a_rdata``, port A's read-data registers behind the receive FIFO's clock switch, 3.163 ns), against 0.6 ns; core_clk 0.563 ns, adc_clk 0.421 ns, core_clk insertion delay 3.163 ns.
The tree's skew step leaves port A's registers out, since both clocks reach them, and the first ECO round's clock trim reads them as core_clk sinks (the MBIST mode's clock, in its session of all three modes), so it never takes their host_clk side, where a ``buf_4`` above the switch's host gate took 0.37 ns.
Power: frozen read 76.2% (open), idle 14.5% and write 18.6% of 22.57 mW; the idle share meets its 15% budget for the first time (r26 15.1%).
The other own checks pass: four-state simulation, clock-gating share, TopMetal2 spacing, signal layers, scan shift (2,696, 388 and 156 flops), floorplan with routed utilization, MBIST on the final netlist, IR at 1.25 times full-load read.

Commit 35c7693 answers each finding:

- the first round buffers every net on a path within its margin whose edge at the slow corner is slower than 0.6 ns, not only nets over 400 um, since a driver like ``_47212_`` has no larger size;
- the first round takes each tree buffer above a FIFO clock switch's host gate to ``buf_16`` by its clock trim's rule (the sinks below stay 0.3 ns after host_clk's earliest, setup keeps 0.15 ns and hold 0.1 ns), following the switch's OR gate to port A's registers;
- the second round, after its sizing pass, sizes drivers with edges over 0.6 ns on paths within 0.2 ns, where the worst slack may fall to the setup margin;
- a crossing entry for mbist mode from port A's read data of the transmit FIFO to ``scan_out``, with its reason.
