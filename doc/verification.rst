Sangjuro-RDC verification
=========================

The chip is verified at its pins by one self-checking testbench, ``rdc_chip_tb``.
It acts as the drive controller on the two host links, plays ADC samples from the read vectors, and watches the laser outputs on every ``laser_clk`` cycle.
It knows the chip only through the interface note and the read-path note, and it never looks inside the design.
Each run is chosen by ``+test=NAME`` and ends with ``BENCH PASS`` or ``BENCH FAIL``, and ``+seed=N`` changes its random choices.

Clocks and sampling
-------------------

``core_clk`` takes its period from ``+period_ns`` and rises first at half a period.
``adc_clk`` (10.0 ns) rises first at 1.3 ns and ``host_clk`` (20.0 ns) at 2.9 ns.
Host inputs change 2 ns after ``host_clk`` rises, ``adc_data`` 2 ns after ``adc_clk`` rises, and outputs are sampled 1 ns before the next rising edge of their clock.

The 7.3 ns and 10 ns periods share a 0.1 ns grid, so over 100 core cycles every phase between the two clocks occurs, and no choice of phases keeps all edges 0.5 ns apart.
We place the phases halfway between grid points, so the closest rising edges of ``core_clk`` and either other clock are 0.05 ns apart and never coincide.
The bench checks this on every edge and prints the smallest gap seen.
``adc_clk`` and ``host_clk`` edges stay 1.6 ns apart.

Monitors
--------

These checks run in every test:

- A byte moves when valid and ready are high at a ``host_clk`` edge. ``host_tx_data`` and ``host_tx_valid`` must hold while ``host_tx_ready`` is low.
- ``host_rx_ready`` must be low while ``rst_host_n`` or ``rst_core_n`` is low and at the first three ``host_clk`` edges after both are high. ``host_tx_valid`` must be low while ``rst_host_n`` is low.
- Every byte on ``host_tx`` is parsed. An unknown header, a read answer with no request pending or for another address, detected bits outside a read and a word after the read end packet all fail.
- ``laser_clk`` must follow ``adc_clk``. The laser word must be idle unless a record is expected. During a record each word is compared with the expected word from the first non-idle word on, and the laser must be idle after the record.
- Every wait has a time limit, and the run as a whole stops at 3 ms.

Reads
-----

A read case sets ``LOOP_CONFIG`` and the taps, raises ``read_gate`` and plays the samples from the next ``adc_clk`` edge after the register write's last byte.
After the last sample ``adc_data`` goes to 0 and ``read_gate`` is lowered.
The read end packet must arrive, and the ``STATUS`` read that follows it must show ``read_done`` set and ``read_active``, ``tx_overflow`` and ``sample_overflow`` clear.
The detected stream is searched for the sync mark, and the bits after it must equal the data file.
The read end count must be 1 to 32 after any word, and the bits of the last word above the count must be 0.
The largest tap must sit at the cursor given in the info file, and with adaptation frozen every loaded tap must read back unchanged.
When a case expects the reset taps and an earlier read of the same run has adapted them, the reset taps are written back first.

After ``read_workload`` the bench also checks ``TIMING`` and every tap to the bit against the values of ``model/read_model.py``.
These values depend on the core cycle in which each sample arrives, because the timing loop's update latency follows that pattern.
The bench plays this read from an ``adc_clk`` edge 5.25 ns after the last ``core_clk`` edge, so the first kept sample is written 4.95 ns after one.
The model reproduces this with the capture window of the read-path note and ``channel.arrival_cycles`` at ``adc_offset_ps`` 6850, and gives ``TIMING`` ``0xFFFFBF60`` and the taps held in the bench, as printed by ``model/workload_values.py``.
The run fails when the playback starts at another phase, since the values then no longer apply.

Writes
------

The bench computes the laser word of every channel bit from the pulse-strategy rules and checks that the write vectors agree with it.
So it can also check its own random records, with runs of 1 to 9 bits and random tables.
Tables are loaded through ``MEM_ADDR`` and ``MEM_DATA``, and only words that differ from those already written are sent.
A record longer than the receive FIFO is streamed by credit read from ``RX_FREE``.
The first laser word must appear within 2 us, plus 12 ``host_clk`` cycles for the register write, after the ``CONTROL`` write.
After every write the bench checks the status bits, ``RX_FREE`` at 0 and ``rx_blocked`` set while ``write_gate`` is high, and both released once it is low.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - ``read_workload`` with adaptation on and ``host_tx_ready`` low in 10% of cycles. Data bits, read end, taps. ``TIMING`` and every tap equal to the model's values. ``SAMPLE_COUNT`` equals ``ADC_CYCLES`` and lies within the gate latency of the samples played. Prints ``FIGURE read_msps``.
   * - ``test=frozen``
     - ``read_frozen`` with adaptation off and all taps loaded. Data bits, taps unchanged, ``GAIN`` kept at its reset value.
   * - ``test=write``
     - ``write_basic`` with all three tables, streamed by credit. A pulse-table read and write during the write are refused (read returns 0, ``band_refused`` set, word kept). ``write_abort`` with ``write_gate`` cleared inside a mark (idle within 24 ``host_clk`` cycles of the packet's last byte, no status bit), then ``rst_core_n`` asserted inside a mark (idle within 3 ``adc_clk`` cycles, ``STATUS`` 0, ``RX_FREE`` 256), then the whole record again, which must start clean. ``write_underrun`` with half the record: words up to the underrun, then idle, ``write_underrun`` set, late words dropped with ``rx_overflow``, no resumption.
   * - ``test=idle``
     - Both gates off and ``STATUS`` polled every 2 us for 24 us. Nothing but read answers on ``host_tx``, laser idle, ``STATUS`` and ``LINK_STATUS`` 0. This run also gives the idle power activity.
   * - ``test=acquisition``
     - ``read_acquisition``, ``read_fast`` (bit rate 0.3% above the sample rate, every data bit delivered) and ``read_long`` (largest tap still at tap 1 after 20,000 samples).
   * - ``test=bands``
     - Taps stored to a band and found at address 4b + t div 4 of SRAM t mod 4, with ``MEM_ADDR`` counting up. A band written through ``MEM_DATA`` and loaded into the taps. During a read, ``BAND_CMD`` and ``TAP`` writes are refused with ``band_refused``, a coefficient SRAM write is accepted and clears it, and the taps and the band stay unchanged. An accepted load clears ``band_refused``.
   * - ``test=registers``
     - Reset values, unused addresses, field widths, read-only ``ID``. Back-to-back write and read packets (a write takes effect before the next packet, answers in order). A read answer passes detected bits held in the transmit FIFO, and the read's data stay exact. Receive credit to full, an oversize packet dropped at the byte rate with ``rx_overflow``, a register write right after it, bad header, bad lengths 0, 6 and 66 (payloads that look like register writes must not act), ``LINK_CLEAR`` per bit, and a host reset that clears the flags and the FIFO.
   * - ``test=mbist``
     - Start refused with a word in the receive FIFO, with detected bits in the transmit FIFO, and with ``write_gate`` on. A run with a host reset in the middle and another every 5 us until it ends, so that both passes see one, with gates that cannot be set, channel bits dropped and ``RX_FREE`` 0 throughout. Done and pass within 60,000 core cycles, every fail bit and ``MBIST_FAIL`` word 0, memories at 0, then a write and a read that both check exactly. A second run, whose start must clear ``done`` and ``pass``, passes again.
   * - ``test=resets``
     - Random inputs and resets before the first reset, then reset values and an access presented from the release. Each reset alone at 60 ns with an access right after it. Channel, host and all resets during a write (idle laser, ``write_reset``, clean FIFO). Host, channel and core resets during a read (the read ends with its read end packet, or after a core reset nothing more arrives and the registers are cleared). A host reset that cuts a register packet. Core and host resets swept in 9.1 ns steps over 290 ns from the last byte of a register write and a register read: an answer is either absent or right, a core reset leaves the register at 0, a host reset leaves the old or the new value, and the next access works.
   * - ``test=fifo``
     - Receive FIFO filled to 256 words, one packet over it dropped, then a 288-word record streamed by credit and checked on the laser. ``read_acquisition`` with ``host_tx_ready`` low for 400 of every 460 cycles, with no bit lost. ``read_workload`` played twice with ``host_tx_ready`` held low: ``tx_overflow`` set, the words kept are the first ones and exact, the read end packet follows. A read afterwards checks exactly.
   * - ``test=drain``
     - ``read_drain1`` then ``read_drain2`` with no reset between. Every data bit of both, read end counts, and the total bit count of each read equal to line 6 of its info file, so the second read holds no stale bit. Four reads of ``read_drain1`` with ``read_gate`` lowered inside the postamble while the samples go on, where every bit after the sync mark up to the last one detected must match the data and the 2T postamble, so the traceback at the end starts from the right state. ``read_frozen`` after them, when the LMS path holds record samples rather than the zeros that follow a full read, with every loaded tap unchanged. Two reads of ``read_drain1`` with ``host_tx_ready`` low until both have ended: the first read end packet must come after exactly the first read's words and before the second read's, and both reads check exactly.

Review cases
------------

The runs cover these cases of the design review:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - R1
     - ``test=write`` (write gate cleared and core reset inside a mark, next record clean), ``test=resets``
   * - R2
     - ``test=drain``, and the read end checks of every read
   * - R4
     - ``test=acquisition`` (``read_acquisition``, ``read_long``)
   * - R6
     - ``test=mbist``
   * - R7
     - ``test=registers``, ``test=fifo``
   * - S1
     - ``test=acquisition`` (``read_fast``)
   * - S2
     - ``test=write`` (abort and underrun with late data), ``test=resets`` (host and channel resets during a write)
   * - S3
     - ``test=acquisition`` (``read_long``)

R3, R5, R8, R9 and S4 concern the layout, timing and scan, and no testbench run covers them.

Core-level bench
----------------

``core_status_tb`` (``tests/unit/run_core_status.sh``) runs the chip's RTL at its pins with ``adc_clk`` periods the chip bench does not use, and checks the status registers and packets of the interface note.
CI runs it, and runs it again on the read path, register file, timing loop and core of commit 6070243, where every case must fail, ``chan_reset_read`` on the read path and core of commit b457872, where it must fail, and ``loop_slow_adc`` at 18 and 13.68 ns on the timing loop of commit 4aa1ef2, where it must fail.

.. list-table::
   :header-rows: 1

   * - Case
     - ``adc_clk``
     - Checks
   * - ``restart_drain``
     - 10 ns
     - ``read_gate`` raised again 0, 1, 2 and 4 host cycles after the controller sees ``host_rx_ready`` following the gate's fall: ``read_done`` clear and ``read_active`` set through the new read, no ``sample_overflow``, ``SAMPLE_COUNT`` equal to ``ADC_CYCLES``, one read end packet per read
   * - ``restart_slow``
     - 40, 45, 60 ns
     - the same, where the rise comes while the first read still runs: the first read end packet before the second gate falls
   * - ``short_read``
     - 80, 500, 1000 ns
     - gate pulses of about 11 host cycles: both counts equal at ``read_done`` and unchanged later
   * - ``chan_reset_read``
     - 10, 40, 500, 1000 ns
     - 16 reads, each with a channel reset of 60 ns or 3 ``adc_clk`` cycles plus 5 ns, and ``read_gate`` falling from inside the reset to 5 ``adc_clk`` cycles after it: counts unchanged 30 ``adc_clk`` cycles after ``read_done`` and one read end packet; the next read, of 94 ``adc_clk`` cycles, with ``SAMPLE_COUNT`` equal to ``ADC_CYCLES`` and not 0
   * - ``write_end_status``
     - 10 ns
     - 300 writes of 1 to 3 words with STATUS polled back to back: the first STATUS with ``write_active`` clear carries an end flag
   * - ``loop_slow_adc``
     - 10, 13.68, 16, 18, 20, 40 ns
     - six records at ratios 0.995 to 1.02, at 16 and 20 ns with every proportional shift 2 to 6 and integral shift 8 to 14, at 13.68 and 18 ns with every proportional shift 1 to 3 and integral shift 0 to 6: the loop-latency assertion never fires

The write case catches the one-cycle gap of commit 6070243 in 11 to 16 of its 300 writes, depending on the phase of ``core_clk``.
At 16 and 20 ns the assertion of commit 6070243 fired only at some clock phases, and at 40 ns it fired in the first read at every phase.
At 13.68 and 18 ns the assertion of commit 4aa1ef2, which counted the first empty cycle of every gap in the sample queue, fires with a proportional shift of 1.
CI also runs the 10 ns loop case with the loop budget cut to 10 cycles, where the assertion must fire.
The bench checks read end packets and counts but not the detected bits, and it keeps ``host_tx_ready`` high.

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
   * - ``floorplan-final``
     - ``scripts/check_floorplan.tcl``
     - final database
     - the floorplan targets, and at least 52% routed utilization
   * - ``mbist-final``
     - ``scripts/mbist_final_sim``
     - final netlist
     - every SRAM port passes MBIST
   * - ``ir``
     - ``scripts/ir_workloads``
     - final database and SPEF, with the dumps of ``power``
     - 2% on each rail at 1.25 times full-load read
   * - ``antenna-strict``
     - ``scripts/check_antenna_strict.py``
     - final GDS and database
     - Metal ratio 200 (220 may stand), every other antenna rule of the kit

The X-propagation run simulates the chip in Icarus with four-state logic.
A bench of its own drives only the pins. It holds the resets low for 400 ns with every clock running and releases them, and from 400 ns later it watches ``host_rx_ready``, ``host_tx_valid``, the laser outputs, ``scan_out`` and ``host_tx_data`` for 6 us.
Four register reads go over the host link in that time, and at least one must be answered, so that a stuck link cannot pass.
The netlist runs with the kit's cell models and the SRAM models with ``FUNCTIONAL`` defined.
The RTL run (``make xprop-rtl``) does not build today, because Icarus rejects a generate-loop index on the left of a continuous assignment in ``async_fifo`` and whole unpacked arrays assigned in ``equalizer`` and ``viterbi``.
Icarus also drops concurrent assertions, so only immediate ones are compiled.

The strict antenna check runs a copy of the kit's KLayout antenna deck, made at run time from the kit's own, on the final GDS with the SRAMs' and cells' own metal and gates.
In that copy a layer's metal counts towards a gate's ratio unless a diffusion, a driver or a diode, joins the gate through that layer or the ones below; the kit's deck credits a net with any diffusion that any metal joins, and OpenROAD's ``check_antennas`` sees no metal inside an SRAM.
Each gate over a limit is listed with the instance that holds it and, inside an SRAM, with the pin whose wires reach it, found in the SRAM's own cell of the GDS.
A metal ratio up to 220 against the technology LEF's 200 is listed as standing, a larger one fails, and so does any item of the deck's other rules.
``tests/checks/antenna_strict.sh`` runs it on small layouts: a gate under a Metal2 plate at ratio 300 fails, the same gate with a diode that Metal1 joins passes, one at 210 stands, and a gate under a Metal1 plate whose diode only Metal2 joins fails (the kit's deck passes it). CI runs that test; the check itself takes about 20 minutes on the chip at 3 threads (run r70) and runs only in ``make signoff``, beside sign-off.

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

The scan shift check (``make scan-shift``, under ``build/scan/``) runs on the final netlist in Verilator with the Liberty cell models and no delays.
It first traces each chain back from its ``scan_out`` pad through buffers to its ``scan_in`` pad, and every scan flop must lie on exactly one chain.
A bench of its own holds ``test_mode`` and ``scan_en`` high with the resets released and runs the three clock pins together at 40 ns.
It shifts 4096 zeros and then a marker followed by a pseudo-random pattern of 8192 bits, with a seed of its own for each chain.
The marker must appear on ``scan_out[k]`` after exactly the traced number of flops, and every following bit must equal the pattern.
A flop that took the new value of its scan input behind the clock tree would shorten the chain, so the length comparison also catches that race.
The test of this check reuses the netlist of the last ``make scan-shift`` and must refuse a copy with the host chain cut and one with a scan input swapped between the core and channel chains.

Mutants
-------

Sign-off's mutant item on r13 caught 26 of 30 mutants over all modules and 19 of 20 in control logic.
Five survived.
Three of them show only when an SRAM fails or at a macro pin, so they get tests outside the twelve runs, and two change nothing that the pins show within the interface note's clocks.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Answer
   * - 27
     - In ``mbist``, the fail register of port 0 (``u_coef_ram[0]``) never loads after the start, so a failure there leaves its fail bit, ``MBIST_FAIL`` 0 and ``pass`` as for a good SRAM.
     - The faulty SRAM test below, in which port 0 passes with the mutant.
   * - 95
     - In ``mbist``, the fail register of port 9 (``u_tx_fifo_ram`` port A) loads on every mismatch, so ``MBIST_FAIL`` 9 ends with the last failing address instead of the first.
     - The faulty SRAM test below, in which port 9 reports 0x35 instead of 0xA7 with the mutant.
   * - 19
     - In ``sram_2p`` of the receive FIFO, port A raises ``A_BIST_MEN`` in every cycle in which its BIST enable is high, idle cycles included.
     - The unit bench ``sram_bist_tb`` (``tests/unit/run_unit.sh sram_bist_tb rtl/sram_1p.sv rtl/sram_2p.sv tests/unit/sram_bist_tb.sv``) checks every macro enable against the read and write pins of its port. It fails at the idle cycles around the BIST accesses of port A.
   * - 0
     - In ``write_path``, a write may start in the cycle in which a pulse-table access through ``MEM_DATA`` is taken, instead of after that access.
     - None. The access is accepted in either case, because ``write_active`` is still low when it is taken, and it is done before the write's first table read. Only the start of the write moves by the three core cycles of the access, and only when the access arrives in the very cycle in which the channel side's end-of-write flags clear. The interface note allows 2 us for the start.
   * - 28
     - In ``write_path``, the credit limit of the output queue falls from five words to four.
     - None at the pins. The write path then advances on at most four of every five core cycles, which is 110 M words/s at 137 MHz. That is still above the 100 MHz of ``laser_clk``, so the laser FIFO never runs dry and every laser word stays the same.

The chip bench runs on the kit's SRAM models, which never fail, so no run can show 27 and 95.
19 changes an enable pin while the macro has neither a read nor a write, and the kit's model ignores such a cycle, so it costs only power.
Sign-off runs its benches on the kit's models, so it will keep listing these three as survivors.

Faulty SRAMs
~~~~~~~~~~~~

A bench of its own (``tests/mbist/mbist_chip_tb.sv``) drives only the pins.
It starts MBIST, polls ``MBIST_STATUS`` every microsecond until ``done``, reads ``MBIST_FAIL`` 0 to 10 and prints each port's result with its first failing address.
It also requires ``busy`` and ``refused`` low at the end, ``pass`` equal to no fail bit, every fail bit equal to the valid bit of its ``MBIST_FAIL`` word, and the end within 60,000 core cycles.
``scripts/mbist_final_sim`` runs it on a netlist with cell and pad models from the typical Liberty, or on the RTL, and fails when a port fails, a result line is missing, or the build or the run fails or times out.
``make mbist-final`` runs it on the final netlist with the kit's SRAM models.

``make mbist-faults`` (``tests/checks/mbist_final.sh``) runs the same bench on the RTL, or on a netlist given to it, with SRAM models of our own.
They wrap the kit's behavioral cores and take their faults from plusargs, one of each kind:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Fault
     - Ports that fail
     - First failing address
   * - ``u_coef_ram[0]``
     - bit 17 of word 0x5C stuck at 0
     - 0
     - 0x5C
   * - ``u_rx_fifo_ram``
     - address bit 3 of port A stuck at 1
     - 7
     - 0x08
   * - ``u_tx_fifo_ram``
     - address 0xA7 selects word 0x35, on both ports
     - 9 and 10
     - 0xA7

The stuck cell keeps its 0 through the first ascending write of 1s, so the ascending (r1, w0) element finds it.
The decoder fault fails first at 0xA7 in the ascending elements and last at 0x35 in the descending ones, which is what exposes mutant 95.
Port A's address fault folds every address with bit 3 low onto one with bit 3 high, so the first ascending read at 0x08 finds the 1 written through address 0x00.
The other seven ports must pass, and the same build must first pass every port with no fault placed.
The test expects exactly this table, so it also serves as the run of ``mbist_final_sim`` on a bad input.
