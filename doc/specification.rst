Sangjuro-RDC specification
==========================

Sangjuro-RDC is a PRML read/write channel for archival magneto-optical drives.
It is one chip in IHP SG13G2 with a 137 MHz core, about 31,000 instances and nine 256x32 SRAMs inside a ring of 68 pads.
On read it resamples 8-bit Kerr samples from an external ADC to the bit rate, equalizes them to PR(1,1) and detects the bits with a Viterbi detector.
On write it turns channel bits into laser words from pulse-strategy tables.
A drive controller reaches it over two 8-bit valid/ready links.
What the controller sees is given in the interface note, and the read-path arithmetic in the read-path note.

The chip is implemented flat as one level, ``rdc_chip``.
At 31,000 instances and nine macros it places and routes in about an hour, and a partition would add abstracts, antenna repair at its edge and a split IR-drop budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Contents
   * - ``core_clk``
     - pad, first south pad from the SW corner
     - 7.30 ns
     - read path, write path core side, registers, MBIST, FIFO core ports
   * - ``adc_clk``
     - pad, north centre
     - 10.0 ns (100 MHz at most)
     - ADC capture, sample FIFO write side, laser FIFO read side and laser outputs
   * - ``laser_clk``
     - generated on its output pin from ``adc_clk``
     - 10.0 ns
     - forwarded clock of the laser outputs
   * - ``host_clk``
     - pad, south
     - 20.0 ns
     - host link, FIFO host ports

The input clocks are mutually asynchronous.
We call the ``adc_clk`` domain the channel domain.
Uncertainty is 0.22 ns for setup and 0.05 ns for hold in every mode.

Each domain has its own active-low reset pin, asserted asynchronously and released by a two-stage synchronizer (``reset_sync``).
Every structure shared by two domains takes the AND of both domains' reset pins, synchronized into each of its clocks.
So when either side is reset, both sides of the structure are cleared together, and neither side accepts a transfer until both are out of reset.

.. list-table::
   :header-rows: 1

   * - Shared structure
     - Domains
     - Reset
   * - receive FIFO, transmit FIFO, register bridge
     - host, core
     - ``rst_host_n`` and ``rst_core_n``
   * - sample FIFO, laser FIFO, gate synchronizers, channel status
     - channel, core
     - ``rst_chan_n`` and ``rst_core_n``

The minimum reset length is three cycles of the slowest clock, 60 ns at nominal clocks.
That covers the two synchronizer stages of every domain that sees the reset and one cycle for the handshakes to settle.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Held by case analysis
   * - ``func``
     - core 7.30, adc 10.0, laser 10.0, host 20.0 ns
     - ``test_mode`` 0, ``scan_en`` 0, FIFO port-A clocks on ``host_clk``
   * - ``shift``
     - every clock 40 ns (25 MHz)
     - ``test_mode`` 1, ``scan_en`` 1, FIFO port-A clocks on ``host_clk``
   * - ``mbist``
     - as ``func``
     - ``test_mode`` 0, ``scan_en`` 0, FIFO port-A clocks on ``core_clk``

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - ``adc_capture``
     - channel
     - registers ``adc_data``, counts capture cycles, writes the sample FIFO while the read gate is on
   * - ``async_fifo``
     - two
     - flop FIFO with Gray pointers, used as the sample FIFO (8 x 8 bits) and the laser FIFO (8 x 12 bits)
   * - ``read_path``
     - core
     - holds the read units below, the read root clock gate and the drain sequence
   * - ``front_end``
     - core
     - offset removal and gain (AGC), adaptive and freezable
   * - ``farrow``
     - core
     - cubic Farrow interpolator, resamples to the bit rate
   * - ``timing_loop``
     - core
     - Mueller-Muller detector, PI loop filter and phase accumulator
   * - ``equalizer``
     - core
     - ``EQ_TAPS``-tap transposed FIR with LMS toward PR(1,1)
   * - ``viterbi``
     - core
     - slicer, 4-state PR(1,1) Viterbi with the (1,7) constraint, level tracking
   * - ``read_packer``
     - core
     - packs detected bits into 32-bit words, sends the last partial word and its bit count
   * - ``write_path``
     - core
     - splits channel bits into marks and spaces, reads the pulse-strategy tables, writes the laser FIFO
   * - ``laser_out``
     - channel
     - laser FIFO read side, output registers and the idle word
   * - ``host_link``
     - host
     - packet framing on both links, host-domain registers, FIFO host ports
   * - ``reg_bridge``
     - host, core
     - register request handshake
   * - ``reg_file``
     - core
     - configuration and status registers
   * - ``band_control``
     - core
     - band load and store, register access to the coefficient SRAMs
   * - ``rx_fifo``, ``tx_fifo``
     - host, core
     - SRAM FIFOs with Gray pointers; ``tx_fifo`` also carries the read end marker
   * - ``mbist``
     - core
     - March C- over all nine SRAMs on one shared BIST bus

The read pipeline advances every core cycle and every stage carries a valid bit.
Loop state (phase, loop filter, taps, levels, gain, offset, path metrics) changes only on valid samples.
At 100 MS/s about 73% of core cycles carry a sample.

Size and equalizer taps
~~~~~~~~~~~~~~~~~~~~~~~

The chip is planned at about 31,000 instances, counted without fill and without the pad ring, and the equalizer's tap count moves that figure most.
One tap costs about 980 cells (the equalizer came to 11,792 cells for 12 taps in a hierarchical synthesis).

.. list-table::
   :header-rows: 1

   * - Stage
     - 12 taps
     - 11 taps
   * - synthesis, with ABC buffers
     - 33,370 (r03)
     - 30,359 (r08)
   * - placed, with scan flops and repair
     - 29,411 (r07)
     - 28,169 (r08)
   * - after the first clock-tree trial with hold repair
     - about 33,400
     - 32,200 (r08)

At 11 taps the tree trial added 972 tree buffers and 2,251 hold delay cells, from a tree whose insertion delay and skew are not yet within their limits.
A balanced tree needs fewer hold cells, so we expect the routed chip at about 31,000 to 31,500 with 11 taps, against about 32,500 with 12.
We set ``EQ_TAPS`` to 11.

Synthesis builds sums of products and chains of adds as carry-save trees (Yosys's ``arith_tree``, ``SYNTH_ARGS`` in ``flow/config.mk``).
The interpolator's Horner step 3 (a 15 by 9 bit multiply, a 17-bit add and saturation in one cycle) is the slowest path at placement; with the trees it reads +0.13 ns there against +0.06 ns without, and placement repair ends at +0.21 ns against +0.09 ns, for 91 more cells at synthesis (30,450).
Yosys's Booth multipliers took a fifth of the cells away but read -0.42 ns on that path, and their smaller area would take the routed utilization under 52% at the fixed core (the record of run r27).

ADC crossing
~~~~~~~~~~~~

A sample is captured from the pad at a rising edge of ``adc_clk`` and written into the sample FIFO at the next one.
The FIFO's Gray write pointer passes two ``core_clk`` stages, and the read path pops the sample in the first core cycle in which the second stage shows it and the Farrow interpolator asks for a sample.
Our testbench offsets ``adc_clk`` from ``core_clk`` so that no two rising edges fall within 0.5 ns of each other, so each sample's core cycle is fixed.

Timing loop
~~~~~~~~~~~

The loop must close within 13 core cycles, from a phase update to the timing error that the updated phase produces.
We count to the Mueller-Muller error of the first equalizer output in which the updated sample stands at the cursor tap, at 100 MS/s, in the worst pattern of valid cycles.
The cursor sits at tap 1, so one pre-cursor tap, and the equalizer is transposed so that its output follows its newest sample by one multiply and one add.
The stage table is kept in the read-path note, and an assertion in ``timing_loop`` holds the RTL to it.

A bit instant can fall twice in one ADC period when the disc's bit rate is above the sample rate.
The interpolator then holds the sample FIFO for one core cycle and issues the second bit in that cycle, so every bit is delivered at bit-to-sample rate ratios from 0.97 to 1.03.

Starting and stopping
~~~~~~~~~~~~~~~~~~~~~

Read gate decides only which samples enter the sample FIFO.
It reaches the channel capture as a request that the read path holds until the channel side has answered it, so every gate edge is captured and a read ends only after its capture has stopped.
A rise during a drain starts the new read, and its capture, once the old read has ended.
When it falls, the read path keeps its clock until every valid sample has cleared, the Viterbi path memory has been traced back from the best state, and ``read_packer`` has sent the last partial word and its bit count.
Only then does the read root gate close.

The laser output registers and the ``laser_clk`` forwarding sit on a branch of ``adc_clk`` that no gate stops.
They send the idle word whenever the synchronized write gate is low, the laser FIFO underruns, the write has finished, or the channel or core domain is in reset.
When a write ends, the write path and the laser FIFO are emptied before their clock gates close, and the receive FIFO is emptied and blocked until write gate is low.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
     - Ports
   * - ``u_coef_ram[0:3]``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - equalizer coefficients, 4 words of each band per SRAM, 64 bands
     - core
   * - ``u_pulse_ram[0:2]``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - lead, trail and power tables
     - core
   * - ``u_rx_fifo_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - receive FIFO
     - A host write, B core read
   * - ``u_tx_fifo_ram``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - transmit FIFO
     - A host read, B core write

Every SRAM sits behind a wrapper that ties ``*_DLY`` to 1, drives ``*_MEN`` only in a cycle with a read or a write, and asserts that.
The flow lets neighbouring tied pins of one SRAM with the same value share one tie cell, up to eight pins within 30 um along the pin edge: 160 cells serve the 783 tied SRAM pins (stage 2_1).
Each port's clock passes a clock gate in the wrapper, and each port's ``*_CLK`` and ``*_BIST_CLK`` come from the same gated clock, so BIST reads are timed like functional ones.
Port A of each FIFO SRAM takes its clock from a glitch-free switch, ``host_clk`` in function and ``core_clk`` in MBIST, which changes only while the port is idle.
In ``test_mode`` the switch is held on ``host_clk`` and its gates ignore ``scan_en``, so the host chain shifts on ``host_clk`` alone.
Read data leave the macro 5.1 to 5.3 ns after the clock at the slow corner, so ``*_DOUT`` goes straight into a register beside the macro, and MBIST compares behind that register.

MBIST drives one shared bus (address, data, read, write) to every SRAM and enables the ports under test.
It tests the seven single-port SRAMs and ports B of the FIFO SRAMs together, then ports A with the switch on ``core_clk``.
``*_BIST_EN`` changes only with both enables low for a cycle before and after, as the data sheet requires.

Test
----

- Full scan, one chain per clock domain (``scan_in[2:0]``, ``scan_out[2:0]``: core, host, channel), shifted at 25 MHz on each domain's own clock pin. The flow swaps in scan flops and stitches the chains. The scan ports are ports of the RTL.
- The chains are stitched by place after global placement, and again along their clock trees once the trees are built (``flow/scan_reorder.tcl``): each chain keeps its flops and runs through all flops of a leaf net in a row, and from there to the nearest branch, so that consecutive flops take their clocks from the same or a neighbouring buffer and shift mode needs few hold delay cells on the scan inputs. In run r31, stitched by place alone, 716 steps carried 733 such cells, all between flops whose clocks part above their leaf nets (the record of run r32).
- No chain ends on a synchronizer's first stage, and no chain starts or ends on a register behind a FIFO clock switch, which runs on ``core_clk`` in MBIST.
- In ``test_mode`` the reset synchronizers pass their reset pin straight through, so every reset is controllable.
- Every clock gate is ``sg13g2_slgcp_1`` behind ``clock_gate``, opened by ``scan_en``.
- Root gates switch the read path by its activity, the write path by write gate, and the channel domain's capture by the synchronized read gate. Local gates follow the valid bits, register write enables and the adaptation enable, so that at least 90% of flops sit behind a gate.
- The gates in front of registers with a non-zero reset value (``LOOP_CONFIG``, gain, taps, and the read root gate above them) are also open during reset. A reset held low from power-up has no falling edge, and in simulation only a clock edge then loads those values.

Pinout
------

.. list-table::
   :header-rows: 1

   * - Side
     - Pads
   * - North (15)
     - ``adc_clk``, ``adc_data[7:0]``, ``rst_chan_n``, ``rst_core_n``, VDD, VSS, IOVDD, IOVSS
   * - East (17)
     - ``laser_clk``, ``laser_gate``, ``laser_lead[3:0]``, ``laser_trail[3:0]``, ``laser_level[1:0]``, VDD, VSS, two IOVDD, IOVSS
   * - South (18)
     - ``core_clk`` (first pad from the SW corner), IOVSS, ``host_clk``, ``rst_host_n``, ``host_rx_data[7:0]``, ``host_rx_valid``, ``host_rx_ready``, ``host_tx_ready``, ``host_tx_valid``, VDD, VSS
   * - West (18)
     - ``host_tx_data[7:0]``, ``scan_en``, ``test_mode``, ``scan_in[2:0]``, ``scan_out[2:0]``, VDD, VSS

No side carries more than 18 pads, because the pad ring sets a floor under the core (see Core size).
``rdc_chip`` holds the pads and one core instance ``u_core`` of ``rdc_core``.
Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.
Each supply pad stands in the netlist.

Port budgets, at the pads and against the clock at its pin:

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Load
   * - ``adc_data``
     - ``adc_clk``
     - 0.8 min, 4.5 max
     -
     -
   * - ``laser_*``
     - ``laser_clk``
     -
     - 4.0 max, 0.0 min
     - 10 pF
   * - ``host_rx_*``, ``host_tx_*``
     - ``host_clk``
     - 2.0 min, 9.0 max
     - 8.0 max (12 ns clock-to-out), 0.0 min
     - 10 pF

Floorplan
---------

The die is a square of 2,116.80 um with a square core of 1,391.04 um at its centre.
The IO rows stand 140 um inside the die edge (a 70 um bond pad and the platform's 70 um seal-ring offset), and the pads are 80 um wide and 180 um deep.
That leaves 42.88 um between the pads and the core, which holds the core ring (4.5 um offset, two 5 um TopMetal lines 5 um apart).
The core origin is a multiple of 30.24 um, so the rows (0.48 x 3.78 um sites) and the routing tracks (0.48 um and 0.42 um pitch on Metal1 to Metal5) fall on one grid.
The metal fill places bars between the cell rails and between Metal2 and Metal3 wires on this grid, counted from the die origin.

Core size
~~~~~~~~~

Cells and macros must fill at least 52% of the core once routed, and the die may be at most 4,556,000 um2.
The core is sized from the routed chip of run r13, whose cells took 0.493 mm2 with the clock tree, the repair buffers and the hold cells.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - routed cells of run r13
     - 0.493 mm2
   * - SRAMs, 7 x 416.64 x 118.78 um plus 2 x 702.83 x 136.97 um
     - 0.539 mm2
   * - cells and macros once routed
     - 1.032 mm2
   * - core for 52%, 1.032 / 0.52
     - 1.985 mm2 (1,408.7 um square)
   * - largest core under the die goal, 2,134.47 um less 2 x 362.88 um
     - 1,408.71 um
   * - core on the 30.24 um grid under both, 46 x 30.24 um
     - 1,391.04 um (1.935 mm2)
   * - die, 1,391.04 + 2 x 362.88 um
     - 2,116.80 um (4,480,842 um2)

The next grid size, 1,421.28 um, would give a die of 4,609,781 um2, over the goal.
At 1,391.04 um the cells of run r13 fill 53.3% of the core.
The core is fixed at that size and is not re-sized as the cell area moves.
The floorplan check fails above 54% at placement and below 52% on the final layout.

The pad ring sets a floor as well.
A side of n pads needs n x 80 um between the corner cells, and that space is the core plus twice the 42.88 um gap.
With 19 pads on a side the core could not be under 1,434.24 um (49% with run r13's cells), so no side carries more than 18 pads, which need a core of at least 1,354.24 um.
At 1,391.04 um the 18 pads of the south and west sides leave 36.8 um of the 1,476.8 um between the corners, so the pads stand about 82 um apart and face the core edge along its whole length.

Pad order
~~~~~~~~~

Pads run from west to east on the south and north sides and from south to north on the east and west sides.

.. list-table::
   :header-rows: 1

   * - Side
     - Order
   * - South
     - ``core_clk``, IOVSS, ``host_clk``, ``rst_host_n``, ``host_rx_data[0:5]``, VDD, VSS, ``host_rx_data[6:7]``, ``host_rx_valid``, ``host_rx_ready``, ``host_tx_ready``, ``host_tx_valid``
   * - East
     - VSS, IOVDD, ``laser_level[1:0]``, ``laser_trail[3:0]``, IOVSS, ``laser_lead[3:0]``, ``laser_gate``, ``laser_clk``, IOVDD, VDD
   * - North
     - IOVDD, IOVSS, ``rst_core_n``, ``adc_data[7:4]``, ``adc_clk``, ``adc_data[3:0]``, ``rst_chan_n``, VDD, VSS
   * - West
     - VDD, VSS, ``scan_en``, ``test_mode``, ``scan_in[0:2]``, ``scan_out[0:2]``, ``host_tx_data[0:7]``

``core_clk`` is the first pad from the SW corner, next to the clock corridor, with an IOVSS pad beside it so that the clock input has a ground bond next to it.
The west side starts with its core supply pads, so that no signal but ``core_clk`` enters at the SW corner.
``adc_clk`` sits at the centre of the north side, above the gap between the north SRAMs.

The I/O supply pads feed the ring's IOVDD and IOVSS rails, which run unbroken through every pad and corner cell.
Each serves the output drivers nearest to it:

.. list-table::
   :header-rows: 1

   * - Pad
     - Drivers served
   * - east IOVDD by ``laser_level``
     - ``laser_level[1:0]``, ``laser_trail[3:0]``
   * - east IOVSS
     - all twelve laser drivers, from the middle of the group
   * - east IOVDD by ``laser_clk``
     - ``laser_lead[3:0]``, ``laser_gate``, ``laser_clk``
   * - north IOVDD and IOVSS at the west end
     - ``host_tx_data[7:0]`` and ``scan_out[2:0]``, the eleven west drivers, from beyond the NW corner
   * - south IOVSS
     - the ground of the ``core_clk`` input, and ``host_rx_ready`` and ``host_tx_valid`` on the south side

The west and south drivers have no I/O supply pad on their own side.
One ``host_clk`` edge can switch all of ``host_tx_data`` into 10 pF loads, and that current returns through the NW corner.
Simultaneous switching was not simulated.

Macros
~~~~~~

Every SRAM stands on a core edge, except the interior pair of coefficient SRAMs, with its pin edge (the kit's SRAMs have all their pins on the bottom edge) toward the logic that uses it.
Metal5 runs horizontally and Metal4 vertically, and each SRAM's supply bars are Metal4 across its short side.
A flat SRAM therefore blocks every signal that would cross it, while a wire on Metal5 crosses an upright one.
Positions are of the placed box's lower-left corner, from the core's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Orientation
     - x (um)
     - y (um)
     - Pins face
   * - ``u_pulse_ram[0]``
     - east edge
     - R270
     - 1,272.26
     - 61.12
     - west
   * - ``u_pulse_ram[1]``
     - east edge
     - R270
     - 1,272.26
     - 517.76
     - west
   * - ``u_pulse_ram[2]``
     - east edge
     - R270
     - 1,272.26
     - 974.40
     - west
   * - ``u_tx_fifo_ram``
     - west edge
     - R90
     - 0
     - 688.21
     - east
   * - ``u_rx_fifo_ram``
     - south edge, upright
     - R90
     - 791.0
     - 0
     - east
   * - ``u_coef_ram[0]``
     - north edge
     - R0
     - 176.97
     - 1,272.26
     - south
   * - ``u_coef_ram[1]``
     - north edge
     - R0
     - 815.62
     - 1,272.26
     - south
   * - ``u_coef_ram[2]``
     - inside
     - R0
     - 800.0
     - 800.0
     - south
   * - ``u_coef_ram[3]``
     - inside
     - MX
     - 800.0
     - 928.78
     - north

The three pulse-strategy SRAMs stand upright on the east beside the write path, and the laser bus crosses them on Metal5.
They take 3 x 416.64 + 2 x 40 = 1,329.92 um of the east edge, flush with the NE corner, which leaves 61.12 um open at the SE corner.
Neither corner can go to a flat SRAM, so the north row ends 40 um short of them, at 1,232.26 um.
``u_tx_fifo_ram`` stands upright on the west, flush with the NW corner beside the ``host_tx`` pads, whose wires cross it on Metal5.
The north row then runs from 176.97 um to 1,232.26 um, holds ``u_coef_ram[0]`` and ``u_coef_ram[1]`` at its two ends, and leaves 222.01 um open between them for the ADC bus above the capture logic.

A flat SRAM on the south edge would close 703 um of it to the host pads, so ``u_rx_fifo_ram`` stands upright on the south, facing the south VDD and VSS pads, just east of the clock corridor.
Both of its ports are on its pin edge, which faces east, so the host logic that writes it and the write path that reads it sit together in the SE quadrant.
Only the eight south pads west of it cross it, on Metal5.
A wire crosses an upright SRAM only between its supply bars, which cover two thirds of the 2P SRAM's length, so it carries a few hundred wires at most.
Global routing uses little of that room: in run r33 it put 6 route guides over ``u_rx_fifo_ram`` and none over the flat SRAMs, so that nets between logic on the two sides of ``u_rx_fifo_ram`` or of the interior pair go round them, which placement's parasitics do not see (record of run r34).
With the pins turned west, the placer put the host logic west of it and the write path east, and global routing overflowed by about 3,300 over the SRAM in run r15.
Coefficient SRAMs 2 and 3 stand back to back, 10 um apart with their pin edges outward, inside the core north of ``u_rx_fifo_ram`` and beside the equalizer, clear of the corridor and 104 um east of the root.

Each macro has a 40 um halo, in which rows are removed and a placement blockage keeps cells out, and no macro stands in another's halo except the interior pair, whose facing edges carry no pins.
No macro enters the square of 300 um at the SW corner or the box from (150, 150) to (750, 750) um, so the ``core_clk`` trunk has a macro-free corridor from its pad to the core centre.

Every signal pad of the south and west sides faces open core edge or an upright SRAM that its wire crosses on Metal5, within 150 um of the edge, except two that turn along the edge first:

.. list-table::
   :header-rows: 1

   * - Pad
     - Turn
   * - ``host_tx_ready``
     - at most 30 um west, beneath the foot of ``u_pulse_ram[0]``
   * - ``host_tx_valid``
     - at most 110 um west, beneath the foot of ``u_pulse_ram[0]``

``scan_out[2]`` and all of ``host_tx_data`` cross ``u_tx_fifo_ram``.
On the north side ``adc_clk``, ``adc_data[4]`` and ``adc_data[3]`` face the gap between the north SRAMs, and the other ADC and reset wires run along the pad-to-core gap to it, up to about 400 um.
The laser wires cross the pulse-strategy SRAMs or pass between them.
The floorplan check holds every macro's place, orientation, halo and pin side, the pad order and each of these entries.

Signals are routed on Metal1 to Metal5.
TopMetal1 and TopMetal2 carry only the supply grid and the pad connections.

Antennas
~~~~~~~~

Every signal input of an SRAM has an ``sg13g2_antennanp`` on its net, in the free place nearest the pin past the halo (within eight rows and 30 um to either side), and every standard-cell input on a net that an SRAM output drives has one in the free place nearest its cell (within three rows and 20 um).
An SRAM's own wire takes up to 41% of the antenna limit, which ``check_antennas`` does not see, and a driver or diode protects a gate only from the metal that joins it.
Global routing adds the diodes before its first route and again before antenna repair, and each ECO round adds those that its new cells need; placed cells do not move for them (``flow/macro_diodes.tcl``).
A pin in a channel between two halos has no free row within reach, and its diode goes where the legalizer puts it; each stage lists those pins in its ``macro_diodes`` report.
Each diode names its pin, and a pin or gate has one diode: a later call adds none for it, and first removes each diode whose pin an edit has taken off its net (a buffer put before the pin, a gate moved behind a new buffer, a cell removed), since such a diode protects nothing and loads the net's driver with its pin and its wire.
The first ECO round puts a buffer beside each SRAM input whose slew exceeds 0.45 ns at the slow corner, before the buffer has wires; where the rows near the pin are full, legalization can put it over 180 um off, on the net of the pin's neighbours, and that net's driver reads the longer wire.
The second and third rounds, on sign-off's extraction, therefore take the driver of each SRAM input over 0.5 ns at the slow corner (the pin allows 0.595 ns) to the smallest larger size of its kind that brings it within 0.5 ns, where setup and hold keep their margins.
The router still chooses the metal that joins a diode: on run r71's final layout the diode of ``u_coef_ram[2]``'s ``A_ADDR[7]``, one row below the halo, joined the net on Metal4, so that 32 um of Metal2 and 125 um of Metal3 at the pin ran without it and the strict antenna check read 222.1 on Metal3 (222.6 in run r70's first ECO round).
An antenna round after the clock round (``flow/7_6_antenna.tcl``) therefore estimates each SRAM input's ratio from the routed wires (``flow/antenna_islands.py``): for each layer up to Metal5, the wire joined to the pin through the layers up to it alone, where no diode or driver pin lies on it, over the LEF's gate areas of the pins on it, with the SRAM's own metal taken from the LEF's ``ANTENNAMAXAREACAR``.
On r71's final database the estimate reads 222.7 at ``A_ADDR[7]``; it reads more than the GDS at some other pins (245.1 at ``u_pulse_ram[1]``'s ``A_DIN[2]``, which the GDS passes), so the strict check on the GDS stays the judge.
Each input estimated at 190 or more, with at least 0.3 ns of setup slack, gets a ``buf_2`` of its own in the free place nearest the pin past the halo, so that the pin's net runs from a driver joined on Metal1, and the pin's diode stays beside the buffer's input; a pin with no free place within reach keeps its net and is listed in the stage's log.

Clock tree
----------

``core_clk`` enters at the SW corner and must reach every sink within 3.5 ns of the pad with at most 0.6 ns of skew.
A trunk of three strong buffers on Metal4 and Metal5, at double width and spacing, runs along a macro-free corridor to a root at the core centre, where the read and write root gates take its output.
A buffer costs about 0.12 ns whatever the wire behind it, so the trunk has as few stages as its slew allows (about 0.45 ns).

The tree builder balances each gated net on its own and sees a clock gate as a sink, so a register behind two gates would wait for two full trees in a row.
We therefore move the gates of the top two levels into a field at their clock's hub (the core centre for ``core_clk``, the middle of its gates for ``adc_clk`` and ``host_clk``), where the nets between them are short, and give each moved gate a strong buffer beside it.
A moved gate's clock comes about a nanosecond earlier than its registers', so a gate stays in place when its enable has less than 2 ns of slack with ideal clocks.
Each clock net then gets its own tree, built from the sinks up in groups of at most eight (the library's fanout limit) by halving the longer side, so every load of a net passes the same number of buffers.
A net of 200 sinks needs three levels, where the tree builder's binary tree took five.
Each buffer is the weakest that drives its group's span (``buf_4`` for leaves under 80 um, ``buf_8`` above them under 150 um), since the tree takes most of the power that every workload shares.
A gate buffer whose loads all lie within 250 um is a ``buf_8`` as well.
SRAM clock pins join the register tree like any other sink.
A net that a logic cell drives (the OR of a FIFO clock switch) and whose loads lie 100 um or more away gets its buffer beside the driver, a ``buf_16``, and not among the loads: in run r39 the receive FIFO's switch drove a buffer 300 um away at 1.12 ns of slew once routed, and its port A sinks arrived 1.4 ns after ``host_clk``'s earliest sink.
The tree's nets are typed as clock nets, so that the placement estimate gives them the resistance of Metal4 and Metal5, where they are routed, and not the signal wire estimate, which is four times higher.
Global routing's legalizations after each repair hold the cells on the tree's upper nets (trunk, feeds, far buffers and the top two levels of each tree) in place, so that those nets keep their first global routes: in run r34 one level-1 net of ``core_clk`` was routed again after a legalization, over 2,257 um against 676 um in run r33, and idle power rose by 0.04 mW.

Skew is balanced last with delay cells, placed as high in the tree as possible: a cell whose latest sink is early by more than 0.25 ns gets one ahead of its clock input, so a whole gated tree moves at once.
Each delay is a single cell, the largest whose delay at the slow corner (0.1 ns for ``buf_2``, 0.2, 0.3 and 0.6 ns for ``dlygate4sd1`` to ``sd3``) fits the shortfall less half the window.
A ``core_clk`` register whose data path is within 0.2 ns of failing at placement, while the paths from its output have slack to spare, then takes its clock later, up to 0.1 ns past the latest sink, so the spread stays within 0.35 ns at placement.
``adc_clk`` and ``host_clk`` each get a buffer halfway from their pad to the hub and one at it.
The register bridge's gated groups in both domains sit far from their gates, and their branches arrive last once routed: in run r19 the final layout read ``core_clk`` up to 3.264 ns from the pad with 0.701 ns of skew at the slow corner, over the 0.6 ns limit, and a trial without the ECO round's clock delays read the same.
The ECO round therefore sizes up the tree buffers above a sink that arrives more than 0.55 ns after its clock's earliest sink, where setup and hold allow, gives a clock leaf over 0.19 ns of slew at the slow corner a buffer amid its registers, and keeps its own clock delays within 0.45 ns of the earliest sink.
Its delay cells for useful skew are timed before they have wires, and a ``dlygate4sd1_1`` that drives several registers apart can read over 0.3 ns of clock slew at the slow corner once routed; the second and third rounds therefore give each register clock net over 0.19 ns at the slow corner a ``buf_4`` amid its registers as well.
A second ECO round, from sign-off's extraction of the first round's layout, swaps a clock delay cell above the capture register of a failing path for a longer one, or a skew cell above its launch register for a shorter one, only where no sink below the cell then arrives after the clock's latest sink, or more than 0.57 ns before it; a capture register whose slack is already at the setup margin keeps its clock (in run r44 one such swap made ``u_equalizer.z[2]`` the latest sink, 0.615 ns after the earliest).
Port A's registers behind each FIFO clock switch, which both clocks reach, are left out of the skew step, and the first ECO round's session reads them as ``core_clk`` sinks (the MBIST mode's clock); in run r28 the receive FIFO's arrived last of all ``host_clk`` sinks, 0.656 ns after the earliest. The round therefore also sizes up the tree buffers on the ``host_clk`` side above each switch's host gate by the same rule.
The second round leaves port A's sinks out of ``core_clk``'s latest sink, since they run on ``host_clk`` in the function mode that the clock tree check times (in run r39 they counted, and the round took ``core_clk`` to 3.500 ns).
Last, the second round lengthens early branches: a sink that arrives more than 0.52 ns before its clock's latest sink (port A's sinks counted for ``host_clk``) has the nearest skew or clock delay cell above it swapped for the next longer one, where every sink below the cell stays 0.05 ns before the latest sink, the worst setup slack and the total negative slack do not fall and hold keeps its margin.
Branches balanced on placement parasitics came out up to 0.7 ns apart once routed in run r41 (skew 0.676 ns on ``core_clk`` and 0.647 ns on ``host_clk`` without this step), and the 0.08 ns left under the 0.6 ns limit covers the difference between the round's parasitics and the final extraction.
Run r36 reads ``core_clk`` up to 3.141 ns with 0.462 ns of skew, ``host_clk`` 0.512 ns and ``adc_clk`` 0.324 ns (run r33: 3.137, 0.454, 0.519 and 0.339 ns); run r13 read 2.41 to 2.79 ns and 0.39 ns on the previous floorplan.
Release 1.1's run r47 reads ``core_clk`` up to 3.331 ns with 0.586 ns of skew, ``host_clk`` 0.555 ns and ``adc_clk`` 0.317 ns on the flow's extraction; sign-off's extraction of the same views reads 3.412 ns with 0.622 ns, and 0.607 ns on ``host_clk`` (record of runs r41 to r47).

The two extractions differed in two ways, both now taken as sign-off takes them.
The platform's RC settings, which every stage reads with the constraints, give the vias a tenth of the resistance of the kit's technology LEF (2 ohm against 20 on Via1 to Via4), and write it into the database; the final extraction now takes the LEF's values, and its SPEF then equals sign-off's nominal one line for line (trial r50).
Sign-off times the slow corner at that nominal capacitance times 1.12 and the fast corner at 0.88; the final stage writes both copies, and the clock tree check reads the slow one.
On that footing the final views of run r47 read ``core_clk``'s skew at about 0.62 ns.

The second round's early-branch step also takes the tree buffer above an early sink one size smaller, nearest first, where no delay cell above it can take a longer one; the rules for a delay cell hold, and in addition the clock slew at every sink below stays under 0.19 ns, no sink of the clock comes before its earliest sink, and a launch path out of a sink below that has less than 0.15 ns of setup slack does not lose any (the round's worst setup slack is an artefact path, so the bound on it holds nothing: in trial r49 a lengthened skew cell above ``u_reg_bridge.core_addr[4]`` left its path into ``u_coef_ram[1]``'s clock gate at -0.080 ns at sign-off).
Its routing moves the branches it changes again: in trial r50, with 179 buffers smaller, a leaf buffer taken from ``buf_4`` to ``buf_2`` above ``u_mbist.addr_3[3]`` left its parent net to be routed again at 123 fF against 290 fF, and that register arrived 0.128 ns earlier than the round had timed it (``core_clk`` 0.663 ns at the slow corner).
A third round therefore runs the second round's script again, on the final extraction of the second round's views at both corners, with an early window of 0.45 ns.
Trial r52 (third round with the second round's 0.52 ns window) read ``core_clk`` 2.825 to 3.443 ns, 0.618 ns of skew, ``host_clk`` 0.529 ns and ``adc_clk`` 0.422 ns; trial r53 (0.45 ns, 265 moves) read 0.623 ns.
What remains is one early and one late group.
The earliest sinks are the equalizer's eight sample-operand registers (2.82 ns), whose launch paths into the partial sums hold the round's worst setup slack, so no move above them passes the launch bound.
The latest are ``u_pulse_ram[1]``'s branch (3.44 ns), behind a gate buffer that drives 414 fF to the SRAM's corner, with 0.22 ns of wire delay and 0.47 ns of slew at the next buffer.
The first ECO round therefore gives a clock net with one load whose slew there exceeds 0.4 ns at the slow corner, above a sink more than 0.55 ns after its clock's earliest, a ``buf_16`` halfway along its routed wire; on release 1.1's database it puts one, on that net.
With it, trial r55 read ``core_clk`` at 2.845 to 3.357 ns (0.512 ns) after the second round and 2.798 to 3.352 ns (0.555 ns) after the third, ``host_clk`` 0.546 ns and ``adc_clk`` 0.409 ns, and run r56, ``make signoff`` from an empty build, made the same layout byte for byte (record of runs r48 to r56).

The third round's own routing moves the branches it changes, and nothing after it corrected that: in run r66 (commit 4aa1ef2) it read ``core_clk``'s latest sink at 3.530 ns and the equalizer's tap operands at 3.05 ns, and the extraction of its layout read 2.833 to 3.556 ns, with ``adc_clk`` at 0.719 ns and ``host_clk`` at 0.650 ns of skew.
A clock round (``flow/7_5_clock.tcl``) therefore follows, on the final extraction of the third round's views at both corners.
It takes each clock's sinks into a window of 0.54 ns and ``core_clk``'s below 3.45 ns: first the sinks after the cap, then the early sinks up to the window below the latest, then the late sinks down to the window past the earliest, then the early ones again.
A move swaps the nearest clock delay cell above a sink for the next shorter or longer one, or sizes the nearest tree buffer up or down (a ``buf_2`` becomes a ``dlygate4sd1`` for a later clock), and is kept where the sink moves, the sinks below stay within the clock's span, the clock edge at them stays under 0.19 ns at the slow corner, and, for every register and SRAM below, the worst setup slack into and out of it keeps 0.03 ns and the worst hold slack 0.05 ns, or does not fall, in every mode at both corners.
Swaps between ``dlygate4sd1`` and ``dlygate4sd2``, which share their outline and nearly their pins, keep their wires and are tried first.
Port A's registers count with ``host_clk``, at their arrival in the function mode, which the launch path out of each gives.
The round then mends hold as the second round does, and routes again the nets whose cells changed.
Trial r68 ran it on run r66's third-round database: it read ``core_clk`` at 2.885 to 3.556 ns, ``host_clk`` at 2.774 to 3.313 ns and ``adc_clk`` at 1.505 to 2.019 ns in its session, and the extraction of its layout read 2.884 to 3.556 ns, 2.772 to 3.304 ns (0.532 ns) and 1.505 to 2.034 ns (0.529 ns).
The latest sinks, ``u_equalizer.z[0]`` to ``z[6]``, sit below ``dlygate4sd3`` cells that the clock tree stage gave them for setup (useful skew, 0.6 ns after the sample operands that launch into them), with 0.069 ns of setup slack, and no swap moves them: the next shorter cell takes 0.3 ns off.


Reset nets
~~~~~~~~~~

Timing-driven global placement meets the library's fanout limit of 8 on the reset nets with buffers, mostly ``buf_1`` in chains: on run r56's final layout, whose flow left the resets to them, the 3,183 reset and set pins of the flops read up to 1.790 ns of slew at the slow corner, 2,217 of them over 0.3 ns, behind up to nine buffers, with recovery at +2.02 ns and removal at +1.15 ns (``scripts/reset_slews.tcl``).
The repair stage therefore takes those buffers out of each reset net and builds the net again as a tree (``flow/reset_tree.tcl``): it groups the loads by eight, parts a group at any SRAM that lies between its loads before it halves it, moves a buffer that would stand in an SRAM or its halo to the nearest edge, and sizes the tree to 0.24 ns of slew and 0.18 pF at placement; the stage stops if a tree exceeds either.
A reset net that a pad drives straight keeps its buffers.
Runs r63 and r64 read 3,183 pins, the worst at 0.425 ns (``u_rst_host.stages[1]``, on its pad's net), 6 over 0.3 ns, at most seven buffers deep, with recovery at +3.85 ns and removal at +1.08 ns (records of runs r57 to r62 and of runs r63 and r64).

The placement that follows from the trees showed two flaws in the ECO rounds (run r61, record of runs r57 to r62).
First, a register of the largest size of its kind, ``u_reg_bridge.core_addr[0]``, drove 307 fF to its far loads with 0.81 ns of slew and missed setup into ``u_coef_ram[1]``'s clock gate by 0.040 ns: the first round had not reached its path, and the later rounds can only size cells.
The first round therefore gives every signal net whose driver has no larger size, whose edge at the slow corner is slower than 0.6 ns and whose driver pin has less than 0.3 ns of setup slack a ``buf_8`` beside the driver that takes over its loads (17 nets in run r63).
Second, ``core_clk`` came out at 0.603 ns: its latest sinks sat below a clock delay cell that the first round's useful-skew step had given them, with 0.24 ns of setup slack left, while the third round's early-branch moves, once routed again, took branches beside them up to 0.24 ns earlier than it had timed them.
Before the early-branch moves, the second and third rounds therefore take the delay cell nearest above a clock's latest sinks one step shorter while the clock spans more than 0.55 ns, where every sink below stays no earlier than the clock's earliest sink, setup into each register below keeps 0.1 ns or does not fall and hold out of each keeps the round's margin or does not fall; the early-branch moves then count from the latest sink that is left.
In run r63 the second round took ``clk_late21170`` above ``u_farrow.y[0]`` to ``y[6]`` from ``dlygate4sd1_1`` to ``buf_2`` (``core_clk``'s latest sink 3.423 to 3.363 ns in its session), the early-branch steps made 96 moves against r61's 289, and the final layout read ``core_clk`` at 2.829 to 3.349 ns (0.520 ns).

Idle
~~~~

Idle's standard-cell power is nearly all clock: in run r47 (3.402 mW) the cells of the tree that no clock gate stops drew 2.10 mW, their registers (mostly the FIFO pointer synchronizers, which must run) about 1.0 mW, and logic 0.06 mW.
A clock buffer's internal power at ``core_clk``'s rate hardly depends on its load: about 20 uW for a ``buf_16``, 10 uW for a ``buf_8`` and 5 uW for a ``buf_4`` in r47's idle workload, where 38 ``buf_16`` stood above the root gates, some of them driving 10 to 50 fF.
The first ECO round therefore takes each buffer that no gate stops (its cone of at most 400 sinks) the next size down, after the clock repeaters, and again while the rule holds: every sink below it keeps its clock slew under 0.19 ns at the slow corner, no sink of any clock leaves that clock's span from earliest to latest sink (the FIFO SRAMs' port A sinks left out), no sink below it ends more than 0.55 ns after its clock's earliest sink or, where one already did, later than it was (in trial r58 a branch at 3.69 ns, which its repeater then brought to 3.14 ns, had bounded the sizing, and the sized branches stayed latest at 3.53 ns), setup into a register below stays above 0.15 ns or does not fall, hold out of it stays above 0.1 ns or does not fall, and the worst setup slack, the total negative slack and the worst hold slack do not get worse.
Trial r49 (run r47's inputs to the first round) took 77 buffers smaller (five ``buf_16``, sixteen ``buf_8``, the rest ``buf_4``), and idle fell from 3.402 to 3.122 mW, 0.28 mW, at 13.9% of full-load read (22.420 mW); frozen read read 72.6% and write 18.0%.
The second and third rounds' smaller tree buffers above early branches (section Clock tree) cut full-load read further, to 21.98 mW in run r56, where idle reads 3.112 mW, 14.2%, 0.290 mW below run r47 and 0.259 mW below release 1.0 (3.371 mW); frozen read reads 72.9% and write 18.2%.
With the reset trees and the late-sink step (section Reset nets) the early-branch steps make fewer moves, and full-load read rises to 22.40 mW in run r63, nearly all of it in the read path's tree buffers (3.814 to 4.243 mW against r56); idle reads 3.064 mW (13.7%), frozen read 72.6% and write 17.9%.
