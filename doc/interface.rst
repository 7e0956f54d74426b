Sangjuro-RDC interface
======================

Sangjuro-RDC connects a magneto-optical drive controller to the drive's ADC and laser driver.
The controller reaches the chip over two 8-bit valid/ready links on ``host_clk``.
It sends register packets and channel bits, and it receives register read-back and detected bits.
This note states what is seen at the pins and in the registers, fully enough to write a testbench from.

Pins
----

All signal pins go through pad cells.
Inputs are sampled on the rising edge of their clock, and outputs change after the rising edge.

.. list-table::
   :header-rows: 1

   * - Pin
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - core clock, 137 MHz (7.30 ns)
   * - ``adc_clk``
     - in
     -
     - channel clock from the drive's synthesizer, up to 100 MHz, forwarded with the ADC data; it may stop while no read or write is active
   * - ``host_clk``
     - in
     -
     - host link clock, 50 MHz
   * - ``rst_core_n``, ``rst_chan_n``, ``rst_host_n``
     - in
     - async
     - active-low reset of the core, channel and host domains
   * - ``adc_data[7:0]``
     - in
     - ``adc_clk``
     - ADC sample, two's complement, valid 0.8 to 4.5 ns after the rising edge
   * - ``laser_clk``
     - out
     -
     - ``adc_clk`` forwarded to the laser driver
   * - ``laser_gate``, ``laser_lead[3:0]``, ``laser_trail[3:0]``, ``laser_level[1:0]``
     - out
     - ``laser_clk``
     - one laser word per channel bit
   * - ``host_rx_data[7:0]``, ``host_rx_valid``
     - in
     - ``host_clk``
     - controller to chip, byte and valid
   * - ``host_rx_ready``
     - out
     - ``host_clk``
     - chip accepts the byte
   * - ``host_tx_data[7:0]``, ``host_tx_valid``
     - out
     - ``host_clk``
     - chip to controller, byte and valid
   * - ``host_tx_ready``
     - in
     - ``host_clk``
     - controller accepts the byte
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - scan controls, held at 0 in functional use
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, out
     - each domain's clock
     - scan chains of the core, host and channel domains

A byte moves on a link at a rising edge of ``host_clk`` where both valid and ready are high.
The chip keeps ``host_tx_data`` and ``host_tx_valid`` stable while ``host_tx_ready`` is low.
The chip may lower ``host_rx_ready`` at any edge, and the controller keeps its byte until it is taken.

Host packets
------------

Every packet starts with a header byte.
Multi-byte values are sent least significant byte first.

Controller to chip (``host_rx``):

.. list-table::
   :header-rows: 1

   * - Header
     - Packet
     - Bytes after the header
   * - ``0x10``
     - register write
     - address, then 4 data bytes
   * - ``0x11``
     - register read
     - address
   * - ``0x20``
     - channel bits
     - length L, then L payload bytes

Chip to controller (``host_tx``):

.. list-table::
   :header-rows: 1

   * - Header
     - Packet
     - Bytes after the header
   * - ``0x91``
     - read data
     - address, then 4 data bytes
   * - ``0xA0``
     - detected bits
     - 4 bytes, one 32-bit word
   * - ``0xA1``
     - read end
     - one byte, the number of valid bits in the last ``0xA0`` word of the read

Channel bits and detected bits are NRZ levels: 1 is a mark and 0 is a space.
The first bit in time is bit 0 of the first byte, so a 32-bit word carries its first bit in bit 0.
A channel-bit packet carries a whole number of words, so L is a multiple of 4 from 4 to 64.

The chip handles a received packet as follows.

- A header that is not listed is dropped as one byte and sets ``bad_header``.
- A channel-bit packet whose L is 0, over 64 or not a multiple of 4 is read to its end, L bytes after the length, and dropped. It sets ``bad_length``.
- A channel-bit packet is stored only when the receive FIFO has room for all L/4 words, as counted on the host side, and the FIFO is not blocked. Otherwise its payload is read and dropped, and ``rx_overflow`` is set. The FIFO is blocked during MBIST, during a reset of the host or core domain, and from the end of a write until the receive FIFO has been emptied.
- A register read or write is passed to the register file. ``host_rx_ready`` stays low from the cycle after the packet's last byte until the register file has taken it, which takes at most 12 ``host_clk`` cycles. A register read also waits while two earlier read answers are unsent, so the bound holds for a read only while the controller takes read data. Register writes do not wait for answers.
- A register write has taken effect before the next packet's first byte is accepted.

Read data packets are answered in the order of the read requests.
Between packets, the chip sends a waiting read data packet before any further detected-bit packet.
A read data packet can therefore pass detected bits that were already in the transmit FIFO.
Detected-bit words and the read end packet leave in the order in which they were detected, and the read end packet follows the last word of its read.

``host_rx_ready`` is low while the host or core domain is in reset, and for 3 ``host_clk`` cycles after both are out of reset.
``host_tx_valid`` is low while the host domain is in reset.

Registers
---------

Registers are 32 bits wide at 8-bit addresses.
Unused bits read 0, and a read of an unused address returns 0.
Addresses ``0x00`` to ``0x0F`` live in the host domain, and the rest in the core domain.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x00``
     - ``LINK_STATUS``
     - R
     - 0
     - [0] ``rx_overflow``, [1] ``bad_header``, [2] ``bad_length`` (sticky), [4] ``rx_blocked`` (live)
   * - ``0x01``
     - ``LINK_CLEAR``
     - W
     -
     - a 1 clears the matching sticky bit of ``LINK_STATUS``; reads 0
   * - ``0x02``
     - ``RX_FREE``
     - R
     - 256
     - [8:0] free words in the receive FIFO, host-side count, 0 while blocked
   * - ``0x10``
     - ``ID``
     - R
     - ``0x52444301``
     - chip identifier
   * - ``0x11``
     - ``CONTROL``
     - RW
     - 0
     - [0] ``read_gate``, [1] ``write_gate``, [2] ``adapt_enable``
   * - ``0x12``
     - ``STATUS``
     - R
     - 0
     - see below
   * - ``0x13``
     - ``WRITE_WORDS``
     - RW
     - 0
     - [15:0] record length in 32-bit words, taken when ``write_gate`` rises
   * - ``0x14``
     - ``ZONE``
     - RW
     - 0
     - [1:0] zone for the pulse-strategy index, read as each mark is looked up
   * - ``0x15``
     - ``BAND``
     - RW
     - 0
     - [5:0] radial band for load and store
   * - ``0x16``
     - ``BAND_CMD``
     - W
     -
     - 1 loads the equalizer taps from band ``BAND``, 2 stores them to it, other values do nothing; reads 0
   * - ``0x17``
     - ``MEM_ADDR``
     - RW
     - 0
     - [7:0] word address, [10:8] memory (0 to 3 coefficient SRAMs, 4 lead, 5 trail, 6 power table)
   * - ``0x18``
     - ``MEM_DATA``
     - RW
     -
     - a write stores the word at ``MEM_ADDR``, a read returns it; either then adds 1 to ``MEM_ADDR[7:0]``, also when the access is refused
   * - ``0x19``
     - ``LOOP_CONFIG``
     - RW
     - ``0x9B4``
     - [3:0] proportional shift, 1 to 15 (0 is not allowed), [7:4] integral shift, [11:8] LMS step shift, taken when a read starts
   * - ``0x1A``
     - ``SAMPLE_COUNT``
     - R
     - 0
     - samples taken by the read path since ``read_gate`` last rose
   * - ``0x1B``
     - ``ADC_CYCLES``
     - R
     - 0
     - ``adc_clk`` cycles with the capture on since ``read_gate`` last rose, valid once ``read_done`` is set; a channel reset during a read restarts it
   * - ``0x1C``
     - ``TIMING``
     - R
     - 0
     - timing-loop frequency integrator, two's complement
   * - ``0x1D``
     - ``GAIN``
     - R
     - ``0x00003333``
     - [15:0] front-end gain, [31:16] front-end offset
   * - ``0x20`` + t
     - ``TAP`` t
     - RW
     - tap 1 ``0x4000``, others 0
     - [15:0] equalizer tap t, two's complement, 1.0 is ``0x4000``; t from 0 to ``EQ_TAPS`` - 1
   * - ``0x30``
     - ``MBIST_CMD``
     - W
     -
     - 1 starts MBIST; reads 0
   * - ``0x31``
     - ``MBIST_STATUS``
     - R
     - 0
     - [0] busy, [1] done, [2] refused, [3] pass, [14:4] fail per port
   * - ``0x40`` + p
     - ``MBIST_FAIL`` p
     - R
     - 0
     - [7:0] first failing address of port p, [8] valid

The loop arithmetic and the meaning of the gain and offset fields are given in the read-path note.

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``read_active``
     - read path running, from ``read_gate`` rising until the drain has finished
   * - 1
     - ``read_done``
     - the last read has drained and its read end packet is in the transmit FIFO; cleared when ``read_gate`` rises
   * - 2
     - ``write_active``
     - a write is in progress
   * - 3
     - ``write_done``
     - the last write sent all ``WRITE_WORDS`` words; cleared when ``write_gate`` rises
   * - 4
     - ``write_underrun``
     - the last write ran out of channel bits before its end; cleared when ``write_gate`` rises
   * - 5
     - ``write_reset``
     - the last write ended because the host or channel domain was reset; cleared when ``write_gate`` rises
   * - 6
     - ``tx_overflow``
     - detected bits were lost to a full transmit FIFO; cleared when ``read_gate`` rises
   * - 7
     - ``sample_overflow``
     - ADC samples were lost to a full sample FIFO; cleared when ``read_gate`` rises
   * - 8
     - ``band_busy``
     - a band load or store is running
   * - 9
     - ``band_refused``
     - the last band command or memory access was refused; cleared by the next accepted one
   * - 10
     - ``mbist_busy``
     - MBIST is running

MBIST ports p: 0 to 3 coefficient SRAMs, 4 to 6 lead, trail and power tables, 7 and 8 the receive FIFO's ports A and B, 9 and 10 the transmit FIFO's ports A and B.

Reading
-------

The controller raises ``read_gate`` to read a sector and lowers it at the end.
Only samples captured while the capture request, synchronized into the channel domain, is high enter the sample FIFO.
When the gate rises, the sample FIFO and the read path start empty, the timing loop, gain, offset and level tracking restart from their reset values, and the equalizer keeps its taps.
The read path takes one sample per core cycle at most and detects one bit per bit instant.

Every rise and fall of the gate reaches the channel domain, and the read path waits for the channel side to answer each.
A gate pulse shorter than that round trip still starts a capture, and a read ends only after its capture has stopped.

When the gate falls, the read path goes on until the sample FIFO is empty and every bit has left the pipeline.
The Viterbi path memory is then traced back from the best state, and the last partial word goes out as a detected-bit packet, followed by the read end packet.
A read that detected no bits sends only the read end packet, with a count of 0.
``read_done`` is then set and ``read_active`` cleared.
The next read delivers no bit of the previous one.

The gate may rise again before the drain has finished.
The previous read then ends as above, with its bits and read end packet, and the new read starts at once after it, so ``read_active`` stays set and ``read_done`` stays clear.
Its capture starts only then, and ``SAMPLE_COUNT`` and ``ADC_CYCLES`` count from there.

``read_msps`` is measured as ``SAMPLE_COUNT`` divided by ``ADC_CYCLES`` times the ``adc_clk`` period, after ``read_done``.
With no lost sample the two counts are equal.

With ``adapt_enable`` at 0, the equalizer taps, the level tracking, the gain and the offset keep their values, and only the timing loop moves.

Record format
-------------

The chip treats channel bits as data.
Our test records, and the model that makes them, use a preamble of 2T marks and spaces (``1100`` repeated), a 24-bit sync mark ``0x3C78F1``, sent from bit 0, then data and a postamble of 2T.
Data obey the (1,7) run-length constraint: every run of equal NRZ bits is 2 to 8 bits long.

Writing
-------

Before a write the controller loads the pulse-strategy tables through ``MEM_ADDR`` and ``MEM_DATA``, sets ``ZONE`` and ``WRITE_WORDS``, and preloads channel bits into the receive FIFO.
Raising ``write_gate`` starts the write.
A write started with the receive FIFO empty is active and waits for its first word.
The chip sends exactly ``WRITE_WORDS`` times 32 laser words, one per channel bit, and then sends the idle word.
A write with ``WRITE_WORDS`` at 0 ends at once with ``write_done``.

The laser word of each bit is formed from its run of equal bits.
A mark of length L, after a space of length P and before a space of length F, uses three table entries at these addresses:

.. list-table::
   :header-rows: 1

   * - Table
     - Address
     - Used bits
   * - lead (memory 4)
     - ``{ZONE[1:0], class(P), class(L)}``
     - [3:0]
   * - trail (memory 5)
     - ``{ZONE[1:0], class(F), class(L)}``
     - [3:0]
   * - power (memory 6)
     - ``{ZONE[1:0], class(P), class(L)}``
     - [1:0]

class(n) is n - 2 for n from 2 to 8, and 7 for any other n, 0 and 1 included.
P counts the space bits since the previous mark or since the record start, and F the space bits up to the next mark or the record end.

.. list-table::
   :header-rows: 1

   * - Bit
     - ``laser_gate``
     - ``laser_lead``
     - ``laser_trail``
     - ``laser_level``
   * - first bit of a mark
     - 1
     - lead entry
     - trail entry if L is 1, else 0
     - power entry
   * - other bits of a mark
     - 1
     - 0
     - trail entry on the last bit, else 0
     - power entry
   * - space bit, idle
     - 0
     - 0
     - 0
     - 0

The first laser word of a write leaves at most 2 us after ``write_gate`` rises, and the words then follow on consecutive ``laser_clk`` cycles.
``write_active`` clears, and ``write_done`` is set, after the last word has left.

A write ends early in three ways, and the idle word follows each:

- ``write_gate`` falls. The idle word is on the pins within 4 ``adc_clk`` cycles after the register write takes effect, at most 24 ``host_clk`` cycles after the last byte of the register write packet.
- The laser FIFO runs empty before the last word, because the receive FIFO ran dry. ``write_underrun`` is set.
- The host or channel domain is reset. ``write_reset`` is set. After a host reset, the words already on their way to the laser (at most 16) are still sent before the idle word.

A core reset also forces the idle word, within 3 ``adc_clk`` cycles after ``rst_core_n`` falls.
After every end of a write, the receive FIFO is emptied and stays blocked until ``write_gate`` is low.
The controller therefore sends the next record's channel bits only after it has seen ``write_active`` low and has lowered ``write_gate``.
A pulse-table access through ``MEM_DATA`` while ``write_active`` is set is refused: a write is dropped, a read returns 0, and ``band_refused`` is set.

Bands and taps
--------------

Band b keeps tap t in coefficient SRAM t mod 4 at address 4b + t div 4, in bits [15:0].
A store writes bits [31:16] as 0 and leaves the words that hold no tap as they were.
``BAND_CMD`` and writes to ``TAP`` are refused, with ``band_refused`` set, while ``read_gate`` or ``read_active`` is set.
A load or store takes at most 16 core cycles, and ``band_busy`` is set meanwhile.
A register write that comes during it waits until it ends.
Direct access to the coefficient SRAMs through ``MEM_DATA`` is always allowed outside MBIST, and a read path never uses them.

MBIST
-----

``MBIST_CMD`` starts a March C- test of all nine SRAMs, both ports of the two FIFO SRAMs included.
The start is refused, with ``refused`` set and nothing else changed, unless both gates are low, no read or write is active, and both FIFOs are empty.
While MBIST runs, ``read_gate`` and ``write_gate`` cannot be set, channel-bit packets are dropped with ``rx_overflow``, and register packets are served.
``MEM_DATA`` accesses and ``BAND_CMD`` are refused then, with ``band_refused`` set and a read returning 0, and a start while MBIST runs is ignored.
An accepted start clears ``done``, ``refused`` and ``pass``.
A host reset during MBIST does not stop it, and the FIFOs stay blocked until it ends.
MBIST ends within 60,000 core cycles with ``done`` set, ``pass`` set if no port failed, and both FIFOs empty.
It leaves every SRAM word at 0, so the pulse-strategy tables and bands must be loaded again afterwards.

Resets
------

Each reset is asserted asynchronously and released through a two-stage synchronizer in every domain that sees it.
A reset must be held low for at least 3 cycles of the slowest of ``core_clk``, ``adc_clk`` and ``host_clk`` (60 ns at nominal clocks), with the clocks running.
No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What the other domains see
   * - ``rst_core_n``
     - core-domain registers (``0x10`` and up), read and write paths, MBIST, every FIFO on both sides; ``LINK_STATUS`` keeps its flags
     - laser idle within 3 ``adc_clk`` cycles; ``host_rx_ready`` low; a register request in flight is lost and gets no answer; a packet being sent is finished
   * - ``rst_host_n``
     - host link and its sticky flags, receive and transmit FIFOs on both sides
     - a write in progress ends with ``write_reset``; detected bits in the transmit FIFO are lost and a read goes on; MBIST goes on
   * - ``rst_chan_n``
     - ADC capture, laser output, sample and laser FIFOs on both sides
     - laser idle at once; a write in progress ends with ``write_reset``; a read goes on without samples during the reset
