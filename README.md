# Sangjuro-RDC

Sangjuro-RDC is a PRML read/write channel chip for archival magneto-optical drives, in IHP SG13G2.
On read it takes 8-bit Kerr samples from an external ADC at up to 100 MS/s, resamples them to the bit rate with a cubic Farrow interpolator steered by a Mueller-Muller timing loop, equalizes them to PR(1,1) with a 12-tap LMS equalizer, and detects the bits with a 4-state Viterbi detector under the (1,7) constraint.
On write it turns channel bits into laser words from pulse-strategy tables.
The core runs at 137 MHz with nine 256x32 SRAMs inside a ring of 68 pads.

![Placed chip, run r08](runs/r08_placed.png)

The chip is not signed off.
The full flow runs from RTL to a routed, filled GDS with seal ring, and the first routed run (r09, from an earlier 12-tap netlist) met setup with extracted parasitics and had no router or antenna violation, but missed hold on 7 endpoints and the clock-tree limits; its sign-off misses are listed in its run record.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock, placed WNS in func at the slow corner (5% OCV, 0.22 ns uncertainty) | 7.30 ns, WNS -0.37 ns or better | +0.082 ns, TNS 0 | r08, cc38caf |
| Instances, placed (no fill; tree and hold buffers not yet in) | about 31,000 | 28,169 | r08, cc38caf |
| Equalizer taps | 10 to 16 | 11 | r08, cc38caf |
| Cells at synthesis (with ABC buffers) | | 30,359 | r08, cc38caf |
| Die, pads | square, 68 | 2,237.76 um square, 68 | r08, cc38caf |
| Core utilization | 52% | 42.8% placed (open) | r08, cc38caf |
| Read throughput (`bench_read_msps`) | 100.0 | 100.0 | sign-off bench, cc38caf |
| Timing loop, phase update to error | 13 core cycles | 11 at most (model), assertion in `timing_loop` | unit bench, cc38caf |
| Flops behind clock gates | 90% | 92.9% (synthesized netlist) | `make clock-gating`, cc38caf |
| Idle power, share of full-load read | 15% | 8.4% (estimate, below) | `make power`, cc38caf |
| Write power, share of full-load read | 35% | 12.0% (estimate) | `make power`, cc38caf |
| Frozen-read power, share of full-load read | 75% | 72.5% (estimate) | `make power`, cc38caf |
| No SRAM enabled without an access | none | wrapper assertions hold in all eleven bench runs | sign-off bench, cc38caf |
| Insertion delay, skew of `core_clk` | 3.5 ns, 0.6 ns | 3.01 to 4.15 ns, 1.14 ns (open) | `make clock-tree` on r09, 05bda5a |
| Static IR drop per rail at full-load read | 1.6% (2% at 1.25 times) | not measured yet (the run on r09 stopped on its feed points) | |
| Signals Metal1 to Metal5, grid TopMetal1 and TopMetal2 | | set in the flow, held by the floorplan check | r08, cc38caf |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 0 violations | 0 on the power grid | `make tm2-spacing`, de74148 |
| Seal ring and fill, DRC, LVS | no marker | seal ring and metal fill in the GDS; LVS passes; DRC fails on density only | sign-off on r09, 05bda5a |

The power figures come from the testbench's four workloads on the synthesized netlist, at the typical corner, without parasitics or a clock tree, so they are estimates until the final netlist and its parasitics are used.
Placed timing uses placement parasitics and ideal clocks.
The core is 1,512 um square because the three upright pulse-strategy SRAMs on the east edge need 1,500 um; at the synthesized area a 52% core would be about 1,407 um, which would take one SRAM off its edge (see the specification, section Floorplan).

## Status

Closed:
- Specification, interface note, read-path note and review table (`doc/`).
- Bit-exact read-path model and the write model, with the test vectors they generate (`model/`, `tests/cases/`).
- Full RTL of every unit (`rtl/`), with SRAMs, clock gates and synchronizers behind wrappers.
- Self-checking testbench `rdc_chip_tb` with eleven runs, passing under the sign-off command, and unit benches under `tests/unit/`.
- Constraints for the `func`, `shift` and `mbist` modes (`constraints/`).
- Flow from synthesis through floorplan, pad ring, macro placement, power grid, scan insertion and stitching, placement, clock trees, routing, fill and GDS with seal ring, with an ECO stage and `make signoff` (`flow/`, `Makefile`).

Open:
- Mutants: 25 of 30 caught in the draw over all modules (26 needed) and 19 of 20 in control logic. The five survivors change no pin in the specified use, and each is listed in `signoff/pending` with its reason.
- The clock tree misses its limits: `core_clk` insertion delay 3.01 to 4.15 ns (3.5 ns allowed) and skew 1.14 ns (0.6 ns allowed) in run r09.
- Hold on a few endpoints after routing, for the ECO round, which has not run yet.
- Metal and Activ density fill, the IR drop and a whole sign-off run on the 11-tap chip.
- Core utilization (43% placed against 52%).
- Sign-off's top-layer item counts the bond pads' TopMetal2 openings as signal wiring; `make signal-layers` stands in for it (no signal wire above Metal5 in r09).
Open items of the sign-off stand in `signoff/pending`.

RTL freeze is declared at commit cc38caf: the RTL last changed in 49c48ef, which moved the equalizer to 11 taps. Later RTL changes need a reason from a report, a review or a failing test.

## Running

The tools needed are the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT`).
`build/` may be a link to a cache folder.

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement and scan stitching with the floorplan and constraint checks, the sign-off command's early run on that database, and the tests that show the project's checks failing on broken inputs.

Other targets: `make place` (flow through detailed placement), `make gds` (through the GDS), `make signoff` (the whole sign-off and the own checks on the final views), `make check` (floorplan and constraint checks on the placed chip), `make own-checks` (four-state simulation, clock-gating share, workload power, TopMetal2 spacing, signal layers), `make clock-tree`, `make power`, `make check-tests`.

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
