Sangjuro-RDC integration notes
==============================

Sangjuro-RDC is a PRML read/write channel chip in IHP SG13G2, on a 2,116.80 um square die with 68 pads, a 1.2 V core and 3.3 V I/O.
Inputs use the kit's ``sg13g2_IOPadIn`` and outputs its ``sg13g2_IOPadOut16mA``, each with a 70 um square bond pad on TopMetal2.
The core is 1,391.04 um square at the centre of the die.

Figures come from run r19 (commit a592693) unless a section names another run; the scan chains come from run r36 (commit 2b7a583), whose figures release 1.0's run r37 (commit 4fdfe93, a rebuild from an empty build) gave again, and the power, IR drop and open items from release 1.1's run r64 (commit 69a407c, a rebuild from an empty build). The pad ring and pinout of both are those of r19, and their chains hold r19's flops in another order (stitched along the clock trees).
Run r13 (commit d9881cc) had the previous floorplan, with a 2,237.76 um die, a 1,512 um core and 19 pads on the south and west sides.

Pads
----

The pad cells stand in rows 140 um inside the die edge, which leaves room for the bond pad (70 um) and the kit's seal-ring offset (70 um).
Each pad cell is 80 um wide and 180 um deep, so 1,476.80 um remain between the corner cells on every side.
Pads are counted from west to east on the south and north sides and from south to north on the east and west sides.

=====  ====  ==============================================================================================================================================================
Side   Pads  Contents
=====  ====  ==============================================================================================================================================================
South  18    ``core_clk``, IOVSS, ``host_clk``, ``rst_host_n``, ``host_rx_data[7:0]``, ``host_rx_valid``, ``host_rx_ready``, ``host_tx_ready``, ``host_tx_valid``, VDD, VSS
West   18    ``host_tx_data[7:0]``, ``scan_en``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``, VDD, VSS
North  15    ``adc_clk``, ``adc_data[7:0]``, ``rst_chan_n``, ``rst_core_n``, VDD, VSS, IOVDD, IOVSS
East   17    ``laser_clk``, ``laser_gate``, ``laser_lead[3:0]``, ``laser_trail[3:0]``, ``laser_level[1:0]``, VDD, VSS, two IOVDD, IOVSS
=====  ====  ==============================================================================================================================================================

The south side carries the host receive link, ``host_clk`` and ``core_clk``.
``core_clk`` is the first pad from the SW corner, where the core clock trunk starts, and an IOVSS pad stands beside it.
``host_tx_valid`` sits on the south with the other host handshake pins.
The west side carries the transmit byte ``host_tx_data[7:0]`` at its north end and the scan and test pins below it.
The north side carries the ADC bus with ``adc_clk``, the channel and core resets, and an IOVDD and IOVSS pair at its west end, next to the NW corner.
The east side carries the twelve laser outputs, with two IOVDD pads and one IOVSS pad among them.
Each side has one VDD and one VSS pad for the core ring.
The exact order within each side is set in the specification, section Pinout.

The table below is generated from the final layout and gives the pad order and the bond-pad coordinates.

.. include:: pad_table.rst

Clocks
------

=============  =====  =====================  ===============================================================
Clock          Pad    Period                 Use
=============  =====  =====================  ===============================================================
``core_clk``   south  7.30 ns (137 MHz)      read and write paths, registers, MBIST
``adc_clk``    north  10.0 ns (100 MHz max)  ADC capture and laser outputs (channel domain)
``laser_clk``  east   as ``adc_clk``         ``adc_clk`` forwarded through an output pad to the laser driver
``host_clk``   south  20.0 ns (50 MHz)       both host links
=============  =====  =====================  ===============================================================

The three input clocks are mutually asynchronous and need no phase or frequency relation to each other.
Each crossing between domains passes a two-stage synchronizer or a FIFO with Gray pointers.
The functional and MBIST modes are timed, and the chip is simulated, only at the periods above, with 0.22 ns of setup and 0.05 ns of hold uncertainty, so a faster clock is not covered.
``laser_clk`` runs whenever ``adc_clk`` runs, since no clock gate stops the laser output branch.
``adc_clk`` may stop while no read or write is active.

Port budgets are given at the pad against the clock at its pin, and they are the sign-off's locked limits.
Every input, clocks included, is timed as driven by a strong cell (the library's ``sg13g2_buf_8``), and every output drives a 10 pF board load.

======================================================  =============  ======================  ========================
Ports                                                   Clock          Input delay (min, max)  Output delay (min, max)
======================================================  =============  ======================  ========================
``adc_data[7:0]``                                       ``adc_clk``    0.8, 4.5 ns
``laser_*`` data outputs                                ``laser_clk``                          0.0, 4.0 ns
``host_rx_data``, ``host_rx_valid``, ``host_tx_ready``  ``host_clk``   2.0, 9.0 ns
``host_rx_ready``, ``host_tx_data``, ``host_tx_valid``  ``host_clk``                           0.0, 8.0 ns
``scan_in[2:0]``                                        chain's clock  0.5, 2.0 ns
``scan_out[2:0]``                                       chain's clock                          0.0, 8.0 ns (shift only)
======================================================  =============  ======================  ========================

The host link is system-synchronous.
The controller's byte must settle between 2.0 and 9.0 ns after ``host_clk`` rises at the chip's pin, and the chip's outputs settle within 12 ns of that edge, which leaves 8 ns for the board and the controller's setup.
The minimum output delay of 0 ns means that the receiver's hold time, net of board delay, must not exceed zero.
The same holds for the laser driver against ``laser_clk``, with 4.0 ns for its setup and the board.

Resets
------

Each domain has its own active-low reset pin.
A reset is asserted asynchronously and released through a two-stage synchronizer in every domain that it reaches.
It must be held low for at least 3 cycles of the slowest of ``core_clk``, ``adc_clk`` and ``host_clk`` (60 ns at nominal clocks), and the clocks must run while it is low.
The resets can be released in any order, because each structure shared by two domains waits until both are out of reset.
In the channel domain, ``rst_chan_n`` and ``rst_core_n`` are released two ``adc_clk`` edges after a flag that the core side sets one ``core_clk`` edge after its own release, so the channel side always leaves them after the core side.
The reset pins have no timing budget toward the board beyond this length.

==============  ==========================================================  =================================================================================================
Reset           Clears                                                      Seen by the other domains
==============  ==========================================================  =================================================================================================
``rst_core_n``  core registers, read and write paths, MBIST, every FIFO     laser idle within 3 ``adc_clk`` cycles, ``host_rx_ready`` low, a pending register request is lost
``rst_host_n``  host link and its sticky flags, receive and transmit FIFOs  a write ends with ``write_reset``, queued detected bits are lost, a read and MBIST go on
``rst_chan_n``  ADC capture, laser output, sample and laser FIFOs           laser idle at once, a write ends with ``write_reset``, a read goes on without samples
==============  ==========================================================  =================================================================================================

``host_rx_ready`` stays low for 3 ``host_clk`` cycles after both the host and the core domain are out of reset, and ``host_tx_valid`` is low while the host domain is in reset.

Supplies and board loads
------------------------

The core supply enters at one VDD and one VSS pad per side, which feed the core ring.
The I/O supply has three IOVDD and three IOVSS pads.
The pad ring carries continuous IOVDD and IOVSS rails through the pad, filler and corner cells, so each driver is connected to all I/O supply pads, but its switching current returns mostly through the nearest ones.

=================================  =============================================================================================================================================================
I/O supply pads                    Drivers served
=================================  =============================================================================================================================================================
IOVDD and IOVSS, north, west end   the 11 west drivers (``host_tx_data[7:0]``, ``scan_out[2:0]``), with the byte next to the pair across the NW corner. The north side has no output.
IOVSS, south, beside ``core_clk``  the south drivers ``host_rx_ready`` and ``host_tx_valid``, and the south end of the west side. Their IOVDD comes along the ring from the north and east pads.
two IOVDD and one IOVSS, east      the 12 laser drivers, ``laser_clk`` included
=================================  =============================================================================================================================================================

The west side has no I/O supply pad of its own, and the south side has no IOVDD.
One ``host_clk`` edge can switch the whole ``host_tx_data`` byte into its 10 pF loads.
Each driver then moves 33 pC at 3.3 V (36 pC at the fast corner's 3.6 V), 264 to 288 pC for the byte.
The kit's Liberty gives the output pad a fall time of 1.6 ns (10 to 90%) into 10 pF at the fast corner, so the byte's return current averages about 165 to 180 mA over the edge.
A current that reaches that level within half the edge gives about 0.21 to 0.23 V of ground bounce per nH of shared bond wire and package lead in the IOVSS return, mainly through the north pair.
The peak of a real edge lies above its average, so these are low estimates.
On the east side up to 12 laser drivers can switch on one ``adc_clk`` edge over three I/O supply pads, and the same estimate per driver applies.
Simultaneous switching was not simulated, and we have no package or bond-wire model, so the board and package design must bound the inductance in these return paths.

``test_mode`` and ``scan_en`` must be held at 0 on the board in functional use.

Power and IR drop
-----------------

Standard-cell power is measured on four workloads of the chip's testbench at the typical corner, on the final netlist with its extracted parasitics.
The IR drop is static, with the supply at the core pads, and its limit is 1.6% per rail at full-load read power (2% at 1.25 times).
The figures come from the per-workload power and IR reports of run r64, release 1.1 (``make power`` and ``make ir``), fed from the eight core supply pads; release 1.0's run r36 read 22.70, 17.25, 4.24 and 3.37 mW.

==============  ===================  =======================  ============  ============
Workload        Standard-cell power  Share of full-load read  IR drop, VDD  IR drop, VSS
==============  ===================  =======================  ============  ============
full-load read  22.40 mW             100%                     0.46%         0.45%
frozen read     16.26 mW             72.6% (budget 75%)       0.39%         0.42%
write           4.01 mW              17.9% (budget 35%)       0.23%         0.33%
idle            3.06 mW              13.7% (budget 15%)       0.21%         0.32%
==============  ===================  =======================  ============  ============

At 1.25 times full-load read the project's IR script reads 0.57% on VDD and 0.57% on VSS, against 2%, and every other workload lies below full-load read. The VSS worst spot, at (1331.5, 960.1) um in every workload (at (1341.6, 960.1) um and 0.80% in run r56, 0.50% in release 1.0), lies on a 28.2 um Metal1 rail stub beside the receive FIFO SRAM's halo (record of runs r57 to r62). Run r29 read 1.80% on VSS, at a clock buffer in rows west of the interior SRAM pair whose VSS rails were fed from one side over 66 um; the grid now adds a strap with stacks near such rail ends (specification, section Power).
It counts the pads' Liberty power on the core rails, which is conservative; sign-off's own IR item, which leaves the pads' current out, reads 0.46% on VDD and 0.37% on VSS at full-load read in r64.
The kit's SRAM Liberty gives the nine SRAMs a few microwatts, so their real draw is not in these figures, and they are estimates.

Test
----

``test_mode`` makes every reset synchronizer pass its pin straight through and holds the FIFO SRAMs' port-A clock switches on ``host_clk``.
``scan_en`` opens every clock gate and shifts the scan flops.
To shift, both are held at 1 with the three resets high, and each chain is clocked at 25 MHz (40 ns) on its own domain's clock pin.
The three chains can shift together.

=======  ===============================  ============  ===========
Chain    Pins                             Clock         Flops (r36)
=======  ===============================  ============  ===========
core     ``scan_in[0]``, ``scan_out[0]``  ``core_clk``  2,696
host     ``scan_in[1]``, ``scan_out[1]``  ``host_clk``  388
channel  ``scan_in[2]``, ``scan_out[2]``  ``adc_clk``   156
=======  ===============================  ============  ===========

The lengths come from the scan shift simulation of r36's final netlist, which traced each chain and shifted a pattern through all three bit for bit; r19's chains held the same flops.
A load of the core chain takes 2,696 cycles, about 108 us at 25 MHz.
Only the shift mode is timed, and no capture mode (``test_mode`` 1, ``scan_en`` 0) has been timed or simulated.

MBIST runs a March C- test over all nine SRAMs, both ports of the two FIFO SRAMs included, through register packets on the host link.
A register write is the header ``0x10``, the address and four data bytes, least significant first, and a register read is ``0x11`` and the address, answered by ``0x91``, the address and four bytes.

1. Lower ``read_gate`` and ``write_gate``, wait until ``STATUS`` shows no read or write active, and make sure both FIFOs are empty (all detected-bit packets taken, ``RX_FREE`` at 256).
2. Write 1 to ``MBIST_CMD`` (``0x10 0x30 0x01 0x00 0x00 0x00``).
3. Read ``MBIST_STATUS`` (``0x11 0x31``) until ``done`` (bit 1) is set. MBIST ends within 60,000 core cycles (438 us at 7.30 ns). If ``refused`` (bit 2) is set, a condition of step 1 was not met and nothing else changed.
4. ``pass`` (bit 3) is set when no port failed. Otherwise bits 14 to 4 flag the failing ports, and ``MBIST_FAIL`` p (``0x40`` + p) gives port p's first failing address in bits 7 to 0 with bit 8 set.
5. Load the pulse-strategy tables and the equalizer bands again, since MBIST leaves all SRAM words at 0.

Ports 0 to 3 are the coefficient SRAMs, 4 to 6 the lead, trail and power tables, 7 and 8 the receive FIFO's ports A and B, and 9 and 10 the transmit FIFO's.
While MBIST runs, register packets are served, the gates cannot be set, and channel-bit packets are dropped with ``rx_overflow``.
A host reset does not stop it.

Views
-----

``make views`` builds the views for integration from the final layout.
They are built, never committed.

- GDS with the seal ring and fill
- abstract LEF
- Liberty of the chip per corner (``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
- netlist with and without supply pins
- SPEF per corner
- SDC per mode (``func``, ``shift``, ``mbist``)

Not checked
-----------

- Current density and electromigration on the supply and signal wires.
- Simultaneous switching noise on the I/O rails, and the package and bond inductance that sets it.
- IR drop on IOVDD and IOVSS. Sign-off's IR item leaves out the I/O rails and the pads' own current.
- ESD beyond the protection inside the kit's pad cells.
- Board signal integrity beyond a lumped 10 pF load.
- SRAM timing and power beyond the kit's Liberty, whose figures are estimates.
- The SRAMs, pad cells and bond pads are black boxes in DRC and LVS. The 794 markers where bond pads meet their I/O cells lie inside them and are not counted.
- Antennas on the inputs of the bond pads and the output pads in the flow, whose LEF has no gate area. The strict antenna check on the final GDS (``make antenna-strict``) counts the pads' own gates.
- Parasitic corners. The kit's extraction rules are nominal, and the max and min corners scale capacitance by 1.12 and 0.88.
- Glitch power, since the workload activity comes from a simulation without cell delays. In release 1.1 the equalizer's multipliers run into its partial sums without a register between them, so its frozen-read saving is an upper bound.
- Scan capture. Sign-off compares the netlist with the RTL only with ``test_mode`` and ``scan_en`` at 0.

Open items
----------

These are the open items as they stand after run r64 (release 1.1, commit 69a407c, ``make signoff`` from an empty build). The chip is not signed off.

- Sign-off's top-layer item counts the 54 signal ports on the bond pads' TopMetal2 openings as signal wiring, which every padded chip has. The project's own signal-layer check stands in and found no signal or clock wire above Metal5.
- 33,226 instances against about 31,000.
- The reset nets are trees: the 3,183 reset and set pins read up to 0.425 ns of slew at the slow corner, 6 of them over 0.3 ns, all on nets that a reset pad drives straight; recovery and removal are met (+3.85 ns and +1.08 ns).
- Setup and hold in every mode and corner (setup +0.052 ns, hold +0.051 ns), the slew and capacitance limits, clock slew (121 ps), the clock tree at the slow corner with sign-off's capacitance (``core_clk`` 3.349 ns from its pad, skew 0.520 ns; ``host_clk`` 0.508 ns; ``adc_clk`` 0.373 ns), frozen read (72.6%), idle (13.7%) and write (17.9%) are met.

Release 1.0 (run r37, commit 4fdfe93) missed only frozen-read power among the targets (76.0% of full-load read); its clock tree figures were read on the flow's extraction of that time, whose vias took a tenth of their resistance.
The views that ``make views`` writes are those of the build it runs on; for release 1.1 that is ``make signoff`` of commit 69a407c.
