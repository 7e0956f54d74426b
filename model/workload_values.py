import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import make_read_vectors as vectors
import read_model


def stimulus(samples, adc_offset_ps, lead_dropped, tail_zeros):
    captured = list(samples[lead_dropped:]) + [0] * tail_zeros
    arrivals = channel.arrival_cycles(len(captured), adc_offset_ps=adc_offset_ps,
                                      first_cycle=vectors.FIRST_ARRIVAL)
    last = arrivals[-1]
    table = {cycle: value for cycle, value in zip(arrivals, captured)}
    rows = []
    for cycle in range(last + 400):
        rows.append((int(vectors.GATE_CYCLE <= cycle < last - 4),
                     int(vectors.GATE_CYCLE + 2 <= cycle < last - 1),
                     int(cycle in table), table.get(cycle, 0) & 0xFF))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--loop-config", type=lambda v: int(v, 0), default=0x9B4)
    parser.add_argument("--adc-offset-ps", type=int, default=6850)
    parser.add_argument("--lead-dropped", type=int, default=vectors.LEAD_DROPPED)
    parser.add_argument("--tail-zeros", type=int, default=vectors.TAIL_ZEROS)
    args = parser.parse_args()

    adc, _, _ = vectors.make_channel("workload")
    rows = stimulus(adc, args.adc_offset_ps, args.lead_dropped, args.tail_zeros)
    model, _ = read_model.run(rows, vectors.CASES["workload"]["adapt"], args.loop_config)
    timing = read_model.wrap(model.integ, 24) & 0xFFFFFFFF
    taps = ", ".join("16'h%04X" % (tap & 0xFFFF) for tap in model.taps)
    print("// model/workload_values.py --loop-config 0x%x --adc-offset-ps %d --lead-dropped %d --tail-zeros %d"
          % (args.loop_config, args.adc_offset_ps, args.lead_dropped, args.tail_zeros))
    print("localparam logic [31:0] WORKLOAD_TIMING = 32'h%04X_%04X;" % (timing >> 16, timing & 0xFFFF))
    print("localparam logic [15:0] WORKLOAD_TAPS [EQ_TAPS] = '{%s};" % taps)


if __name__ == "__main__":
    main()
