Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan, and again later from the plan alone.
Each finding below is a case that fails on the plan as first written, with the fix now in the specification and the test or run that covers it.
The runs named here are testbench runs (``test=NAME`` of ``rdc_chip_tb``), sign-off runs and the project's own scripts.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A write aborted inside a mark, or a core reset during a write, closes the channel-side clock gate while the output registers hold ``laser_gate`` high, so the laser stays on at write power. Words left in the laser FIFO go out at the start of the next record.
     - high
     - The output registers and the ``laser_clk`` forwarding sit on an ungated ``adc_clk`` branch and send the idle word whenever the synchronized write gate is low, the FIFO underruns, or either domain is in reset. The write path and the laser FIFO are emptied at every end of a write.
     - ``test=write`` (write gate cleared inside a mark, ``rst_core_n`` asserted inside a mark, next record starts clean)
   * - R2
     - Lowering read gate stops the read path with 40 to 70 bits still in the pipeline, the Viterbi path memory and the packer. They are lost or come out at the start of the next read.
     - high
     - Read gate only selects samples. The read path drains, traces back from the best state and sends the last partial word with its bit count before its clock gate closes, and each read starts empty.
     - ``test=drain`` (every bit of the first sector, the bit count, no stale bit in the next read)
   * - R3
     - Three single-port SRAMs with 40 um halos need 1,329.9 um of edge. The north and east rows cannot both own the NE corner, so one row is 39 um short before any bus gap.
     - high
     - SRAMs redistributed over the four edges (west: transmit FIFO and one coefficient SRAM, east: the three pulse-strategy SRAMs, south: receive FIFO and one coefficient SRAM, north: two coefficient SRAMs with the ADC gap), with each edge's length checked.
     - floorplan check script on the placed database in CI, and on the final layouts of run r13 (first plan) and run r19 (revised plan, see F2)
   * - R4
     - The 13-cycle loop budget counted only the path through tap 0. With the cursor at tap 5 the phase update reaches the timing error after about 19 cycles.
     - high
     - Cursor at tap 1, transposed equalizer, and a budget that counts the wait for the next bit-rate sample.
     - loop-latency assertion in ``timing_loop``, ``test=acquisition``, timing of the loop at the slow corner (run r13: every path meets timing in every mode and corner)
   * - R5
     - The SRAM Liberty views time ``*_DOUT`` only from the functional clock, so BIST reads are untimed, and port A of the FIFOs has no register on its read data in the core domain.
     - medium
     - Each port's clock and BIST clock come from one clock. Port A of each FIFO SRAM gets a glitch-free switch (``host_clk`` in function, ``core_clk`` in MBIST), fixed by case analysis in each mode, and a capture register on the switched clock.
     - sign-off run r13 in the ``mbist`` mode (constrained check clean, no unclocked SRAM output, hold repaired in that mode by its own flow stage), ``test=mbist`` on the final netlist (gate-level runs of r13)
   * - R6
     - MBIST started with words in a FIFO breaks the data sheet's rule on ``*_BIST_EN`` and leaves zeros that the host then reads as detected bits. A host reset during MBIST releases the host side's quiesce.
     - medium
     - MBIST starts only with both gates off and both FIFOs empty, otherwise it is refused. The FIFOs stay blocked from the core domain until it ends, and their pointers are reset on exit.
     - ``test=mbist`` (refused with data queued, host reset in the middle, FIFOs empty and usable afterwards)
   * - R7
     - A full receive FIFO lowers ``host_rx_ready`` in the middle of a channel-bit packet, so the register write that would start the write queues behind it and the link hangs.
     - medium
     - Channel-bit packets carry at most 64 bytes and are taken only when the whole payload fits, otherwise dropped with a sticky flag. ``RX_FREE`` gives the credit.
     - ``test=registers`` (preload to full, oversize packet dropped with the flag, register write within one packet time)
   * - R8
     - Upright SRAMs have horizontal supply bars on Metal4, which Metal5 straps run parallel to and never join, so five macros stay unpowered.
     - medium
     - The macro grid is chosen by orientation, and upright SRAMs reach TopMetal1 straps through stacked vias.
     - power-grid check and global connection in CI (an unconnected supply fails), grid and macro checks of sign-off run r13 (both pass)
   * - R9
     - A core sized from the synthesized area ends near 56% utilization after the clock tree, repair and hold buffers are added.
     - medium
     - The core is sized from the expected routed cell area and set again from the first synthesis.
     - utilization script on the placed database in CI, and the floorplan check on the final layout of run r19 (54.1% routed; r13 read 45.1% before the revision, see F1)

Two items were noted without a fault.
The output pads' Liberty load limit (2.1 pF) lies below the 10 pF board load, but their tables reach 15 pF, so the sign-off configuration lists those pins as board loads.
ADC inputs and laser outputs need about 0.5 ns of hold delay, which their setup margin covers, and SRAM inputs need about 0.9 ns at the slow corner.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Data written at 100 Mb/s and read at 100 MS/s with the spindle 0.1% fast bring two bit instants into about one ADC period in 1,000. An interpolator that gives one output per sample drops the second bit and shifts the rest of the record.
     - high
     - The interpolator holds the sample FIFO for one core cycle and issues the second bit then. The specification gives a bit-to-sample ratio range from 0.97 to 1.03.
     - ``test=acquisition`` with the ``fast`` vectors (bit rate 0.3% above the sample rate, every bit delivered)
   * - S2
     - A write aborted with channel bits still in the receive FIFO leaves them to be written at the start of the next record. A host pause longer than the FIFO's 82 us, or a host reset, lets the laser resume later and displace the rest of the record.
     - high
     - A write ends on an underrun or on a reset of the host or channel domain, with a sticky status bit, and never resumes. At every end of a write the receive FIFO is emptied and blocked until write gate is low.
     - ``test=write`` (abort with leftover bits, underrun with late data), ``test=resets``
   * - S3
     - LMS can retune the taps to follow a drift of the sampling phase, so the Mueller-Muller error no longer pulls the phase back. Phase and taps then drift together until the peak leaves tap 1.
     - medium
     - The LMS update is constrained so that it cannot move the equalizer's delay, as the read-path note describes.
     - ``test=acquisition`` with the ``long`` vectors (largest tap still at tap 1 after a long adaptive read)
   * - S4
     - In ``shift`` mode the FIFO port-A clock switch is not fixed and ``scan_en`` forces its gates open, so the capture registers see ``host_clk`` OR ``core_clk`` and shift early.
     - medium
     - In ``test_mode`` the switch is held on ``host_clk``, its gates ignore ``scan_en``, and the ``shift`` mode's case analysis fixes it. The capture registers belong to the host chain.
     - ``shift`` mode of the sign-off run, scan shift simulation through the host chain

Floorplan revision
------------------

The routed chip of run r13 filled 45.1% of its core against 52%, because the core had been sized from a high cell estimate and 19 pads on the south and west sides set a floor under it.
The pinout and floorplan were revised, and the revision was reviewed again from the requirements and the plan alone, with the figures of run r13.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The die goal of 4,556,000 um2 allows a core of at most 1,408.72 um. A core of 1,409 um gives a die of 4,557,200 um2, and on the 30.24 um grid 1,421.28 um (51.1%) breaks the goal. A core re-sized from each run's cell area would move again with every run.
     - high
     - The core is fixed at 1,391.04 um (die 2,116.80 um, 4,480,842 um2), the size on the grid under the goal, and is not re-sized as the cell area moves.
     - sign-off's die area goal, and the floorplan check on the final layout (routed utilization of 52% or more), on run r19 (54.1% routed, die 4,480,842 um2)
   * - F2
     - The three upright pulse-strategy SRAMs take 1,249.92 um of the east edge and can own neither corner, so the north and south rows stop at 1,232.26 um. The fourth coefficient SRAM then joins ``u_rx_fifo_ram`` on the south and leaves at most 112.79 um of that edge open, and no signal crosses a flat SRAM row, so 14 host pads would run up to 1,100 um along the pad-to-core gap into the corner that holds the clock entry.
     - medium
     - Coefficient SRAMs 2 and 3 stand back to back inside the core, clear of the clock corridor and root. ``u_rx_fifo_ram`` stands upright on the south, facing the south VDD and VSS pads. Every south and west signal pad faces open core edge or an upright SRAM that it crosses on Metal5, except two listed turns of at most 30 and 110 um.
     - floorplan check (macro places and pad entries) in CI and on the final layout, its test with a host pad swapped in front of ``u_rx_fifo_ram``, and global route of the new plan (run r16: no overflow after 37 extra iterations, where r15 with the SRAM's pins west did not converge)
   * - F3
     - With every I/O supply pad on the north and east, the 11 west drivers (``host_tx_data``, ``scan_out``) rely on one pair beyond the NW corner. One ``host_clk`` edge switches the whole byte into 10 pF loads, and ``core_clk``'s input cell lies 1,700 to 1,900 um of ring rail from the nearest I/O supply pads, with ``host_clk`` asynchronous to it.
     - high
     - ``rst_core_n`` moves north, and the freed south place is an IOVSS pad beside ``core_clk``. ``host_tx_data`` stands at the north end of the west side, next to the north side's I/O supply pair at its west end.
     - floorplan check of the pad order in CI and on the final layout. The integration notes give each I/O supply pad and the drivers it serves, and state that simultaneous switching was not simulated.

Power revision for release 1.1
------------------------------

Release 1.0 (run r37) read frozen read at 76.0% of full-load read and idle at 14.8%.
The revision moves the equalizer's product register back to its operands and cuts idle power in the clock tree, and it was reviewed from the requirements, the plan, the read-path note, the equalizer RTL and release 1.0's per-unit power.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Fused with the partial sums, the products have no timing budget: the sample copy drives 110 multiplier inputs, then the product rows, the sum and the saturation, against about 6.1 ns at the slow corner. The interpolator's Horner step, the chip's worst path (+0.094 ns at release 1.0's placement), has no cycle to spare either.
     - high
     - A form is taken only if its equalizer endpoints reach the Horner step's slack at placement. The fused tree did not (+0.030 ns with the rows spelled out, -0.034 ns with Booth-coded tap copies, -0.650 ns in a third build), so the products are formed in the sum cycle as multipliers apart from the adds (+0.180 ns on the partial sums, +0.297 ns on ``z``, in func and mbist). Yosys's carry-save pass also got a fused signed multiply wrong, which the chip bench showed on the netlist.
     - placement trials at the slow corner (record of the release 1.1 trials), and a check in CI that synthesizes the equalizer and the interpolator with the flow's options and compares each netlist with its RTL
   * - P2
     - Tap copies that load only when their tap changes are not set by a reset or a scan shift. Taps 1 and 2 never adapt, so a copy reset to 0 would make every output 0.
     - high
     - The copies reset to their taps' reset operands, their clock gate is open during reset, and all eleven load in the clear cycle of every read.
     - unit bench comparing the equalizer with release 1.0's cycle by cycle through resets inside and between reads, tap writes in every cycle position, reads after scan shifts and a long random run (3 of 3 mutants caught), and the chip bench on RTL and netlists
   * - P3
     - The frozen-read margin rests on what the tap copies draw in full-load read.
     - medium
     - The specification gives the load rule and the per-workload estimate (frozen read 72.3%) before the RTL.
     - the power check on the placed trial (72.3% at the laser stage with placement parasitics) and on the routed release run
   * - P4
     - Full-load read falls with the product register, which puts idle near 15.1%, and the delay cells above the gates hold skew.
     - medium
     - The clock tree cuts idle power where it is spent: the registers on ``core_clk``'s ungated branch get a buffer of their own, so tree levels replace delay cells, and splits below no gate are ``buf_4``. Taking the ungated clock cells a size down as well was tried in run r38 and taken out, since routed it broke skew (1.404 ns on ``host_clk``) and raised idle power.
     - the idle share and the clock-tree check (insertion delay and skew) on the routed release run: run r41 read idle at 15.9%, after the first ECO round had sized up 16 of the far net's leaves, and the round now keeps buffers that no gate stops at their size; run r47 read idle at 14.99% (3.402 mW). The first ECO round now takes those buffers a size down where skew, slew and slack allow: trial r49 cut idle by 0.280 mW, and run r56 (``make signoff`` from an empty build) reads idle at 3.112 mW (14.2%), frozen read 72.9%, and the clock tree within its limits at the slow corner with sign-off's capacitance (``core_clk`` 0.555 ns, record of runs r48 to r56); run r64, release 1.1 with the reset trees, reads idle at 3.064 mW (13.7%), frozen read 72.6% and ``core_clk`` 0.520 ns (record of runs r63 and r64)
   * - P5
     - The product register used to stop the multipliers' uneven arrivals, which now run into the partial sums in every sample cycle of both reads. The power check counts each net at most once a cycle.
     - low
     - None in the design. The figures leave glitch power out, so the saving is an upper bound.
     - none; stated in the run record and the integration notes
