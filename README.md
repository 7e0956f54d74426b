# Sangjuro-RDC

Sangjuro-RDC is a PRML read/write channel chip for archival magneto-optical drives, in IHP SG13G2.
On read it takes 8-bit Kerr samples from an external ADC at up to 100 MS/s, resamples them to the bit rate with a cubic Farrow interpolator steered by a Mueller-Muller timing loop, equalizes them to PR(1,1) with an 11-tap LMS equalizer, and detects the bits with a 4-state Viterbi detector under the (1,7) constraint.
On write it turns channel bits into laser words from pulse-strategy tables.
The core runs at 137 MHz with nine 256x32 SRAMs inside a ring of 68 pads, on a 2,116.80 um die with a 1,391.04 um core.

![Routed chip, run r36 (r37 gave the same database)](runs/r36_routed.png)

## Release 1.0

Release 1.0 is commit 0041936, whose flow and design inputs are those of 4fdfe93 (later commits change only documents and records).
Run r37, `make signoff` from an empty build in a fresh clone of 4fdfe93, gave r36's figures (record of run r37):

- `make signoff` reads SIGNOFF OPEN with 28 checks passing and only `rdc_chip:routing:top_layer` (a 'tool:' row) open. Every own check passes but the power check, which fails on the frozen-read share, and `make` exits non-zero while an own check fails.
- `signoff run signoff/rdc_chip.toml --release` reads SIGNOFF FAIL on that routing row alone, because the release bars allow no open item.

Release 1.0 is not signed off, because two items are open.
The tool row counts the 54 signal ports on the bond pads' TopMetal2 openings as signal wiring (`make signal-layers` stands in for it), and the frozen-read power share is 76.0% against 75%.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Setup WNS at the slow corner (5% OCV, 0.22 ns uncertainty), routed and extracted: func, mbist, shift | 7.30 ns, 0 | +0.076, +0.076, +0.442 ns | sign-off on r37, 4fdfe93 |
| Hold, every mode and corner | 0 | +0.098 ns (slow corner, `u_host_link.req_addr[0]`), +0.101 ns at the fast corner (`u_reg_bridge.host_req_rdata[21]`); laser outputs +0.298 ns | sign-off on r37, 4fdfe93 |
| Electrical limits (slew, capacitance) | library and SRAM pin limits | none over | sign-off on r37, 4fdfe93 |
| Clock slew at the typical corner | 150 ps | 96 ps at most | sign-off on r37, 4fdfe93 |
| Placed WNS, placement parasitics, ideal clocks | | +0.13 ns | r37, 4fdfe93 |
| Instances, routed, without fill and pad ring | about 31,000 | 31,747 (open) | sign-off on r37, 4fdfe93 |
| Equalizer taps | 10 to 16 | 11 | r37, 4fdfe93 |
| Cells at synthesis (with ABC buffers) | | 30,427 | sign-off on r37, 4fdfe93 |
| Die, pads | square, 68, at most 4,556,000 um2 | 2,116.80 um square (4,480,842 um2), 68 | sign-off on r37, 4fdfe93 |
| Core utilization, routed | 52% | 53.5% | `make floorplan-final` on r37, 4fdfe93 |
| Read throughput (`bench_read_msps`) | 100.0 | 100.0 | sign-off on r37, 4fdfe93 |
| Timing loop, phase update to error | 13 core cycles | 11 at most (model), assertion in `timing_loop` | unit bench, cc38caf |
| Flops behind clock gates | 90% | 92.9% | `make clock-gating` on r37, 4fdfe93 |
| Idle power, share of full-load read | 15% | 14.8% | `make power` on r37, 4fdfe93 |
| Write power, share of full-load read | 35% | 18.7% | `make power` on r37, 4fdfe93 |
| Frozen-read power, share of full-load read | 75% | 76.0% (open) | `make power` on r37, 4fdfe93 |
| No SRAM enabled without an access | none | wrapper assertions hold in every bench run, on RTL and both netlists | sign-off on r37, 4fdfe93 |
| Insertion delay of `core_clk` from its pad, slow corner | 3.5 ns | 3.141 ns | `make clock-tree` on r37, 4fdfe93 |
| Skew of `core_clk`, `adc_clk`, `host_clk` | 0.6 ns | 0.462 ns, 0.324 ns, 0.512 ns | `make clock-tree` on r37, 4fdfe93 |
| Static IR drop per rail at full-load read | 1.6% (2% at 1.25 times) | VDD 0.49%, VSS 0.37% | sign-off on r37, 4fdfe93 |
| Static IR drop at 1.25 times full-load read, every workload | 2% | 0.59% (VDD), 0.50% (VSS) | `make ir` on r37, 4fdfe93 |
| Signals Metal1 to Metal5, grid TopMetal1 and TopMetal2 | | no signal wire above Metal5 | `make signal-layers` on r37, 4fdfe93 |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 0 violations | 0 | `make tm2-spacing` on r37, 4fdfe93 |
| LVS | no error | 24 of 24 items pass | sign-off on r37, 4fdfe93 |
| DRC with seal ring and fill | no marker | none | sign-off on r37, 4fdfe93 |
| Antennas | ratio 200 | pass | sign-off on r37, 4fdfe93 |
| Mutants caught, all modules and control logic | 85% and 70% | 26 of 30, 19 of 20 | sign-off on r37, 4fdfe93 |
| MBIST on the final netlist | every SRAM port | all nine SRAMs, both ports of each FIFO SRAM pass | `make mbist-final` on r37, 4fdfe93 |
| Scan chains | shift through every chain | 2,696, 388 and 156 flops, bit for bit | `make scan-shift` on r37, 4fdfe93 |

Power is that of the testbench's workloads on the extracted final netlist at the typical corner, with SRAM power estimated.

## Status

Closed:
- Specification and notes, read-path and write models, and RTL of every unit, frozen since commit cc38caf but for the pad ring of the revised pinout.
- Testbench `rdc_chip_tb` (eleven runs), unit benches, MBIST tests, and constraints for the three modes.
- Flow to the GDS with seal ring and fill: an ECO round in all three modes, a laser stage at the fast corner alone, and a second round from sign-off's extraction of the first round's layout.
- Setup, hold, electrical limits, clock slew and skew in every mode and corner, DRC, LVS, antennas, IR drop, idle power, utilization and the die goal (run r37).
- Repeatable builds (record of run r37, section Repeatability).

Open in `signoff/pending`:
- The top-layer tool row, which fails the same way with signoff 1.6d in twelve runs from r13 to r37 (record of run r37).
- Frozen-read power at 76.0% of full-load read in r36 and r37, after three failed attempts (r13, r17, and the clock cell trials on r27's database; specification, section Power).
- 31,747 instances in r36 and r37 against about 31,000 (record of run r33).

Weaknesses within the limits:
- The VDD worst spot of IR drop lay in the core_clk gate field, which got no strap, in r31 (0.74% at 1.25 times full-load read) and for sign-off's IR item in r33 (records of runs r31 and r33).
- The ECO rounds reroute a clock net where they swap a cell on it, and nothing keeps it short (`host_clk` skew 0.641 ns in a trial on r34's database, record of run r36).
- An ECO stage's routing can leave a net open (r35). The stage now routes it again, but its check looks at wire points only (record of run r36).
- Global routing keeps nets off the SRAMs (in r33, 285 nets ran over 300 um past their half-perimeter, record of run r34).
- Mutants 0 and 28 survive, and no test at the pins can show them (verification document, section Mutants).

## Running

The tools needed are the sign-off command `signoff`, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT`).
Only SIGNOFF PASS from `signoff` counts as signed off.
`build/` may be a link to a cache folder.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow through scan stitching with its checks, sign-off's early run, and the tests of the project's checks.

`make signoff` runs the flow, sign-off and the own checks at 8 threads (`NUM_CORES=8`), at which the figures here were taken.
From an empty build it takes 82 to 86 minutes on the build machine (runs r36 and r37), and longer on slower machines.
Other targets are its steps (`make place`, `make gds`, `make eco-parasitics`, `make ECO=1 gds`, `make ECO=1 trim-parasitics`, `make ECO=2 gds`), `make check`, `make own-checks`, `make clock-tree`, `make power`, `make ir` (after `make power`), `make mbist-faults` and `make check-tests`.

## Hand-off views

`make views` writes the final chip's views to `build/flow/views` after `make signoff`. They are never committed.

| View | File |
|---|---|
| Layout with seal ring and fill | `rdc_chip.gds` |
| Abstract | `rdc_chip.lef` |
| Netlist, without and with supply pins | `rdc_chip.v`, `rdc_chip_pg.v` |
| Timing model per corner (`func` mode, SDC without `set_driving_cell`) | `rdc_chip_<corner>.lib` |
| Parasitics per corner | `rdc_chip_<corner>.spef` |
| Constraints per mode | `rdc_chip_<mode>.sdc` |

`views/README.txt` says whether the parasitics are sign-off's extraction or the flow's typical one.
`make pad-table RUN_NAME=<run>` writes the integration notes' pad table.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `rdc_chip` with its pads |
| `tb/`, `model/`, `tests/` | chip testbench, models and vector generators, vectors and unit benches |
| `constraints/`, `flow/`, `scripts/` | SDC by mode, ORFS settings and OpenROAD stages, own checks |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/`, `runs/` | documents, run records and pictures |
