# Sangjuro-RDC

Sangjuro-RDC is a PRML read/write channel chip for archival magneto-optical drives, in IHP SG13G2.
On read it takes 8-bit Kerr samples from an external ADC at up to 100 MS/s, resamples them to the bit rate with a cubic Farrow interpolator steered by a Mueller-Muller timing loop, equalizes them to PR(1,1) with an 11-tap LMS equalizer, and detects the bits with a 4-state Viterbi detector under the (1,7) constraint.
On write it turns channel bits into laser words from pulse-strategy tables.
The core runs at 137 MHz with nine 256x32 SRAMs inside a ring of 68 pads, on a 2,116.80 um die with a 1,391.04 um core.

![Routed chip, run r67](runs/r67_routed.png)

## Antennas at the SRAMs (runs r71 and r72)

A check that counts a driver or diode only from the metal that joins it, and measures the SRAMs' own metal and gates on the GDS, read three SRAM pins over the ratio of 200 on the layout of ec8b4a0 (run r67's flow): `u_pulse_ram[1]`'s `A_BIST_ADDR[5]` at 246 on Metal3, `u_rx_fifo_ram`'s `A_ADDR[6]` at 225 and its `B_DLY` at 224. `check_antennas` and sign-off's antenna item, which use the kit's deck, pass them.
The project's strict antenna check (`make antenna-strict`, run by `make signoff` beside sign-off) makes that deck from the kit's `antenna.drc` at run time and fails on any gate over 220, listing those between 200 and 220 (specification, section Antennas; verification document, section Own checks).

The flow now puts an `sg13g2_antennanp` beside every SRAM input and every gate that an SRAM output drives, one for each pin, and removes those whose pin an edit has taken off their net (40e9af8, 890d7a4, 440b305); the second and third ECO rounds size the drivers of slow SRAM inputs and buffer slow register clock nets, which were over their limits in r71, the diodes' first run (440b305); and an antenna round after the clock round gives an SRAM input whose wire runs without its diode up to some metal a buffer of its own (ccdb668, `flow/7_6_antenna.tcl`).

Run r72 (440b305, with ccdb668's antenna round; r70's build through the clock tree stages, global routing onward run again at 12 threads; record of runs r71 and r72):

- The strict antenna check passes: no gate over 220, every SRAM pin at 200 or less, and one gate between 200 and 220, the clock gate `u_rx_fifo.u_host_ptr_gate.u_cell` at 200.3 on Metal4, which stands under the allowance but is over the limit of 200 (`runs/r72_antenna_strict.txt`).
- Sign-off reads SIGNOFF FAIL: setup misses by 0.020 ns at `u_equalizer.x_operand[7]` into `z[0]` in func and mbist, and the record item fails on excepted endpoints (10,596 against r67's 10,582); the tool row stays open. Hold, clock slew (123.19 ps), electrical limits, DRC, LVS, IR and the kit's antennas pass.
- The clock tree check fails on `core_clk`: 2.784 to 3.395 ns, 0.610 ns of skew against 0.6 ns. Every other own check passes (power, IR, scan shift, MBIST, xprop, clock gating, TopMetal2 spacing, signal layers, 54.9% routed utilization).
- The diodes take 1,646 instances; the design has 35,634 cells against r67's 34,150.

![Routed chip, run r72](runs/r72_routed.png)

The last signed-off state stays run r67's below (SIGNOFF OPEN on the tool row alone), whose layout fails the strict antenna check.

## Mends since release 1.1 and their layout (run r67)

The RTL of commit 952ba00 mends six faults of release 1.1's, each with a test at the core level that fails on the RTL before it (verification document, section Core-level bench):

- A rise of `read_gate` while the previous read drains ends that read first and starts the new one clean, with `read_active` set and `read_done` clear throughout and no sample lost (42541a1).
- Every gate edge reaches the channel capture through a capture request and is answered before the read path acts on it, so a short read at a slow `adc_clk` keeps its own samples and its counts are final at `read_done` (42541a1).
- STATUS shows `write_done`, `write_underrun` and `write_reset` in the cycle in which `write_active` clears (42541a1).
- A channel reset answers the capture request only while the channel side is held in reset, and the channel side is released two `adc_clk` edges after the core side (4cf882b).
- The loop-latency assertion in `timing_loop` counts only the cycles in which the interpolator queue holds a sample, so the waits that the input rate sets at any `adc_clk` are left out (952ba00). Before, it fired at `adc_clk` 13.68 and 18 ns with a proportional shift of 1 (`loop_slow_adc` at those periods, and the read-path unit bench's `slow_loop`).

Run r67 lays that RTL out: `make signoff` at 7 threads from an empty build in a fresh clone of 952ba00 through the third ECO round, after which the clone was moved to c12581f and the clock round and sign-off ran on the same build (`make ECO=3 clock-parasitics`, `make ECO=4 build/flow/final/rdc_chip.gds`, then sign-off with `--record` and the own checks as `make signoff` runs them). Between the two commits only the Makefile's clock-round steps, `flow/7_5_clock.tcl`, documents and run records changed, so every stage before the clock round ran on inputs equal to c12581f's (record of run r67).
The flow's changes since release 1.1 are global routing's 10% Metal5 reserve (ecf7315), a buffer beside a clock gate whose loads lie far from it (4aa1ef2) and the clock round (7a31fe8, c12581f; specification, section Clock tree), which starts from the final extraction of the third round's views, takes each clock into 0.54 ns and `core_clk` under 3.45 ns, and mends setup misses with a later capture or an earlier launch.

Sign-off read SIGNOFF OPEN with 27 checks passing and only `rdc_chip:routing:top_layer` (the 'tool:' row) open, as release 1.1 did; the run was a `--record` run, so the record item had nothing to judge in it, and it wrote `runs/signoff.csv`. Every own check passes (record of run r67):

- Setup +0.025 ns in func and mbist (`u_equalizer.tap_operand[100]` into `z[0]`) and +1.017 ns in shift at the slow corner; hold +0.082 ns at the slow corner and +0.059 ns at the fast one; clock slew 117.5 ps at most at the typical corner; DRC, LVS (24 of 24), antennas, electrical limits, IR drop, equivalence and the bench on RTL and netlists pass.
- The clock tree check at the slow corner with sign-off's capacitance: `core_clk` 2.792 to 3.352 ns from its pad (0.560 ns of skew), `adc_clk` 1.631 to 2.080 ns (0.449 ns), `host_clk` 2.594 to 2.979 ns (0.385 ns); the third round's layout read 2.692 to 3.272 ns, 0.449 ns and 0.557 ns, with setup at -0.016 ns on `u_equalizer.z[2]`.
- Full-load read 21.61 mW; frozen read 72.5% (15.67 mW), write 17.6%, idle 13.5% (2.918 mW). Static IR drop at 1.25 times full-load read 0.635% (VDD), 0.478% (VSS). Clock gating 92.7%, scan shift through 2,645, 388 and 156 flops, MBIST on the final netlist, xprop, TopMetal2 spacing, signal layers and the floorplan pass (54.4% routed utilization, 34,150 cells).

Runs r65 (ecf7315) and r66 (4aa1ef2) laid out the RTL before 4cf882b and 952ba00 and are not signed off: r65 missed setup and the clock limits, and r66 met setup and sign-off's clock item but its clock tree check read `core_clk` at 2.833 to 3.556 ns (records of runs r65 and r67).
No ECO script or metal-change patch was made for these mends, since the chip was laid out again.

## Release 1.1

Release 1.1 cuts frozen-read power at its cause in the read path.
The equalizer's product register is gone: its products are formed in the partial-sum cycle from a copy of the sample and copies of the taps that load only when a tap does, so in frozen read the multipliers' tap inputs hold still (specification, section Equalizer operands).
The interpolator's Horner steps each form product and sum in one carry-save tree, and the ungated registers of `core_clk`'s far net get a clock buffer of their own (records of the release 1.1 trials and of run r38).
Idle is cut at its cause, the clock buffers that no gate stops: the first ECO round takes them a size down where skew, slew and slack allow (specification, section Idle).
The clock tree check now times the slow corner on sign-off's footing: the final extraction takes the technology LEF's via resistances, and the check reads its copy at sign-off's slow-corner capacitance. A repeater on the one long late clock net in the first ECO round, smaller tree buffers above early branches in the second, and a third round from the final extraction of the second round's views bring `core_clk`'s skew within the limit on that footing (records of runs r41 to r47 and of runs r48 to r56).

The reset nets are built as trees in the repair stage, parted at the SRAMs, and two steps of the ECO rounds meet the flaws that the trees' placement showed: the first round buffers slow drivers that have no larger size, and the later rounds shorten the clock delay cell above a clock's latest sinks while the clock spans more than 0.55 ns (specification, section Reset nets).

Release 1.1 is commit 69a407c and the commits after it, which change only documents, run records and report scripts: its flow and design inputs are those of bc7b51a, and 69a407c adds sign-off's record of trial r63 (`runs/signoff.csv`).
Run r64 is `make signoff` from an empty build in a fresh clone of bc7b51a at 6 threads; the clone was moved on to 69a407c, which changes only `runs/signoff.csv`, during its first ECO round's GDS step, before its sign-off step. Its final layout is byte for byte that of trial r63 (bc7b51a's three ECO rounds on run r61's build, 8 threads), whose `signoff run --record` wrote that file. It gave (record of runs r63 and r64):

- SIGNOFF OPEN with 28 checks passing and only `rdc_chip:routing:top_layer` (a 'tool:' row) open; `signoff run signoff/rdc_chip.toml --release` on the same build read SIGNOFF FAIL on that routing row alone, with 28 checks passing. Setup +0.052 ns in func and mbist and +0.470 ns in shift; hold +0.084 ns at the slow corner and +0.051 ns at the fast one.
- Every own check passes, the clock tree among them, at the slow corner with sign-off's capacitance: `core_clk` 2.829 to 3.349 ns from its pad, 0.520 ns of skew; `host_clk` 0.508 ns; `adc_clk` 0.373 ns.
- Full-load read 22.40 mW; frozen read 72.6% (16.26 mW, budget 75%, aim 74.5%), idle 13.7% (3.064 mW, budget 15%, aim 14.7%) and write 17.9%.
- Reset pins (`scripts/reset_slews.tcl`): 3,183, the worst at 0.425 ns on the host reset pad's own net, 6 over 0.3 ns, at most seven buffers deep (r56: 1.790 ns, 2,217 over 0.3 ns, nine deep); recovery +3.85 ns and removal +1.08 ns.

Commit dfba05a was release 1.1's previous commit: run r56, `make signoff` from an empty build of its flow (that of ee93933), without the reset trees, read SIGNOFF OPEN with only the tool row open and passed every own check, with setup +0.040 ns, `core_clk`'s skew 0.555 ns, frozen read 72.9% and idle 14.2% (3.112 mW) of 21.98 mW (record of runs r48 to r56); it builds with `git checkout dfba05a && make signoff`.
Commit 5aaa6d4 was a candidate before it: run r48 read SIGNOFF OPEN with only the tool row open and passed every own check on the flow's extraction of that time, whose vias took a tenth of their resistance; on sign-off's slow-corner extraction its views read `core_clk`'s skew at 0.622 ns.
Release 1.1 is not signed off: the top-layer tool row stays open.

## Release 1.0

Release 1.0 is commit 0041936, whose flow and design inputs are those of 4fdfe93, and it builds with `git checkout 0041936 && make signoff`.
Run r37, `make signoff` from an empty build in a fresh clone of 4fdfe93, read SIGNOFF OPEN with 28 checks passing and only `rdc_chip:routing:top_layer` (a 'tool:' row) open, and every own check passed but the power check (frozen read 76.0% against 75%); `signoff run signoff/rdc_chip.toml --release` read SIGNOFF FAIL on that routing row alone (record of run r37).
The tool row counts the 54 signal ports on the bond pads' TopMetal2 openings as signal wiring (`make signal-layers` stands in for it), and a run of that item alone on run r39's build with signoff 1.6d read the same in this release's work.

## Targets and results

| Target | Limit | Run r72 (440b305, ccdb668 antenna round) | Run r67 (952ba00 RTL, c12581f flow) | Release 1.1 (r64, 69a407c) | Release 1.0 (r37, 4fdfe93) | From |
|---|---|---| --- |---|---|---|
| Setup WNS at the slow corner (5% OCV, 0.22 ns uncertainty), routed and extracted: func, mbist, shift | 7.30 ns, 0 | -0.020, -0.020, +0.819 ns (open) | +0.025, +0.025, +1.017 ns | +0.052, +0.052, +0.470 ns | +0.076, +0.076, +0.442 ns | sign-off |
| Hold, every mode and corner | 0 | +0.058 ns (slow corner, `host_rx_data[0]` to `u_host_link.req_write`), +0.059 ns at the fast corner (`u_reg_file.read_gate` to `u_mbist.pass`) | +0.082 ns (slow corner, `u_host_link.req_addr[0]`), +0.059 ns at the fast corner (`u_pulse_ram[1]` address) | +0.084 ns (slow corner, every mode, `u_tx_fifo.marker_read[0]`), +0.051 ns at the fast corner (`u_write_path.next_word[0]`) | +0.098 ns (slow corner, `u_host_link.req_addr[0]`), +0.101 ns at the fast corner (`u_reg_bridge.host_req_rdata[21]`); laser outputs +0.298 ns | sign-off |
| Electrical limits (slew, capacitance) | library and SRAM pin limits | none over | none over | none over | none over | sign-off |
| Clock slew at the typical corner | 150 ps | 123.19 ps at most | 117.5 ps at most | 121 ps at most | 96 ps at most | sign-off |
| Placed WNS, placement parasitics, ideal clocks |  | not read (r70's placement) | -0.02 ns | -0.02 ns | +0.13 ns | `3_place_timing.rpt` |
| Instances, routed, without fill and pad ring | about 31,000 | 35,634 (open) | 34,150 (open) | 33,226 (open) | 31,747 (open) | sign-off |
| Equalizer taps | 10 to 16 | 11 | 11 | 11 | 11 | RTL |
| Cells at synthesis (with ABC buffers) |  | 30,714 | 30,714 | 30,337 | 30,427 | sign-off |
| Die, pads | square, 68, at most 4,556,000 um2 | 2,116.80 um square (4,480,842 um2), 68 | 2,116.80 um square (4,480,842 um2), 68 | 2,116.80 um square (4,480,842 um2), 68 | 2,116.80 um square (4,480,842 um2), 68 | sign-off |
| Core utilization, routed | 52% | 54.9% | 54.4% | 54.4% | 53.5% | `make floorplan-final` |
| Read throughput (`bench_read_msps`) | 100.0 | 100.0 | 100.0 | 100.0 | 100.0 | sign-off |
| Timing loop, phase update to error | 13 core cycles | RTL of r67 | 11 at most in the read cases and 12 over random records (model, counting cycles with a sample queued), assertion in `timing_loop` | 11 at most in the read cases and 12 over random records (model, `runs/model_loop_sweep.txt`), assertion in `timing_loop` | 11 at most in the read cases (model), assertion in `timing_loop` | unit bench, model sweep |
| Flops behind clock gates | 90% | 92.7% | 92.7% | 92.7% | 92.9% | `make clock-gating` |
| Idle power, share of full-load read | 15% | 13.6% (2.938 of 21.540 mW) | 13.5% (2.918 of 21.610 mW) | 13.7% (3.064 of 22.400 mW) | 14.8% | `make power` |
| Write power, share of full-load read | 35% | 17.6% | 17.6% | 17.9% | 18.7% | `make power` |
| Frozen-read power, share of full-load read | 75% | 72.7% (15.67 of 21.54 mW) | 72.5% (15.67 of 21.61 mW) | 72.6% (16.26 of 22.40 mW) | 76.0% (open) | `make power` |
| No SRAM enabled without an access | none | wrapper assertions hold in every bench run, on RTL and both netlists | wrapper assertions hold in every bench run, on RTL and both netlists | wrapper assertions hold in every bench run, on RTL and both netlists | wrapper assertions hold in every bench run, on RTL and both netlists | sign-off |
| Insertion delay of `core_clk` from its pad, slow corner | 3.5 ns | 3.395 ns (sign-off's slow-corner capacitance) | 3.352 ns (sign-off's slow-corner capacitance) | 3.349 ns (sign-off's slow-corner capacitance) | 3.141 ns | `make clock-tree` |
| Skew of `core_clk`, `adc_clk`, `host_clk` | 0.6 ns | 0.610 ns (open), 0.432 ns, 0.441 ns (sign-off's slow-corner capacitance) | 0.560 ns, 0.449 ns, 0.385 ns (sign-off's slow-corner capacitance) | 0.520 ns, 0.373 ns, 0.508 ns (sign-off's slow-corner capacitance) | 0.462 ns, 0.324 ns, 0.512 ns | `make clock-tree` |
| Static IR drop per rail at full-load read | 1.6% (2% at 1.25 times) | VDD 0.45%, VSS 0.38% (sign-off's item) | VDD 0.46% (sign-off's item) | VDD 0.46%, VSS 0.37% | VDD 0.49%, VSS 0.37% | sign-off |
| Static IR drop at 1.25 times full-load read, every workload | 2% | 0.543% (VDD), 0.486% (VSS) | 0.635% (VDD), 0.478% (VSS) | 0.57% (VDD), 0.57% (VSS) | 0.59% (VDD), 0.50% (VSS) | `make ir` |
| Signals Metal1 to Metal5, grid TopMetal1 and TopMetal2 |  | no signal wire above Metal5 | no signal wire above Metal5 | no signal wire above Metal5 | no signal wire above Metal5 | `make signal-layers` |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 0 violations | 0 | 0 | 0 | 0 | `make tm2-spacing` |
| LVS | no error | 24 of 24 items pass | 24 of 24 items pass | 24 of 24 items pass | 24 of 24 items pass | sign-off |
| DRC with seal ring and fill | no marker | none | none | none | none | sign-off |
| Antennas | ratio 200 | pass | pass | pass | pass | sign-off |
| Antennas on the GDS with the SRAMs' metal and gates, a driver or diode counting only from the metal that joins it | 200 (a gate up to 220 may stand) | 200.3 at `u_rx_fifo.u_host_ptr_gate` (Metal4, stands); every SRAM pin 200 or less | 246 on a build of ec8b4a0 (`u_pulse_ram[1]` `A_BIST_ADDR[5]`, Metal3) | not measured | not measured | `make antenna-strict` |
| Mutants caught, all modules and control logic | 85% and 70% | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | 26 of 30, 19 of 20 | sign-off |
| MBIST on the final netlist | every SRAM port | all nine SRAMs, both ports of each FIFO SRAM pass | all nine SRAMs, both ports of each FIFO SRAM pass | all nine SRAMs, both ports of each FIFO SRAM pass | all nine SRAMs, both ports of each FIFO SRAM pass | `make mbist-final` |
| Scan chains | shift through every chain | 2,645, 388 and 156 flops, bit for bit | 2,645, 388 and 156 flops, bit for bit | 2,639, 388 and 156 flops, bit for bit | 2,696, 388 and 156 flops, bit for bit | `make scan-shift` |

Runs r65 and r66, which laid out earlier RTL and are not signed off, are in their records and not in this table.
Run r72 is not signed off (setup, the record item and the clock tree check fail); its figures are from its sign-off and own checks (record of runs r71 and r72).
Power is that of the testbench's workloads on the extracted final netlist at the typical corner, with SRAM power estimated. Glitch power is left out, so release 1.1's frozen-read saving is an upper bound.
Release 1.0's clock tree figures were read on the flow's extraction of that time, at nominal capacitance and with the vias at the platform's tenth of their resistance; release 1.1's are at sign-off's slow-corner capacitance with the LEF's vias.

## Status

Closed:
- Specification and notes, read-path and write models, and RTL of every unit. The RTL was frozen at commit cc38caf but for the pad ring, and release 1.1 changes the equalizer and the interpolator for power, with unit benches that compare each with release 1.0 cycle by cycle, on RTL and on its netlist (design review, cases P1 and P2).
- Testbench `rdc_chip_tb` (eleven runs), unit benches, a core-level bench of read restarts, short reads, write end status and loop latency at slow `adc_clk` (in CI), MBIST tests, and constraints for the three modes.
- Flow to the GDS with seal ring and fill: an ECO round in all three modes, a laser stage at the fast corner alone, a second round from sign-off's extraction of the first round's layout, a third from the flow's final extraction of the second round's, a clock round from the flow's final extraction of the third round's, and an antenna round after it; a diode beside every SRAM input and every gate that an SRAM output drives.
- The mends of 42541a1, 4cf882b and 952ba00 (run r67, c12581f's flow, `make signoff` at 7 threads): sign-off reads SIGNOFF OPEN with only the tool row open, setup +0.025 ns, hold +0.059 ns, and every own check passes, the clock tree among them (`core_clk` 2.792 to 3.352 ns, skew 0.560 ns; `adc_clk` 0.449 ns; `host_clk` 0.385 ns), frozen read 72.5%, idle 13.5%, write 17.6% (record of run r67).
- Release 1.0 (run r37): setup, hold, electrical limits, clock slew and skew in every mode and corner, DRC, LVS, antennas, IR drop, idle power, utilization and the die goal.
- Release 1.1 (run r64, `make signoff` from an empty build): setup, hold, electrical limits, clock slew, the clock tree's insertion delay and skew at the slow corner with sign-off's capacitance, frozen read at 72.6% of full-load read, idle at 13.7% (3.064 mW, 0.338 mW below run r47's, where 0.10 mW was asked) and write at 17.9%, DRC, LVS, antennas, IR drop, utilization and the die goal; sign-off reads SIGNOFF OPEN with only the tool row open. Its flow builds the reset nets as trees: the worst reset pin reads 0.425 ns of slew, 6 of 3,183 over 0.3 ns (record of runs r63 and r64). Its previous commit, dfba05a (run r56), met the same targets without the trees.
- The flow's final extraction equals sign-off's (the LEF's via resistances, and sign-off's corner capacitances in the copies that the clock tree check and the third ECO round read).
- Repeatable builds (record of run r37, section Repeatability).
- The interpolator, the Viterbi detector and the timing loop were looked through for the product register's pattern. Only the detector's branch-metric register has it (0.31 mW in both reads of r37), and it stays: on r56's layout at the slow corner (`scripts/viterbi_paths.tcl`, `runs/r56_viterbi_paths.txt`) its distance logic and the add-compare-select step each take over 4 ns of the 7.30 ns cycle, so they cannot share one (specification, section Equalizer operands).

Open:
- Run r72, the layout with the SRAM diodes and the antenna round, misses setup by 0.020 ns (`u_equalizer.x_operand[7]` into `z[0]`, func and mbist) and `core_clk`'s skew by 0.010 ns (0.610 ns), and its sign-off's record item fails on excepted endpoints (10,596 against 10,582, not examined); no ECO on its routed database was made, and no release run from an empty build of its commits (record of runs r71 and r72).
- The strict antenna check reads one gate over 200 on r72's layout: the clock gate `u_rx_fifo.u_host_ptr_gate.u_cell` at 200.3 on Metal4, within the 220 that may stand (`runs/r72_antenna_strict.txt`).
- The top-layer tool row, which fails the same way with signoff 1.6d in every sign-off from r13 to r64 and in runs of the item alone on r39's, r47's and r56's builds, the last twice (records of runs r37, r57 to r62, and r63 and r64).
- Instances: 35,634 in r72 (1,646 of them diodes), 34,150 in r67, 33,226 in r64, 33,087 in r56 and 31,747 in r37, against about 31,000 (records of runs r33, r39, r67, r71 and r72).
- A reset net that a pad drives straight keeps the placement's buffers: `u_rst_host.stages[1]` reads 0.425 ns of reset slew in r64, the worst of 3,183 pins, and 6 read over 0.3 ns (record of runs r63 and r64).

Weaknesses within the limits:
- The router chooses the metal that joins each diode, and a diode joined only through a higher metal does not protect the wire below it. The antenna round estimates that from the routed wires (`flow/antenna_islands.py`), but the estimate was compared with the GDS at two gates only, reads more than the GDS at some SRAM pins and several times more at standard-cell gates, so it acts on SRAM pins only; the strict check on the GDS runs only in `make signoff` and `make antenna-strict` (record of runs r71 and r72).
- About 177 SRAM pins in the channels between halos have no free row within reach: their diodes go where the legalizer puts them, and the antenna round cannot buffer them (`u_tx_fifo_ram`'s `B_DIN[30]`, estimated at 201.6 in r72, passes on the GDS).
- The VDD worst spot of IR drop lay in the core_clk gate field, which got no strap, in r31 (0.74% at 1.25 times full-load read) and for sign-off's IR item in r33 (records of runs r31 and r33).
- The ECO rounds reroute a clock net where they swap a cell on it, and nothing keeps it short (`host_clk` skew 0.641 ns in a trial on r34's database, record of run r36).
- An ECO stage's routing can leave a net open (r35). The stage now routes it again, but its check looks at wire points only (record of run r36).
- Global routing keeps nets off the SRAMs (in r33, 285 nets ran over 300 um past their half-perimeter, record of run r34).
- Mutants 0 and 28 survive, and no test at the pins can show them (verification document, section Mutants).
- Yosys's carry-save pass (`-arith_tree`) made a wrong netlist of a signed multiply fused into a sum; the unit checks in CI guard the two units that use such sums (record of the release 1.1 trials).
- The ECO rounds' estimates for nets that they add or route again use the platform's RC file, whose vias take a tenth of the LEF's resistance; only the final extraction and the rounds' starting parasitics take the LEF's.
- Each ECO round routes again the nets whose cells it changes, and the new routes can differ much from the ones it timed: in trial r50 a parent net came out at 123 fF against 290 fF, and its branch arrived 0.128 ns earlier. The third round corrects what the second round's routing moved, and the clock round what the third round's moved (in trial r55, whose final layout r56's is, the third round took `core_clk`'s skew from 0.512 ns after the second round to 0.555 ns, record of runs r48 to r56); the clock round's own routing is corrected by nothing.
- `core_clk`'s skew has 0.080 ns of margin in r64 (0.045 ns in r56). Its earliest sink is `u_mbist.mismatch_q[9]` (2.829 ns), alone below a `buf_4`: a smaller buffer there makes it earlier, every buffer above it breaks the clock slew, setup or latest-sink bound when made smaller, and the second and third rounds add no delay cell (`runs/r64_early_branch_probe.sh`, record of runs r63 and r64).
- Full-load read is 22.40 mW in r64 against 21.98 mW in r56, nearly all of it in the read path's tree buffers: with the latest sinks taken in first, the early-branch steps sized fewer buffers down (record of runs r63 and r64).
- Setup has +0.025 ns in r67 (+0.052 ns in r64), on the equalizer's tap operands into its sum `z`, whose clock the clock stage and the clock round take late for it (useful skew); `core_clk`'s skew has 0.040 ns of margin there. On run r66's placement the same useful skew put `z` at 3.556 ns and no clock cell swap could bring it under 3.5 ns (record of run r67).
- The clock round times each move on extracted parasitics, but the nets it routes again are estimated until the final extraction; in r67 and its trials the two agreed within 0.015 ns.
- The VSS worst spot of `make ir` at (1341.6, 960.1) um rose from 0.52% (r39) to 0.87% (r41, r44, r47) at 1.25 times full-load read, and reads 0.80% in r56 (0.50% in idle) and 0.568% at (1331.5, 960.1) um in r64. It lies on a 28.2 um Metal1 rail stub between the receive FIFO SRAM's halo and the row's first VSS stack, under the 30 um from which the row-end straps add a strap, with a shared-tree `buf_16` at its far end; no change was tried (record of runs r57 to r62).

## Running

The tools needed are the sign-off command `signoff`, OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT`).
Only SIGNOFF PASS from `signoff` counts as signed off.
`build/` may be a link to a cache folder.

The test command, which `.ci/run` calls:

    make ci

It runs sign-off's lock, design, bench, coverage and mutant checks, the flow through scan stitching with its checks, sign-off's early run, and the tests of the project's checks.

`make signoff` runs the flow, sign-off and the own checks at 8 threads (`NUM_CORES=8`), at which release 1.1's figures were taken; run r67's were taken at 7 threads (`make NUM_CORES=7 signoff`).
From an empty build it took 106 minutes for run r48 and 108 minutes for run r56, with its third round, on the build machine, each sharing it with trials, and longer on slower machines; run r64 took 113 minutes at 6 threads, and its final database equals that of trial r63 at 8 threads byte for byte.
Other targets are its steps (`make place`, `make gds`, `make eco-parasitics`, `make ECO=1 gds`, `make ECO=1 trim-parasitics`, `make ECO=2 gds`, `make ECO=2 retrim-parasitics`, `make ECO=3 gds`, `make ECO=3 clock-parasitics`, `make ECO=4 gds`), `make check`, `make own-checks`, `make clock-tree`, `make power`, `make ir` (after `make power`), `make antenna-strict` (after `make gds`, about 20 minutes), `make mbist-faults` and `make check-tests`.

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
