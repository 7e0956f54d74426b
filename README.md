# Sangjuro-RDC

Sangjuro-RDC is a PRML read/write channel chip for archival magneto-optical drives, in IHP SG13G2.
On read it takes 8-bit Kerr samples from an external ADC at up to 100 MS/s, resamples them to the bit rate with a cubic Farrow interpolator steered by a Mueller-Muller timing loop, equalizes them to PR(1,1) with an 11-tap LMS equalizer, and detects the bits with a 4-state Viterbi detector under the (1,7) constraint.
On write it turns channel bits into laser words from pulse-strategy tables.
The core runs at 137 MHz with nine 256x32 SRAMs inside a ring of 68 pads, on a 2,116.80 um die with a 1,391.04 um core.

![Routed chip, run r47](runs/r47_routed.png)

## Release 1.1

Release 1.1 cuts frozen-read power at its cause in the read path.
The equalizer's product register is gone: its products are formed in the partial-sum cycle from a copy of the sample and copies of the taps that load only when a tap does, so in frozen read the multipliers' tap inputs hold still (specification, section Equalizer operands).
The interpolator's Horner steps each form product and sum in one carry-save tree, and the ungated registers of `core_clk`'s far net get a clock buffer of their own (records of the release 1.1 trials and of run r38).
Its flow closes timing and the clock tree again after run r39 (record of runs r41 to r47): a FIFO clock switch's OR drives port A's branch through a strong buffer beside it, the first ECO round keeps clock buffers that no gate stops at their size and shortens skew cells above late branches, and the second round lengthens delay cells above early branches and delays a capture clock only for endpoints below its margin.

Release 1.1 is commit 5aaa6d4 and the documentation commits after it.
Run r47 is built in pieces whose inputs are those of 5aaa6d4: run r41's stages up to the filled database and its first extraction (`make signoff` from an empty build of c1c74f8 at 8 threads), run r44's first ECO round (commit c582e81, 8 threads), then 5aaa6d4's second round at 4 threads, sign-off with `--record` and the own checks. It gave (record of runs r41 to r47, section r47):

- SIGNOFF OPEN with 27 checks passing and only `rdc_chip:routing:top_layer` (a 'tool:' row) open; `signoff run signoff/rdc_chip.toml --release` on the same build read SIGNOFF FAIL on that routing row alone, with 28 checks passing. Setup +0.047 ns in func and mbist and +0.506 ns in shift, hold +0.048 ns.
- Every own check passes, the clock tree among them: `core_clk` 3.331 ns from its pad with 0.586 ns of skew, `host_clk` 0.555 ns, `adc_clk` 0.317 ns.
- Frozen read is 72.9% of full-load read (16.55 of 22.69 mW, budget 75%), idle 14.99% (3.402 mW, budget 15%) and write 19.0%.

Run r46, `make signoff` from an empty build in a fresh clone at 8 threads, was started from commit 799f791 and fast-forwarded to 5aaa6d4 during its first ECO round, before the second round, the one stage that 5aaa6d4 changes. Its final layout is byte for byte r47's, sign-off read SIGNOFF OPEN with 28 checks passing (the record item too) and only the tool row open, and every own check passed with r47's figures (clock tree, frozen read 72.9%, idle 14.99%, write 19.0%, IR, scan shift, MBIST, floorplan). It took 122 minutes, with the ECO stages sharing the machine with trials.
Release 1.1 is not signed off: the top-layer tool row stays open, and idle power does not fall by the 0.10 mW that the power revision asked for (3.402 mW against release 1.0's 3.371 mW).

## Release 1.0

Release 1.0 is commit 0041936, whose flow and design inputs are those of 4fdfe93, and it builds with `git checkout 0041936 && make signoff`.
Run r37, `make signoff` from an empty build in a fresh clone of 4fdfe93, read SIGNOFF OPEN with 28 checks passing and only `rdc_chip:routing:top_layer` (a 'tool:' row) open, and every own check passed but the power check (frozen read 76.0% against 75%); `signoff run signoff/rdc_chip.toml --release` read SIGNOFF FAIL on that routing row alone (record of run r37).
The tool row counts the 54 signal ports on the bond pads' TopMetal2 openings as signal wiring (`make signal-layers` stands in for it), and a run of that item alone on run r39's build with signoff 1.6d read the same in this release's work.

## Targets and results

| Target | Limit | Release 1.1 (r47, 5aaa6d4) | Release 1.0 (r37, 4fdfe93) | From |
|---|---|---|---|---|
| Setup WNS at the slow corner (5% OCV, 0.22 ns uncertainty), routed and extracted: func, mbist, shift | 7.30 ns, 0 | +0.047, +0.047, +0.506 ns | +0.076, +0.076, +0.442 ns | sign-off |
| Hold, every mode and corner | 0 | +0.048 ns (fast corner), +0.123 ns at the slow corner | +0.098 ns (slow corner, `u_host_link.req_addr[0]`), +0.101 ns at the fast corner (`u_reg_bridge.host_req_rdata[21]`); laser outputs +0.298 ns | sign-off |
| Electrical limits (slew, capacitance) | library and SRAM pin limits | none over | none over | sign-off |
| Clock slew at the typical corner | 150 ps | 125 ps at most | 96 ps at most | sign-off |
| Placed WNS, placement parasitics, ideal clocks |  | -0.02 ns | +0.13 ns | `3_place_timing.rpt` |
| Instances, routed, without fill and pad ring | about 31,000 | 33,128 (open) | 31,747 (open) | sign-off |
| Equalizer taps | 10 to 16 | 11 | 11 | RTL |
| Cells at synthesis (with ABC buffers) |  | 30,337 | 30,427 | sign-off |
| Die, pads | square, 68, at most 4,556,000 um2 | 2,116.80 um square (4,480,842 um2), 68 | 2,116.80 um square (4,480,842 um2), 68 | sign-off |
| Core utilization, routed | 52% | 54.2% | 53.5% | `make floorplan-final` |
| Read throughput (`bench_read_msps`) | 100.0 | 100.0 | 100.0 | sign-off |
| Timing loop, phase update to error | 13 core cycles | 11 at most (model), assertion in `timing_loop` | 11 at most (model), assertion in `timing_loop` | unit bench, cc38caf |
| Flops behind clock gates | 90% | 92.7% | 92.9% | `make clock-gating` |
| Idle power, share of full-load read | 15% | 15.0% (3.402 of 22.690 mW) | 14.8% | `make power` |
| Write power, share of full-load read | 35% | 19.0% | 18.7% | `make power` |
| Frozen-read power, share of full-load read | 75% | 72.9% | 76.0% (open) | `make power` |
| No SRAM enabled without an access | none | wrapper assertions hold in every bench run, on RTL and both netlists | wrapper assertions hold in every bench run, on RTL and both netlists | sign-off |
| Insertion delay of `core_clk` from its pad, slow corner | 3.5 ns | 3.331 ns | 3.141 ns | `make clock-tree` |
| Skew of `core_clk`, `adc_clk`, `host_clk` | 0.6 ns | 0.586 ns, 0.317 ns, 0.555 ns | 0.462 ns, 0.324 ns, 0.512 ns | `make clock-tree` |
| Static IR drop per rail at full-load read | 1.6% (2% at 1.25 times) | VDD 0.47%, VSS 0.38% | VDD 0.49%, VSS 0.37% | sign-off |
| Static IR drop at 1.25 times full-load read, every workload | 2% | 0.65% (VDD), 0.87% (VSS) | 0.59% (VDD), 0.50% (VSS) | `make ir` |
| Signals Metal1 to Metal5, grid TopMetal1 and TopMetal2 |  | no signal wire above Metal5 | no signal wire above Metal5 | `make signal-layers` |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 0 violations | 0 | 0 | `make tm2-spacing` |
| LVS | no error | 24 of 24 items pass | 24 of 24 items pass | sign-off |
| DRC with seal ring and fill | no marker | none | none | sign-off |
| Antennas | ratio 200 | pass | pass | sign-off |
| Mutants caught, all modules and control logic | 85% and 70% | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off |
| MBIST on the final netlist | every SRAM port | all nine SRAMs, both ports of each FIFO SRAM pass | all nine SRAMs, both ports of each FIFO SRAM pass | `make mbist-final` |
| Scan chains | shift through every chain | 2,639, 388 and 156 flops, bit for bit | 2,696, 388 and 156 flops, bit for bit | `make scan-shift` |

Power is that of the testbench's workloads on the extracted final netlist at the typical corner, with SRAM power estimated. Glitch power is left out, so release 1.1's frozen-read saving is an upper bound.

## Status

Closed:
- Specification and notes, read-path and write models, and RTL of every unit. The RTL was frozen at commit cc38caf but for the pad ring, and release 1.1 changes the equalizer and the interpolator for power, with unit benches that compare each with release 1.0 cycle by cycle, on RTL and on its netlist (design review, cases P1 and P2).
- Testbench `rdc_chip_tb` (eleven runs), unit benches, MBIST tests, and constraints for the three modes.
- Flow to the GDS with seal ring and fill: an ECO round in all three modes, a laser stage at the fast corner alone, and a second round from sign-off's extraction of the first round's layout.
- Release 1.0 (run r37): setup, hold, electrical limits, clock slew and skew in every mode and corner, DRC, LVS, antennas, IR drop, idle power, utilization and the die goal.
- Release 1.1 (run r47): setup, hold, electrical limits, clock slew, the clock tree's insertion delay and skew, frozen read at 72.9% of full-load read, idle and write within their budgets, DRC, LVS, antennas, IR drop, utilization and the die goal; sign-off reads SIGNOFF OPEN with only the tool row open.
- Repeatable builds (record of run r37, section Repeatability).

Open:
- Release 1.1 has no run from an empty build of its own commit: run r46 was started from 799f791 and fast-forwarded to it before its second ECO round.
- The clock tree check reads the flow's extraction of the final views and passes on r47 (`core_clk` 0.586 ns, `host_clk` 0.555 ns of skew). The same check on sign-off's extraction of those views reads `core_clk` 0.622 ns with 3.412 ns of insertion delay and `host_clk` 0.607 ns, over the 0.6 ns limit (r44: 0.635 and 0.607 ns); sign-off's own clock items pass.
- Release 1.1 idle cut: idle 3.402 mW (14.99% of full-load read) against 3.371 mW in release 1.0, where the power revision asked for 0.10 mW less and an aim of 14.7%. The far net's own clock buffer saved no idle power once routed (record of run r39), and smaller tree buffers above early branches (run r45) cut full-load read by more than idle. Idle stays within its budget by 0.007 points.
- The top-layer tool row, which fails the same way with signoff 1.6d in every run from r13 to r47 and in a run of the item alone on r39's build (record of run r37).
- Instances: 33,128 in r47 and 31,747 in r37, against about 31,000 (records of runs r33 and r39).
- Reset nets reach their flops through `buf_1` chains (up to 1.43 ns of slew at a reset pin in r37). The tree builder is kept as a patch: on release 1.1's database global routing stopped in its repair with it (GRT-0232, run r42).
- The Viterbi detector's branch-metric register has the product register's pattern (0.31 mW in both reads) and was not changed, since its timing in the add-compare-select loop was not measured.

Weaknesses within the limits:
- The VDD worst spot of IR drop lay in the core_clk gate field, which got no strap, in r31 (0.74% at 1.25 times full-load read) and for sign-off's IR item in r33 (records of runs r31 and r33).
- The ECO rounds reroute a clock net where they swap a cell on it, and nothing keeps it short (`host_clk` skew 0.641 ns in a trial on r34's database, record of run r36).
- An ECO stage's routing can leave a net open (r35). The stage now routes it again, but its check looks at wire points only (record of run r36).
- Global routing keeps nets off the SRAMs (in r33, 285 nets ran over 300 um past their half-perimeter, record of run r34).
- Mutants 0 and 28 survive, and no test at the pins can show them (verification document, section Mutants).
- Yosys's carry-save pass (`-arith_tree`) made a wrong netlist of a signed multiply fused into a sum; the unit checks in CI guard the two units that use such sums (record of the release 1.1 trials).
- Idle power is within its budget by 0.007 points in r47 (14.99%), and r41 read 15.9% before the first ECO round kept the always-on clock buffers at their size.
- The second ECO round judges its clock swaps on the first round's parasitics, and its routing moves the changed branches again: r44's final extraction read `core_clk` skew 0.615 ns where the round had aimed at 0.52 ns (record of runs r41 to r47).
- The VSS worst spot of `make ir` at (1341.6, 960.1) um rose from 0.52% (r39) to 0.87% (r41, r44, r47) at 1.25 times full-load read, and reads 0.56% in idle; its cause was not looked into.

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
