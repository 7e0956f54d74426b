import math

import numpy as np

SYNC_MARK = 0x3C78F1
SYNC_BITS = [(SYNC_MARK >> i) & 1 for i in range(24)]


def constrained_data(rng, count, first_bit):
    """Random NRZ data whose runs are 2 to 8 bits long."""
    bits = []
    level = first_bit
    while len(bits) < count:
        bits.extend([level] * int(rng.integers(2, 9)))
        level ^= 1
    bits = bits[:count]
    # the last run must not be cut below 2 bits
    if len(bits) >= 2 and bits[-1] != bits[-2]:
        bits[-1] = bits[-2]
    return bits


def record(rng, data_bits, preamble_bits=320, postamble_bits=96):
    """Preamble, sync mark, data and postamble as NRZ bits.

    The preamble ends on 11 so that the first 1 of the sync mark extends a
    run and the record keeps the (1,7) constraint.
    """
    preamble = ([1, 1, 0, 0] * (preamble_bits // 4 + 1))[:preamble_bits]
    if preamble[-1] == 0:
        preamble += [1, 1]
    data = constrained_data(rng, data_bits, 1)
    tail_start = 1 - data[-1]
    postamble = ([tail_start] * 2 + [1 - tail_start] * 2) * (postamble_bits // 4)
    return preamble + SYNC_BITS + data + postamble, data


def readback(bits, samples, ratio, phase, pw50=1.25, asymmetry=0.06,
             amplitude=80.0, gain=1.0, offset=0.0, noise=2.5, seed=1):
    """ADC samples of the MO readback of an NRZ bit sequence.

    Bit k spans [k, k+1) in bit periods, and PR(1,1) samples fall on the bit
    boundaries.  Sample i is taken at phase + i * ratio bit periods, where
    ratio is the bit rate over the sample rate.  Marks are widened by the
    asymmetry, in bit periods, half at each edge.
    """
    rng = np.random.default_rng(seed)
    sigma = pw50 / (2.0 * math.sqrt(2.0 * math.log(2.0)))
    times = phase + ratio * np.arange(samples)
    level = -np.ones(samples)
    runs = []
    start = None
    for k, bit in enumerate(list(bits) + [0]):
        if bit and start is None:
            start = k
        if not bit and start is not None:
            runs.append((start - asymmetry / 2.0, k + asymmetry / 2.0))
            start = None
    scale = 1.0 / (sigma * math.sqrt(2.0))
    erf = np.vectorize(math.erf)
    for begin, end in runs:
        near = (times > begin - 8.0) & (times < end + 8.0)
        if not near.any():
            continue
        t = times[near]
        level[near] += erf((t - begin) * scale) - erf((t - end) * scale)
    # past the record end the disc reads as space
    analog = amplitude * gain * level + offset + rng.normal(0.0, noise, samples)
    return [int(v) for v in np.clip(np.rint(analog), -128, 127)]


def arrival_cycles(samples, adc_offset_ps=3100, core_ps=7300, adc_ps=10000,
                   first_cycle=0):
    """Core cycle in which each sample first shows at the sample FIFO output.

    Sample i is captured at adc edge i + 1 and written at edge i + 2; the
    write pointer passes two core stages and the sample shows in the cycle
    that follows the second stage's edge.
    """
    cycles = []
    for i in range(samples):
        written = adc_offset_ps + adc_ps * (i + 2)
        first_edge = -(-written // core_ps)
        cycles.append(first_cycle + first_edge + 1)
    return cycles
