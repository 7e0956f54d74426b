import argparse
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import read_model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# name: channel and read settings
CASES = {
    "workload": dict(samples=6000, ratio=1.001, phase=0.3, gain=1.08,
                     offset=4.0, asymmetry=0.06, adapt=1, seed=11),
    "frozen": dict(samples=5000, ratio=0.9995, phase=0.7, gain=1.0,
                   offset=1.0, asymmetry=0.06, adapt=0, seed=12,
                   taps_from="workload"),
    "acquisition": dict(samples=5000, ratio=0.997, phase=0.55, gain=0.9,
                        offset=-6.0, asymmetry=0.10, adapt=1, seed=13),
    "fast": dict(samples=6000, ratio=1.003, phase=0.1, gain=1.05,
                 offset=2.0, asymmetry=0.06, adapt=1, seed=14),
    "drain1": dict(samples=650, ratio=1.0005, phase=0.2, gain=1.0,
                   offset=0.0, asymmetry=0.06, adapt=1, seed=15, data=160),
    "drain2": dict(samples=650, ratio=0.9995, phase=0.8, gain=1.0,
                   offset=0.0, asymmetry=0.06, adapt=1, seed=16, data=160,
                   after="drain1"),
    "long": dict(samples=20000, ratio=1.0008, phase=0.45, gain=1.03,
                 offset=3.0, asymmetry=0.08, adapt=1, seed=17),
    # the read-path note's pull-in record at an adc_clk of 18 ns with a
    # proportional shift of 1, for the loop latency check; unit bench only.
    # The loop does not lock on it with that shift, so the bench checks the
    # outputs cycle by cycle and no data.
    "slow_loop": dict(samples=1080, ratio=1.0135, phase=0.7, gain=1.0,
                      offset=0.0, asymmetry=0.0, adapt=0, seed=18, data=600,
                      preamble=322, adc_ps=18000, loop_config=0x9B1,
                      bench_only=True, no_data=True),
}

PREAMBLE_BITS = 320
POSTAMBLE_BITS = 96
# capture window that the chip-level procedure gives, see the read-path note
LEAD_DROPPED = 6
TAIL_ZEROS = 20
GATE_CYCLE = 20
FIRST_ARRIVAL = 26


def make_channel(name):
    case = CASES[name]
    rng = np.random.default_rng(case["seed"])
    samples = case["samples"]
    if "data" in case:
        data_bits = case["data"]
    else:
        bits_total = int(samples * case["ratio"])
        data_bits = bits_total - PREAMBLE_BITS - 2 - 24 - POSTAMBLE_BITS - 40
    bits, data = channel.record(rng, data_bits, case.get("preamble", PREAMBLE_BITS),
                                POSTAMBLE_BITS)
    # samples cover the record; the disc reads as space beyond it
    adc = channel.readback(bits, samples, case["ratio"], case["phase"],
                           asymmetry=case["asymmetry"], gain=case["gain"],
                           offset=case["offset"], seed=case["seed"] + 100)
    return adc, data, bits


def stimulus(samples, lead_dropped=0, tail_zeros=0, adc_ps=10000):
    """Per-cycle (read_gate, capture_on, arrival, data) of one read."""
    captured = list(samples[lead_dropped:]) + [0] * tail_zeros
    arrivals = channel.arrival_cycles(len(captured), adc_ps=adc_ps,
                                      first_cycle=FIRST_ARRIVAL)
    last = arrivals[-1]
    table = {cycle: value for cycle, value in zip(arrivals, captured)}
    rows = []
    for cycle in range(last + 400):
        rows.append((int(GATE_CYCLE <= cycle < last - 4),
                     int(GATE_CYCLE + 2 <= cycle < last - 1),
                     int(cycle in table), table.get(cycle, 0) & 0xFF))
    return rows


def detected_bits(outputs, read=-1):
    """Detected bits of one read, counted by its end marker."""
    reads = [[]]
    for o in outputs:
        if o["bit_valid"]:
            reads[-1].append(o["bit"])
        if o["end_valid"]:
            reads.append([])
    return reads[read - 1] if reads[-1] == [] else reads[read]


def check_bits(bits, data):
    sync = channel.SYNC_BITS
    for start in range(len(bits) - 24):
        if bits[start:start + 24] == sync:
            got = bits[start + 24:start + 24 + len(data)]
            errors = sum(a != b for a, b in zip(got, data)) + len(data) - len(got)
            return start, errors
    return None, len(data)


def run_case(name, loop_config, taps=None, lead_dropped=0, tail_zeros=0):
    """One read, after the read named in the case's "after" entry."""
    case = CASES[name]
    adc, data, _ = make_channel(name)
    loop_config = case.get("loop_config", loop_config)
    stim = stimulus(adc, lead_dropped, tail_zeros, case.get("adc_ps", 10000))
    if "after" in case:
        stim = stimulus(make_channel(case["after"])[0], lead_dropped,
                        tail_zeros) + stim
    model, outputs = read_model.run(stim, case["adapt"], loop_config, taps)
    bits = detected_bits(outputs)
    start, errors = check_bits(bits, data)
    return dict(adc=adc, data=data, stim=stim, model=model, outputs=outputs,
                bits=bits, sync=start, errors=errors)


def converged_taps(loop_config):
    """Taps of a workload read, the gain it reached folded into them."""
    result = run_case("workload", loop_config)
    model = result["model"]
    scale = model.gain / read_model.GAIN_RESET
    taps = [read_model.sat(int(round(t * scale)), 16) & 0xFFFF
            for t in model.taps]
    return taps + [0] * (16 - len(taps))


def write_lines(path, header, lines):
    with open(path, "w") as handle:
        handle.write(header + "\n")
        for line in lines:
            handle.write(line + "\n")


def bench_files(name, result, loop_config, folder):
    """Per-cycle stimulus and expected outputs for the unit bench."""
    os.makedirs(folder, exist_ok=True)
    rows = []
    for (gate, capture, arrival, data), out in zip(result["stim"], result["outputs"]):
        write = out["tap_write"]
        value = data | gate << 8 | capture << 9 | arrival << 10
        if write:
            value |= 1 << 11 | write[0] << 12 | write[1] << 16
        rows.append("%08x" % value)
    expect = []
    for out in result["outputs"]:
        value = (out["sample_pop"] | out["bit_valid"] << 1 | out["bit"] << 2
                 | out["word_valid"] << 3 | out["end_valid"] << 4
                 | out["end_bits"] << 5 | out["read_active"] << 11
                 | out["read_done"] << 12 | (out["z"] & 0x1FF) << 13
                 | (out["frac"] & 0x7FFFF) << 22
                 | out["capture_request"] << 41 | out["word_data"] << 64)
        expect.append("%024x" % value)
    header = "// generated by model/make_read_vectors.py --bench; do not edit"
    write_lines(os.path.join(folder, name + ".stim.hex"), header, rows)
    write_lines(os.path.join(folder, name + ".expect.hex"), header, expect)
    settings = [len(rows), CASES[name]["adapt"],
                CASES[name].get("loop_config", loop_config)]
    write_lines(os.path.join(folder, name + ".settings.hex"), header,
                ["%x" % v for v in settings])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", default=",".join(
        name for name, case in CASES.items() if not case.get("bench_only")))
    parser.add_argument("--loop-config", type=lambda v: int(v, 0),
                        default=read_model.LOOP_CONFIG_RESET)
    parser.add_argument("--lead-dropped", type=int, default=LEAD_DROPPED)
    parser.add_argument("--tail-zeros", type=int, default=TAIL_ZEROS)
    parser.add_argument("--bench", help="folder for unit bench files")
    parser.add_argument("--no-cases", action="store_true",
                        help="skip tests/cases")
    args = parser.parse_args()
    folder = os.path.join(ROOT, "tests", "cases")
    header = ("// generated by model/make_read_vectors.py --loop-config 0x%x "
              "--lead-dropped %d --tail-zeros %d; do not edit"
              % (args.loop_config, args.lead_dropped, args.tail_zeros))
    failed = 0
    taps_cache = {}
    for name in args.cases.split(","):
        case = CASES[name]
        taps = None
        if "taps_from" in case:
            taps = taps_cache.get(case["taps_from"])
            if taps is None:
                taps = converged_taps(args.loop_config)
                taps_cache[case["taps_from"]] = taps
        result = run_case(name, args.loop_config, taps)
        model = result["model"]
        latency = max(model.trace_latency) if model.trace_latency else 0
        cursor = max(range(read_model.EQ_TAPS),
                     key=lambda t: (abs(read_model.wrap(model.taps[t], 16)), -t))
        status = "ok" if result["errors"] == 0 and result["sync"] is not None else "FAIL"
        if case.get("no_data"):
            status = "no data"
        failed += status == "FAIL"
        print("%-12s samples %5d data %5d sync at %s errors %d bits %d "
              "loop latency %d cursor %d gain %04x offset %d taps %s %s"
              % (name, len(result["adc"]), len(result["data"]), result["sync"],
                 result["errors"], len(result["bits"]), latency, cursor,
                 model.gain, model.offset,
                 " ".join("%04x" % (t & 0xFFFF) for t in model.taps), status))
        if args.bench:
            bench_files(name, result, args.loop_config, args.bench)
        if args.no_cases or case.get("bench_only"):
            continue
        # the whole read as the chip-level bench captures it
        chip = run_case(name, args.loop_config, taps, args.lead_dropped,
                        args.tail_zeros)
        total = len(chip["bits"]) if name.startswith("drain") else 0
        base = os.path.join(folder, "read_" + name)
        write_lines(base + ".adc.hex", header,
                    ["%02x" % (v & 0xFF) for v in result["adc"]])
        write_lines(base + ".data.hex", header, ["%d" % b for b in result["data"]])
        info = [len(result["adc"]), len(result["data"]), case["adapt"],
                read_model.EQ_TAPS if taps else 0, args.loop_config,
                read_model.CURSOR, total]
        write_lines(base + ".info.hex", header, ["%x" % v for v in info])
        tap_lines = taps if taps else read_model.TAP_RESET
        write_lines(base + ".taps.hex", header, ["%04x" % t for t in tap_lines])
    print("%d passed, %d failed" % (len(args.cases.split(",")) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
