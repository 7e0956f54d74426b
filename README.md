# Sangjuro-RDC

Sangjuro-RDC is a PRML read/write channel chip for archival magneto-optical drives, in IHP SG13G2.
On read it takes 8-bit Kerr samples from an external ADC at up to 100 MS/s, resamples them to the bit rate with a cubic Farrow interpolator steered by a Mueller-Muller timing loop, equalizes them to PR(1,1) with an 11-tap LMS equalizer, and detects the bits with a 4-state Viterbi detector under the (1,7) constraint.
On write it turns channel bits into laser words from pulse-strategy tables.
The core runs at 137 MHz with nine 256x32 SRAMs inside a ring of 68 pads.

![Routed chip, run r13](runs/r13_routed.png)

The chip is not signed off.
The whole sign-off run on run r13 ends in SIGNOFF OPEN: 28 checks pass, among them slack in every mode and corner, clocks, electrical, DRC with seal ring and fill, LVS, antenna and IR drop, and the one open item is a fault of the command's top-layer check (below).
A release run of `make signoff` from an empty build (r14, commit dbbdc01) gave the same verdict with setup +0.077 ns and hold +0.011 ns.
Two targets that the command does not measure stay open: the frozen-read power share (75.3% against 75%) and core utilization (45.1% against 52%).

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock, setup WNS in every mode at the slow corner (5% OCV, 0.22 ns uncertainty), routed and extracted | 7.30 ns, 0 | +0.034 ns | sign-off on r13, d9881cc |
| Hold, every mode and corner | 0 | +0.013 ns | sign-off on r13, d9881cc |
| Placed WNS, same conditions, placement parasitics | -0.37 ns or better | +0.537 ns | r13, d9881cc |
| Instances, routed, without fill and pad ring | about 31,000 | 31,557 | sign-off on r13, d9881cc |
| Equalizer taps | 10 to 16 | 11 | r13, d9881cc |
| Cells at synthesis (with ABC buffers) | | 30,336 | sign-off on r13, d9881cc |
| Die, pads | square, 68 | 2,237.76 um square, 68 | r13, d9881cc |
| Core utilization, routed | 52% | 45.1% (open) | sign-off on r13, d9881cc |
| Read throughput (`bench_read_msps`) | 100.0 | 100.0 | sign-off on r13, d9881cc |
| Timing loop, phase update to error | 13 core cycles | 11 at most (model), assertion in `timing_loop` | unit bench, cc38caf |
| Flops behind clock gates | 90% | 92.9% (synthesized netlist) | `make clock-gating`, cc38caf |
| Idle power, share of full-load read | 15% | 13.3% | `make power` on r13, d9881cc |
| Write power, share of full-load read | 35% | 17.4% | `make power` on r13, d9881cc |
| Frozen-read power, share of full-load read | 75% | 75.3% (open) | `make power` on r13, d9881cc |
| No SRAM enabled without an access | none | wrapper assertions hold in every bench run, on RTL and both netlists | sign-off on r13, d9881cc |
| Insertion delay, skew of `core_clk` from its pad, slow corner | 3.5 ns, 0.6 ns | 2.41 to 2.79 ns, 0.39 ns | `make clock-tree` on r13, d9881cc |
| Skew of `adc_clk`, `host_clk` | 0.6 ns | 0.24 ns, 0.22 ns | `make clock-tree` on r13, d9881cc |
| Static IR drop per rail at full-load read | 1.6% (2% at 1.25 times) | 0.45% | sign-off on r13, d9881cc |
| Signals Metal1 to Metal5, grid TopMetal1 and TopMetal2 | | no signal wire above Metal5 | `make signal-layers` on r13, d9881cc |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 0 violations | 0 | `make tm2-spacing` on r13, d9881cc |
| LVS | no error | 24 of 24 items pass | sign-off on r13, d9881cc |
| DRC with seal ring and fill | no marker | none | sign-off on r13, d9881cc |
| Mutants caught, all modules and control logic | 85% and 70% | 26 of 30, 19 of 20 | sign-off on r13, d9881cc |
| Scan chains | shift through every chain | 2,696, 388 and 156 flops, bit for bit | `make scan-shift` on r13, d9881cc |

The power figures come from the testbench's four workloads on r13's final netlist with its extracted parasitics, at the typical corner (full-load read 21.56 mW of standard-cell power); the SRAMs' figures rest on their typical Liberty.
Rebuilding the clock tree took full-load read from 26.97 mW (r10) to 21.56 mW and idle under its budget, but frozen read fell in proportion, so its share stayed at 75.3%.
The core is 1,512 um square because the three upright pulse-strategy SRAMs on the east edge need 1,500 um, and the 19 pads on the south and west sides would not allow a core under 1,434 um in any case, where the routed cells and macros would fill 49% (see the specification, section Floorplan).

## Status

Closed:
- Specification, interface note, read-path note and review table (`doc/`).
- Bit-exact read-path model and the write model, with the test vectors they generate (`model/`, `tests/cases/`).
- Full RTL of every unit (`rtl/`), with SRAMs, clock gates and synchronizers behind wrappers.
- Self-checking testbench `rdc_chip_tb` with eleven runs, passing under the sign-off command, and unit benches under `tests/unit/`.
- Constraints for the `func`, `shift` and `mbist` modes (`constraints/`).
- Flow from synthesis through floorplan, pad ring, macro placement, power grid, scan insertion and stitching, placement, clock trees (own gate fields and trees), hold repair in the mbist mode and at the laser pins, routing, fill and GDS with seal ring, an ECO round against sign-off's parasitics, and `make signoff` (`flow/`, `Makefile`).
- Timing in every mode and corner, clock trees, electrical limits, DRC, LVS and antennas on run r13.

Open:
- Sign-off's top-layer item counts the 54 signal ports on the bond pads' TopMetal2 openings as signal wiring, which every padded chip has; it fails the same way with signoff 1.6d. `make signal-layers` stands in for it (`signoff/pending`, row marked 'tool:').
- Frozen-read power at 75.3% of full-load read, against 75%.
- Core utilization at 45.1% routed, against 52%, which the macro edges and the pad ring rule out with this pinout.
- The workload run checks the timing loop and taps against the model at one playback phase; a change to the bench's timing ahead of that read moves the phase, and the run then fails until the values are generated again with `model/workload_values.py`.
- Mutants 0, 19, 27, 28 and 95 survive; they need an SRAM fault or a core clock outside the specification to show at the pins.
Open items of the sign-off and of the own checks stand in `signoff/pending`.

RTL freeze is declared at commit cc38caf: the RTL last changed in 49c48ef, which moved the equalizer to 11 taps. Later RTL changes need a reason from a report, a review or a failing test.

## Running

The tools needed are the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT`).
`build/` may be a link to a cache folder.

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement and scan stitching with the floorplan and constraint checks, the sign-off command's early run on that database, and the tests that show the project's checks failing on broken inputs.

Other targets: `make place` (flow through detailed placement), `make gds` (through the GDS without the ECO round), `make eco-parasitics` (sign-off's extraction of those views), `make ECO=1 gds` (the ECO round and the final GDS), `make signoff` (all of these, then the whole sign-off and the own checks on the final views), `make check` (floorplan and constraint checks on the placed chip), `make own-checks` (four-state simulation, clock-gating share, workload power, TopMetal2 spacing, signal layers), `make clock-tree`, `make power`, `make check-tests`.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rdc_chip` is the top with its pads |
| `tb/` | chip testbench |
| `model/` | read-path and write models, vector generators |
| `tests/` | vectors (`cases/`), unit benches, tests of the project's checks |
| `constraints/` | SDC by mode |
| `flow/` | ORFS synthesis settings and the OpenROAD stages |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface, read path, verification, review |
| `runs/` | run table, run records and pictures |
