Sangjuro-RDC read path
======================

The read path turns 8-bit Kerr samples into detected NRZ bits.
It takes at most one sample per core cycle from the sample FIFO, removes the offset and sets the gain, resamples to the bit rate with a cubic Farrow interpolator, equalizes to PR(1,1) and detects the bits with a 4-state Viterbi detector.
A timing loop of the Mueller-Muller kind steers the interpolator.
The detected bits are packed into 32-bit words for the transmit FIFO.

Every stage carries a valid bit and advances every core cycle.
Loop state (gain, offset, phase, frequency, taps, levels, path metrics) changes only on valid samples or bits.
At 100 MS/s about 73% of core cycles carry a sample, and the bit rate is within 3% of the sample rate, so the pipeline needs no backpressure beyond the sample FIFO.
This note gives the arithmetic to the bit.
The Python model (``model/read_model.py``) follows it register by register, and the unit bench compares the RTL with the model in every cycle.

Signal chain
------------

All values are two's complement unless marked unsigned.
A shift right is arithmetic and rounds toward minus infinity, a saturation clips to the range of the stated width.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Scale
   * - ADC sample ``x``
     - 8
     - ADC codes, a long mark reads about +80 at nominal gain
   * - offset
     - 16
     - ADC codes with 8 fractional bits
   * - gain
     - 16 unsigned
     - 1.0 is ``0x4000``
   * - front-end output ``y``
     - 8
     - a PR(1,1) level of 2 is 64
   * - interpolator coefficients ``C0`` to ``C3``
     - 12
     - twice the cubic coefficients
   * - phase ``frac``
     - 19
     - sample periods, 16 fractional bits
   * - frequency integrator
     - 24
     - sample periods per bit, 24 fractional bits
   * - interpolated sample ``s``
     - 8
     - as ``y``
   * - tap
     - 16
     - 1.0 is ``0x4000``
   * - tap as multiplied
     - 10
     - upper bits of the tap, 1.0 is 256
   * - equalizer product (not registered)
     - 16
     - output LSB / 64
   * - equalizer partial sum
     - 18, wraps
     - output LSB / 64
   * - equalizer output ``z``
     - 9
     - PR(1,1) levels -64, 0 and +64
   * - Mueller-Muller error ``e``
     - 10
     - as ``z``
   * - branch level
     - 13
     - as ``z``, 4 fractional bits
   * - branch metric
     - 7 unsigned
     - as ``z``
   * - path metric
     - 11 unsigned
     - modulo 2048

Front end
---------

The front end is a three-stage pipeline behind the sample FIFO.
The first stage registers the popped sample, the second forms ``d = 4x - (offset >> 6)`` in 11 bits, and the third multiplies by the upper 12 bits of the gain, ``p = d * (gain >> 4)``, in 24 bits.
The output ``y = sat8((p + 2048) >> 12)`` enters a four-entry queue in front of the interpolator.

The read path pops a sample only when the queue has room for everything already in flight, that is when the queue entries plus the valid front-end stages number fewer than four.
The interpolator takes up to one sample per cycle from the queue, so the queue stays nearly empty and the pop happens in the first cycle in which the FIFO shows a sample, as section ADC crossing of the specification requires.

Gain and offset adapt on the equalizer error of every bit while ``adapt_enable`` is 1 (section Decisions and adaptation).
With ``d`` the tentative PR(1,1) decision (-1, 0 or +1) and ``err = z - 64d``:

- ``offset += 4 err``, saturated to 16 bits.
- ``gain -= 4 d err``, when ``d`` is not 0, saturated to 0 to ``0xFFFF``.

Both act through the equalizer, whose cursor tap is fixed, so the gain loop sets the overall level and the LMS shapes the response around it.
The time constant is about 80 bits for the offset and 100 decided levels for the gain at the reset gain.

Interpolator and NCO
--------------------

The interpolator is a cubic convolution (Catmull-Rom) Farrow structure on a window of four front-end samples ``x[n-1]`` to ``x[n+2]``.
It interpolates between ``x[n]`` and ``x[n+1]`` at the fraction ``mu`` (8 bits, ``mu / 256``).
The coefficients depend only on the samples, so they are computed and registered in the cycle in which the sample enters the window:

- ``C0 = 2 x[n]``
- ``C1 = x[n+1] - x[n-1]``
- ``C2 = 2 x[n-1] - 5 x[n] + 4 x[n+1] - x[n+2]``
- ``C3 = -x[n-1] + 3 x[n] - 3 x[n+1] + x[n+2]``

The three Horner steps in ``mu`` are one pipeline stage each:

- ``h2 = C2 + ((C3 * mu) >> 8)``
- ``h1 = C1 + ((h2 * mu) >> 8)``
- ``s = sat8((C0 + ((h1 * mu) >> 8)) >> 1)``

The coefficients and ``mu`` travel with the steps, so a new window can load while the steps run.
Each step forms its product and its sum in one carry-save tree, as ``(256 C + p) >> 8``, which equals ``C + (p >> 8)`` for an integer ``C``.

The NCO holds ``frac``, the position of the next bit instant measured from ``x[n]``.
The window is full once four samples have entered it after the start of the read.
In each cycle:

- A bit instant lies in the current interval when the window is full and ``frac`` is below 1.0. The interpolator then issues it with ``mu = frac[15:8]``, or ``mu = 0`` when ``frac`` is negative, and ``frac`` advances by the bit period ``1.0 + (integrator >> 8)``.
- The window takes the next sample from the queue when the window is not yet full, or when the advanced ``frac`` is at least 1.0. In the second case ``frac`` drops by 1.0.
- In the same cycle a Mueller-Muller error, when one arrives, adds the proportional term to ``frac`` and the integral term to the integrator (section Timing loop).

When the bit rate is above the sample rate, the advanced ``frac`` can still be below 1.0 after a bit.
Then the window keeps its samples, which holds the sample FIFO, and the second bit of the interval is issued in the next cycle from the same window.
Since the bit period is at least 0.97, a third bit never falls in one interval, so every bit is delivered for bit-to-sample ratios from 0.97 to 1.03.
The hold costs one core cycle per doubled interval, at most 3% of the bits, against 27% idle core cycles at 100 MS/s.

Equalizer
---------

The equalizer is a transposed FIR with ``EQ_TAPS`` = 11 taps and the cursor at tap 1.
Tap 0 is the pre-cursor tap and sees the newest sample.
Each interpolated sample ``s`` is registered once at the equalizer input, and in the next cycle it is copied into the sample operand, which fans out to all eleven multipliers.
Each multiplier takes the sample operand and the tap operand ``tap[j] >> 6``, a copy of its tap's upper 10 bits.
In the cycle after the sample operand loads, the products ``p[j] = ((tap[j] >> 6) * s) >> 2`` are formed, the output is formed and the partial sums shift:

- ``z = sat9((p[0] + r[1] + 32) >> 6)``
- ``r[j] = r[j+1] + p[j]`` for j from 1 to 9, and ``r[10] = p[10]``

So the output for the sample at the cursor follows the arrival of the next sample by the input register, the operand copy, and one product with its add.
The partial sums are cleared when a read starts, and the taps are kept.

The tap operands must lag their taps by exactly one cycle, so that each product uses the tap of the cycle before the sum.
They load through one clock gate in the cycle after any tap load (an LMS update or a tap write), and all eleven load in the clear cycle of every read.
They reset to their taps' reset operands, 256 for tap 1 and 0 for the others.
A scan shift leaves the copies and the taps unrelated, and the clear cycle of the next read makes them agree again.
In frozen read the taps hold, so the copies load only in the clear cycle, and the multipliers' tap inputs hold still.

The taps adapt by sign-error LMS toward the PR(1,1) target.
The samples that each tap saw are kept in an 11-entry delay line ``q`` that shifts with the error of each output, so that ``q[j]`` is the sample that ``tap[j]`` weighted into that output.
The sign of ``err`` is registered with the shift, and the taps move in the next cycle:

``tap[j] -= sign(err) * (q[j] >> (k - 8))``, saturated to 16 bits, for every tap except 1 and 2.

The step shift ``k`` is ``LOOP_CONFIG[11:8]``, taken at the start of the read.
Values below 8 act as 8, so each tap needs only a three-level shifter.
A step shift of 9 moves a tap by about 1/512 of 1.0 per bit on a full-level sample.

Taps 1 and 2, the cursor and its post-cursor neighbour, never adapt.
A small phase shift of the samples can be copied by a pair of opposite changes on the taps either side of the cursor, so an unconstrained LMS and the timing loop share one direction in which the error does not change.
Noise then walks the pair along it until the cursor leaves tap 1.
With taps 1 and 2 fixed, the pre-cursor tap alone cannot copy a shift, and the timing loop alone sets the phase.
The cursor tap also carries the gain, which the front end sets.

The LMS waits for data.
On the 2T preamble the equalizer sees a single tone, whose phase any tap can turn, and the taps would drift with the timing loop within a few hundred bits.
The LMS therefore starts only after 127 outputs of the read and then at the first run of three equal bits, seen as two equal non-zero decisions in a row.
The first update uses the output after that pair.
A 2T pattern never contains one, and the sync mark does.
The delay line keeps shifting before that, so it is full when the LMS starts.

Decisions and adaptation
------------------------

A slicer makes a tentative decision for each output.
It keeps the last bit and whether its run has two bits yet:

- After a transition, the run continues (decision ``+1`` for a run of ones, ``-1`` for zeros), unless ``z`` is clearly on the other side (``z <= -32`` for ones, ``z >= 32`` for zeros), in which case the transition is undone.
- Otherwise the run continues when ``z >= 32`` for ones or ``z <= -32`` for zeros, and a transition (decision 0) is taken when it does not.

A plain ternary slicer would accept the sequence ``+1, -1`` that PR(1,1) with the (1,7) constraint cannot produce.
On the 2T preamble it lets the loop lock half a bit off, with every sample at about 45 and never a 0 decision, and the loop then slips when data begins.
The constrained slicer has no such lock point.

The slicer works on the registered output ``z``, in the cycle after the products and sum, and in the same cycle the Mueller-Muller error is formed from this and the previous output and registered:

``e = d[k-1] * z[k] - d[k] * z[k-1]``

The output and its decision are registered as well.
In the next cycle the error ``err = z - 64d`` updates the gain and offset, shifts the LMS delay line and registers the sign for the taps, and the branch metrics are formed.

Timing loop
-----------

The loop filter is proportional plus integral with gains as shifts, ``Kp = LOOP_CONFIG[3:0]`` and ``Ki = LOOP_CONFIG[7:4]``, both taken at the start of the read.
The registered error is applied in the next cycle, where both terms are added together with the NCO step:

- ``frac += (e << 10) >> Kp``
- ``integrator += (e << 16) >> Ki``

The sum wraps at 19 and 24 bits.
``TIMING`` reads the integrator sign-extended to 32 bits.
With the reset value the loop corrects about 4% of a phase error per bit.
The proportional shift must be 1 to 15, and 0 is not allowed (see the loop budget below).

We measure the pull-in with ``model/loop_sweep.py`` on the record and channel of the interface note (2T preamble of 322 bits, sync mark, (1,7) data, PW50 1.25 bits, nominal gain, no offset or asymmetry, 2.5 codes RMS of noise), random sampling phases, the reset ``LOOP_CONFIG`` and reset taps, 250 channels per ratio and setting of ``adapt_enable``.
The output is kept in ``runs/model_loop_sweep.txt``.

- From 0.995 to 1.022 the loop locks within the preamble from the reset integrator, and none of 3,000 records was lost.
- At 0.99, 3 records in 250 slip one bit in the data with ``adapt_enable`` at 1, and none is lost with it at 0.
- At 1.03, 6 in 250 have bit errors with ``adapt_enable`` at 0, and 2 in 250 are lost with it at 1 (one slip, one with bit errors).

Below 0.99 the pull-in takes longer than that preamble.
At 0.98 with a preamble of 3,002 bits, all 150 records were read with ``adapt_enable`` at 0.
With ``adapt_enable`` at 1 the gain, offset and level adaptation run on the preamble while the phase still rotates, and the loop does not pull in there (78 of 150 records never showed the sync mark).
At 0.97 the loop does not lock from reset.

The loop must close within 13 core cycles, counted from the cycle in which a phase update is applied to the cycle in which the error of the first updated sample to reach the cursor is applied.
The bound holds for a proportional shift from 1 to 15.
The updated sample reaches the cursor when the next bit sample enters the equalizer.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - phase accumulator and loop filter
     - 1
   * - wait for the first updated bit instant
     - 0 to 2
   * - next bit instant
     - 1 to 3
   * - Horner steps of the next bit sample
     - 3
   * - equalizer input, operand copy, products and sum
     - 3
   * - slicer and Mueller-Muller error
     - 1
   * - total
     - 9 to 13

The two waits depend on the pattern of valid cycles and on the bit-to-sample ratio, and together they may take 4 cycles.
With ``|e|`` at most 511, a proportional shift of 3 or more keeps every correction below one sample period.
A shift of 1 or 2 can move the phase by up to four or two sample periods, and a shift of 0 by up to eight, after which the first updated bit waits for the window to take that many samples.
An assertion in ``timing_loop`` checks every update against 13 cycles.
It counts only the cycles in which the interpolator queue holds a sample, since in each of them the window takes a sample or issues a bit.
A cycle with the queue empty waits for the input, so the assertion leaves out every such cycle, whatever the ``adc_clk`` and during a channel reset, and the two waits in the table count only the cycles with a sample queued.
At 100 MS/s the model, which counts the same way, sees at most 11 cycles over the read cases and over the sweep above, and at most 12 over shifts 1 to 4 with random integral shifts (8 to 14) at ratios 0.97 to 1.03, which leaves 1 spare.
With a shift of 0 it sees 13 over that sweep, with none spare, and a correction of up to eight sample periods can hold the first updated bit for eight queued samples, which takes the count past 13, so 0 is not allowed.

Viterbi detector
----------------

The detector works on PR(1,1) with NRZ bits, one output ``z`` per bit.
Its state is the last two bits.
The (1,7) constraint forbids runs of one bit, so state 01 must be followed by 11, state 10 by 00, and the trellis has six branches, named by three bits (``b[k-2] b[k-1] b[k]``): 000, 001, 011, 111, 110 and 100.

Each branch has its own level.
The levels start at -64 (000, 100), 0 (001, 110) and +64 (011, 111) and follow the signal, which takes up the mark asymmetry and what the equalizer leaves.
The branch metric is ``min(|z - (level >> 4)|, 127)``, registered in the stage after the slicer.

Add-compare-select takes one cycle.
State 00 chooses between 00 (branch 000) and 10 (branch 100), state 11 between 11 (111) and 01 (011), and states 01 and 10 have one predecessor.
A branch from the other state wins only if its sum is strictly smaller, compared modulo 2048.
With a branch metric of at most 127 and every state reachable in three steps, the metrics spread by less than 400, well inside half the range.

The survivors are kept by register exchange, 24 bits per state.
In the cycle after each step the best state, whose metric is smallest (ties go to the lower state number, 00, 01, 10, 11), is registered together with the oldest bit and the bits six to eight steps back of every survivor.
Choosing the state and using its bits do not fit in one cycle together, so they are used one cycle later.
Once 23 bits are stored, each step sends out the oldest bit of the best survivor, the bit 23 steps back, and the flush at the end of a read sends the last 23.
At read start the path metrics are 0, the slicer stands in a run of 0s that has two bits, and the previous output and decision of the first Mueller-Muller error are 0.
The level of a branch moves by 1/32 of the difference toward the output that the best survivor decided six bits earlier, ``level += ((z << 4) - level) >> 5``, once nine bits have been stored since ``adapt_enable`` last rose, and while it is 1.
The delay line that feeds it stops while adaptation is frozen.

Drain and end of a read
-----------------------

The channel capture follows a capture request from the read path, not ``read_gate`` itself.
While the read path is idle and the channel side has answered, the request changes at the same edge as ``read_gate``, so the capture of a read starts and stops as the gate does.
The request falls only once the synchronized ``capture_on`` has risen, or while the core side of a channel reset is low, so a gate pulse shorter than the round trip through the channel domain still captures.
The release flag ``chan_release`` rises one edge after the core side leaves the reset, and the channel side leaves it only after that, so a request still high at that edge waits for the capture that it starts, and one that fell before it starts none.

The read path drains when the request is 0, ``capture_on`` has been 0 for a cycle, the sample FIFO shows no sample and every stage is empty.
The extra cycle covers the last sample's write pointer, which crosses in its own synchronizer and can arrive one cycle after ``capture_on`` falls.
The samples left in the window give no further bit, because their bit instants need later samples.
The Viterbi detector then sends the bits stored in the survivor of the last best state, one per cycle, oldest first, so the read delivers exactly one bit per equalizer output.
``read_packer`` sends the last partial word, first bit in bit 0 and the rest 0, and in the next cycle ``end_valid`` with ``end_bits``: the bits in the last word, 32 if the read ended on a full word, 0 if it detected no bit.
``read_done_pulse`` follows one cycle later and ``read_active`` falls with it.

.. list-table::
   :header-rows: 1

   * - State
     - Leaves when
   * - idle
     - ``read_gate`` is 1; the loop state is cleared in the first cycle of run
   * - run
     - drain condition above
   * - flush
     - no survivor bit is left
   * - pack, word, end, done
     - one cycle each: ``read_packer`` takes the last bits, the last word leaves, ``end_valid``, ``read_done_pulse``

A rise of ``read_gate`` before the read has ended is held.
The request then falls once answered, the read drains as above, and done goes straight to run for the new read, with the clear cycle, a new request and no ``read_done_pulse``.
``read_active`` so stays 1 between the two reads, and ``read_done`` stays 0.

The read root clock gate opens while ``read_gate`` or ``tap_write`` is 1, the read path is not idle, or the core domain is in reset.
Only the state register, the clear flag, the capture request, its answer and the release flag run on the free clock.
``LOOP_CONFIG`` is taken in the first cycle of a read and holds for the whole read.
Inside, every register group has a local gate: the pipeline stages and delay lines by their valid bits, the taps by tap writes and LMS updates, the gain, offset and levels by ``adapt_enable`` and the valid bit of their stage.
The LMS delay line is gated by ``adapt_enable``, so with adaptation frozen the LMS logic sees no change.

Reset values
------------

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Meaning
   * - ``LOOP_CONFIG``
     - ``0x9B4``
     - ``Kp`` 4, ``Ki`` 11, LMS step shift 9, taken at each read start
   * - ``GAIN``
     - ``0x00003333``
     - gain 0.8, offset 0; restored at every read start
   * - ``TAP`` 1
     - ``0x4000``
     - cursor 1.0
   * - other ``TAP``
     - 0
     -
   * - ``TIMING``
     - 0
     - restored at every read start

Test vectors
------------

``model/make_read_vectors.py`` writes the read cases of the testbench (``tests/cases/read_NAME.*``) and, with ``--bench``, the per-cycle files of the unit bench.
It builds each record (preamble of 322 bits of 2T ending on ``11``, sync mark, (1,7) data with runs of 2 to 8 bits, 96 bits of 2T postamble) and reads it back through ``model/channel.py``.
The readback is the sum of the mark edges through a Gaussian step of PW50 1.25 bits, marks are widened by the asymmetry, and gain error, offset, noise of 2.5 codes RMS, a bit-to-sample ratio and a starting phase are applied before 8-bit quantization.

.. list-table::
   :header-rows: 1

   * - Case
     - Samples
     - Ratio
     - Gain, offset, asymmetry
     - Settings
   * - ``workload``
     - 6000
     - 1.001
     - 1.08, +4, 6%
     - adaptation on, reset taps
   * - ``frozen``
     - 5000
     - 0.9995
     - 1.00, +1, 6%
     - adaptation off, converged taps
   * - ``acquisition``
     - 5000
     - 0.997
     - 0.90, -6, 10%
     - adaptation on, reset taps
   * - ``fast``
     - 6000
     - 1.003
     - 1.05, +2, 6%
     - adaptation on, reset taps
   * - ``drain1``, ``drain2``
     - 650 each
     - 1.0005, 0.9995
     - 1.00, 0, 6%
     - two reads in a row, 160 data bits each
   * - ``long``
     - 20000
     - 1.0008
     - 1.03, +3, 8%
     - adaptation on, reset taps

The unit bench has one more case, ``slow_loop``: 1080 samples of the pull-in record of the timing loop section (600 data bits, nominal gain, no offset or asymmetry) at a ratio of 1.0135, with ``adc_clk`` at 18 ns, adaptation off and ``LOOP_CONFIG`` 0x9B1 (proportional shift 1).
The loop does not lock on it with that shift, so it has no data check and no testbench files; the bench compares every cycle with the model, and the loop-latency assertion must not fire.

The converged taps of ``frozen`` come from a model run of ``workload``, with the gain that run reached folded into them, because a frozen read keeps the reset gain.
The model detects every data bit of every case.
It also does so with eight other seeds and starting phases per case at noise of 2.5, 5.5 and 7 codes RMS, and with up to 16 of the first samples dropped, which covers the uncertain start of capture at the chip level.

For the unit bench the model turns the samples into core cycles as in section ADC crossing of the specification, with ``adc_clk`` at 10 ns (18 ns in ``slow_loop``), 3.1 ns after ``core_clk``, and the sample shown in the cycle after the second synchronizer edge that follows its write.
``NAME.stim.hex`` holds per core cycle the read gate, the capture state, a sample arrival with its data and any tap write, and ``NAME.expect.hex`` holds per cycle the pop, the detected bit, the word and end marker, the status, the equalizer output and the phase.
The bench keeps its own sample FIFO, drives ``read_path`` from these files and compares every cycle.
Its ``drain2`` run contains ``drain1`` and ``drain2`` back to back.

The drain count in line 6 of the info file covers the whole read as the testbench captures it.
The model assumes that the first 6 samples are lost before the read gate reaches the channel domain and that 20 samples of 0 are captured after the last one before the read gate falls there (``--lead-dropped``, ``--tail-zeros``).
These are the counts that the chip shows with the testbench's clock phases and register timing, in every read of the testbench runs.
The count of ``drain2`` assumes that ``drain1`` ran just before it.
