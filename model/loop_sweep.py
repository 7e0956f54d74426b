import argparse
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import make_read_vectors  # noqa: E402
import read_model  # noqa: E402

DATA_BITS = 1000
POSTAMBLE_BITS = 96
SLIP_ERRORS = 20                        # more wrong bits than this is a slip


# the read-path note's record and channel at 100 MS/s, from a random phase
def one_read(job):
    ratio, adapt, loop_config, preamble, seed = job
    rng = np.random.default_rng(seed)
    bits, data = channel.record(rng, DATA_BITS, preamble, POSTAMBLE_BITS)
    samples = int(len(bits) / ratio) + 40
    adc = channel.readback(bits, samples, ratio, rng.uniform(0.0, 1.0),
                           asymmetry=0.0, seed=seed + 7)
    stim = make_read_vectors.stimulus(adc)
    model, outputs = read_model.run(stim, adapt, loop_config)
    detected = make_read_vectors.detected_bits(outputs)
    start, errors = make_read_vectors.check_bits(detected, data)
    latency = max(model.trace_latency) if model.trace_latency else 0
    if start is None:
        outcome = "no sync"
    elif errors > SLIP_ERRORS:
        outcome = "slip"
    elif errors:
        outcome = "bit errors"
    else:
        outcome = "ok"
    return ratio, adapt, loop_config, preamble, outcome, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ratios", default="0.99,0.995,1.0,1.01,1.02,1.022,1.03")
    parser.add_argument("--adapt", default="0,1")
    parser.add_argument("--loop-configs", default="0x9b4")
    parser.add_argument("--random-fields", action="store_true",
                        help="draw the integral and LMS shifts at random, 8 to 14 and 8 to 15")
    parser.add_argument("--preamble", type=int, default=320)
    parser.add_argument("--channels", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    jobs = []
    for ratio in [float(r) for r in args.ratios.split(",")]:
        for adapt in [int(a) for a in args.adapt.split(",")]:
            for config in [int(c, 0) for c in args.loop_configs.split(",")]:
                for _ in range(args.channels):
                    value = config
                    if args.random_fields:
                        value = (config & 0xF) | int(rng.integers(8, 15)) << 4 \
                            | int(rng.integers(8, 16)) << 8
                    jobs.append((ratio, adapt, value, args.preamble,
                                 int(rng.integers(1 << 30))))
    with Pool(args.jobs) as pool:
        results = pool.map(one_read, jobs, chunksize=4)

    outcomes = ["ok", "bit errors", "slip", "no sync"]
    groups = {}
    for ratio, adapt, config, preamble, outcome, latency in results:
        key = (ratio, adapt, config & 0xF if args.random_fields else config)
        group = groups.setdefault(key, dict.fromkeys(outcomes, 0))
        group[outcome] += 1
        group["latency"] = max(group.get("latency", 0), latency)
    print("preamble %d bits, %d data bits, %d channels per line, seed %d"
          % (args.preamble + 2, DATA_BITS, args.channels, args.seed))
    print("%-7s %-5s %-8s %5s %10s %5s %7s %7s"
          % ("ratio", "adapt", "config", "ok", "bit errors", "slip", "no sync", "latency"))
    for (ratio, adapt, config), group in sorted(groups.items()):
        label = ("kp %d" % config) if args.random_fields else ("0x%03x" % config)
        print("%-7.3f %-5d %-8s %5d %10d %5d %7d %7d"
              % (ratio, adapt, label, group["ok"], group["bit errors"],
                 group["slip"], group["no sync"], group["latency"]))


if __name__ == "__main__":
    main()
