# Sangjuro-RDC

Sangjuro-RDC is a PRML read/write channel chip for archival magneto-optical drives, in IHP SG13G2.
On read it takes 8-bit Kerr samples from an external ADC at up to 100 MS/s, resamples them to the bit rate with a cubic Farrow interpolator steered by a Mueller-Muller timing loop, equalizes them to PR(1,1) with an 11-tap LMS equalizer, and detects the bits with a 4-state Viterbi detector under the (1,7) constraint.
On write it turns channel bits into laser words from pulse-strategy tables.
The core runs at 137 MHz with nine 256x32 SRAMs inside a ring of 68 pads, on a 2,116.80 um die with a 1,391.04 um core.

![Routed chip, run r36](runs/r36_routed.png)

The chip is not signed off.
The floorplan was revised for 52% utilization: the core is fixed at the largest size on its grid under the die goal, no side carries more than 18 pads, and the SRAMs stand on the edges and in one interior pair (see the specification, sections Pinout and Floorplan).
The release run r36 (`make signoff` from an empty build in a fresh clone of commit 2b7a583, 82 minutes at 8 threads) reaches 53.5% routed utilization, DRC with seal ring and fill, LVS, antennas and IR, and meets setup and hold in every mode and corner: setup +0.076 ns in func and mbist and +0.442 ns in shift, hold +0.098 ns.
It has 31,747 instances (r33: 31,823; r31: 32,506): the scan chains are stitched again along the clock trees once they are built, so that shift mode needs about half the hold cells, and neighbouring tied SRAM pins share a tie cell (the records of runs r32 and r33).
Its flow is run r33's with four changes, each traced to a miss in runs r33 to r35 (record of run r36):

- The MBIST stage takes out the rebuffer chains that its setup repair strings (27 `buf_1` cells in a row on the timing loop's phase adder in r33), so that global routing after repair reads -0.620 ns where r33 read -1.067 ns, and sign-off's extraction before the ECO rounds -0.612 ns where r33 read -0.856 ns.
- Global routing holds the cells on the clock tree's upper nets in place while it legalizes after each repair, so that those nets keep their first routes: in r34 one level-1 net of `core_clk` came out at 2,257 um (676 um in r33), which took idle power to 15.0%.
- The first ECO round buffers SRAM outputs over their capacitance limit, and puts the buffer beside a driver that no sizing can strengthen (an SRAM output, or a `nand3_1`) rather than halfway along the wire; the second round sizes cells over their capacitance limit; the antenna repair gives a pin that its diode did not clear a larger cell.
- After each ECO stage's routing, a net whose wire does not reach all its pins is routed again: in r35 the laser stage's routing left the trunk's last net open at the write path's root gate.

The power grid puts a strap with stacks near the ends of rails that stop at a macro's halo far from their net's last stack (records of runs r30 and r31); r36 reads 0.59% on VDD at 1.25 times full-load read by the project's IR script.
Synthesis builds sums of products as carry-save trees; the interpolator's outputs are the worst paths (+0.076 ns in r36). The first ECO round times all three modes at once, a laser stage after it pads the laser outputs at the fast corner alone, and a second round starts from sign-off's extraction of the first round's layout and makes only moves that it can time as sign-off will.
Sign-off on r36's build, with the misses below on its pending list and r36's figures recorded, reads SIGNOFF OPEN: 28 checks pass (DRC, LVS, antennas, IR, slack in every mode and corner, clocks, electrical, crossings, equivalence, gate-level simulation, mutants and record among them), and only the top-layer tool row is open. `signoff run --release` reads SIGNOFF FAIL (28 pass; routing fails on that row), since the release bars allow no open item.
Run r37 is `make signoff` from an empty build in a fresh clone of commit 4fdfe93, whose flow is r36's, at 8 threads (86 minutes; record of run r37). It gave r36's databases byte for byte at every stage that was compared but global routing (whose database is 72 bytes longer, with the same figures, and leads to the same detailed routing), the same final database and netlist, and every figure of sign-off's report but the simulator's run time. `make signoff` there reads SIGNOFF OPEN with 28 checks passing and only the top-layer tool row open, and every own check passes but the power shares; the targets table gives its figures.
The frozen-read power share is open (76.0% against 75%); idle meets its budget (14.8% against 15%).
The previous floorplan (run r13, commit d9881cc, 45.1% utilization) had closed timing in every mode and corner.
The trial release runs r34 (commit 39da3c5) and r35 (commit 7205d33) failed, r34 at sign-off and r35 at the first ECO round's extraction (records of runs r34 and r36).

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

The power figures come from the testbench's four workloads on the final netlist with its extracted parasitics, at the typical corner; the SRAMs' figures rest on their typical Liberty and are estimates.
In run r26 the shared clock cells (1.68 mW with their skew cells) and the FIFOs, the sample FIFO and the ADC capture (about 1.7 mW) switch alike in every workload, and the read path falls to 71% in frozen read (full-load read 22.81 mW, frozen read 17.36 mW; `build/checks/power/breakdown.txt`).
`scripts/power_cones.py` sums the logic feeding each group of registers: on r26 the equalizer's tap update draws 0.763 mW in full-load read and 0.002 mW in frozen read, while the equalizer's products (1.47 mW in frozen read), the interpolator (1.36 mW), the Viterbi detector (0.43 mW) and the timing loop (0.30 mW) serve both reads; none of the cones measured (those of the taps, products, partial sums, interpolator, detector and timing loop) switches in frozen read without serving it.
A share of 75% needs about 1 mW less of the power that every workload shares: the clock tree's delay cells draw 0.98 mW in full-load read and 0.87 mW in frozen read, so that even without any of them the share would be 75.5%.
A third attempt took the trees' buffers a size down wherever their sinks came early (run r27's record of the clock cell trials): it saved 1.0 mW of frozen-read power and 1.3 mW of full-load read in an estimate before routing, but both shares grew, since most of the saving lay in the read path's tree, which frozen read shares with full-load read at 69%, under the budget itself; it was not taken.
Run r36's own figures: full-load read 22.70 mW, frozen read 17.25 mW (76.0%), idle 3.37 mW (14.8%), write 4.24 mW (18.7%); run r33's were 22.75 mW, 17.29 mW (76.0%) and 3.37 mW (14.8%), and run r31's 22.62 mW, 17.26 mW (76.3%) and 3.31 mW (14.6%). The chain order and the shared ties, which r33 adds, were made for the instance count, not for power.
What freezing saves (full-load read less frozen read) is 5.45 mW in r36, 24.0% of full-load read (r33: 5.46 mW, 24.0%; r31: 5.36 mW, 23.7%), where the budget asks for 25%: the taps and their update, the LMS sample line, level tracking and the gain and offset loops.
An estimate on r29's dumps (toggles of each scan flop's scan data pin, which follows the flop before it in the chain also in functional mode, times the typical Liberty's 0.02 pJ) gave 0.54 mW in frozen read and 0.75 mW in full-load read, 72%, so that power does not raise the share either.

## Status

Closed:
- Specification with the revised pinout, core size and macro plan, interface note, read-path note, integration notes, pad table and review table with the floorplan revision (`doc/`).
- Bit-exact read-path model and the write model, with the test vectors they generate (`model/`, `tests/cases/`).
- Full RTL of every unit (`rtl/`), with SRAMs, clock gates and synchronizers behind wrappers.
- Self-checking testbench `rdc_chip_tb` with eleven runs, passing under the sign-off command, unit benches under `tests/unit/`, MBIST through the pins on the final netlist and a faulty-SRAM test (`tests/mbist/`).
- Constraints for the `func`, `shift` and `mbist` modes (`constraints/`).
- Flow from synthesis through floorplan, pad ring, macro placement, power grid, scan, placement, clock trees, mode-specific repair, routing, fill and GDS with seal ring, an ECO round against sign-off's parasitics in all three modes at the slow and fast corners, a laser-output stage at the fast corner alone, a second ECO round from sign-off's extraction of the first one's layout, `make signoff`, and the hand-off views (`flow/`, `Makefile`).
- Setup and hold in every mode and corner (the laser outputs included), the slew and capacitance limits, clock slew and the skew of every clock (run r36, as in r33).
- What the placement estimate misses: the MBIST stage's rebuffer chains, which it now takes out, and upper clock nets that global routing routed again, with detours, after its legalizations had moved their cells, which it now holds in place (record of run r36). Global routing after repair reads -0.620 ns (r33: -1.067 ns), and the first ECO round starts at -0.612 ns (r33: -0.856 ns) with 3 rebuffer cells to remove (r33: 157).
- Idle power at 14.8% of full-load read (run r36, 3.37 mW), 0.2 points from its budget, as in r33. In run r34 one clock net that global routing routed again, after a legalization had moved its cells, took it to 15.0%; stage 5_1 now holds the cells of the tree's upper nets (record of run r36).
- Static IR drop within 2% at 1.25 times full-load read in every workload by the project's script (0.59% VDD, 0.50% VSS, run r36), with row-end straps in the grid; r29 read 1.80% on VSS where a rail fed a clock buffer from one side over 66 um (records of runs r30 and r31).
- Scan chains stitched along the clock trees after the trees are built, and shared SRAM tie cells: 555 hold cells and 201 tie cells in r33 against 1,122 and 792 in r31 (records of runs r32 and r33).
- Core utilization at 52% or more routed, and the die goal.
- Repeatable builds: two builds of one commit in different checkouts, at 4 or at 8 threads, give the same database at every stage that was compared (through the clock tree stage, by checksum, and the same global routing). Scan stitching used to remove tie cells in the order of their memory addresses, which made run r14 read -0.215 ns at global route where r13 read -0.340 ns; it now removes them in the order of their names. The figures of a rebuild are expected to be the same: run r23, from an empty build, gave run r22's databases (built from r19's) at every stage up to the ECO round, and the same cell counts and slack in the round; run r26, from an empty build, gave the cell counts and slack of run r24 (the ECO rounds rerun on r23's build) and of trial 7 of run r25 at every step of both rounds; run r28 (8 threads) gave the sign-off figures of a rerun of r27's build at 6 threads to the picosecond, and run r29 those of its ECO rounds rerun on r28's build at 6 threads. Run r31, with the grid's row-end straps, gave r29's figures through the tree's repair; from global routing on its figures differ (see its record). Runs r32 and r33 (commits 7623195 and 49bd8e3, whose flows differ from the tree's repair on) gave the same tree-stage database, byte for byte. Run r34 (8 threads) gave the figures of its trial at 4 threads on r33's databases through global routing's repair; a rerun of r34's global routing stage at 4 threads gave r34's figures, and the trial of the held clock cells at 4 threads gave r35's and r36's at 8; r36 gave r35's figures through the first ECO round. Run r37 (commit 4fdfe93, whose flow and inputs are those of 2b7a583), from an empty build in a fresh clone at 8 threads, gave r36's databases byte for byte at every stage through the final one but global routing's, which is 72 bytes longer with the same reported figures (the difference was not examined) and leads to the same detailed-routing database, and gave every figure of r36's sign-off report and own checks; a rebuild of one commit at 8 threads is so expected to give the same figures.

Open (the top-layer item, frozen-read power and the instance count stand in `signoff/pending` with their figures; the rest are weaknesses within the limits):
- Sign-off's top-layer item counts the 54 signal ports on the bond pads' TopMetal2 openings as signal wiring, which every padded chip has; it fails the same way with signoff 1.6d, tried again on runs r19, r23, r26, r29, r31 (also alone), r33 (also alone), r34, r36 (also alone) and r37. `make signal-layers` stands in for it (row marked 'tool:').
- Frozen-read power: 76.0% of full-load read (22.70 mW) in r36 (r33: 76.0%, r31: 76.3%); the clock trunk, gate fields, skew cells above the gates and the FIFO and ADC-domain registers switch alike in every workload. Three attempts missed (r13, r17, and the clock cell trials on r27's database).
- Mutants 0 and 28 survive and no test at the pins can show them; 19, 27 and 95 are killed by the unit bench `sram_bist_tb` and the faulty-SRAM test, which sign-off's mutant item does not run (doc/verification.rst, section Mutants).
- Instances: 31,747 in r36 against about 31,000 (r33: 31,823; r31: 32,506). The shared ties and the chain order took out 1,158 cells from r31; setup repair on r33's placement, which r36 keeps, added about 530 buffers more than on r31's.
- A weakness within the IR limit: in r31 the VDD drop's worst spot at 1.25 times full-load read (0.74%) was a skew cell (`clk_skew16880`) 27 um from the core's centre, in the core_clk gate field, where 19 `buf_16` and 15 clock gates stand within 76 by 40 um, midway between two VDD stacks 75.6 um apart (read from r31's database); no strap was added there. In r33 the worst spot (0.59%) lies among read-path logic, at (580.1, 926.1) um in the IR report, and sign-off's IR item puts its VDD worst at a gate buffer of that field (0.49%).
- The ECO rounds route a clock net again wherever they swap a cell on it, and global routing can take it round an SRAM that lies between its pins: in a trial on r34's database a level-1 net of `host_clk` came out at 1,519 um (984 um in r34) and `host_clk` read 0.641 ns of skew. In r36 such nets came out shorter than before the rounds, but nothing in the rounds keeps them short (record of run r36).
- Detailed routing in an ECO stage can leave a net open that the stage did not touch (r35: the trunk's last net, at the write path's root gate). Each ECO stage now routes such a net again and stops if it stays open; the check looks for a wire point within a micron of each pin, not at the shapes.
- Global routing keeps nets off the SRAMs: in r33 it put 6 route guides over `u_rx_fifo_ram` and none over the flat SRAMs, and by their guides 285 nets run more than 300 um past their half-perimeter round `u_rx_fifo_ram` and the interior pair, 0.18 m in all; the worst path at global route (-2.04 ns before repair) has a 310 um net routed over 1,526 um. Smaller supply vias over the upright SRAMs, and even no Metal5 supply shapes over `u_rx_fifo_ram`, left most such nets going round (record of run r34); placement's parasitics do not see the detours, and the repair after global routing and the ECO rounds mend their paths.

RTL freeze is declared at commit cc38caf. The only later RTL change is the pad ring of the revised pinout (`rtl/rdc_chip.sv`).

## Running

The tools needed are the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 PDK (`$PDK_ROOT`).
`build/` may be a link to a cache folder.

The test command, which `.ci/run` calls:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement and scan stitching with the floorplan and constraint checks, the sign-off command's early run on that database, and the tests that show the project's checks failing on broken inputs.

Other targets: `make place` (flow through detailed placement), `make gds` (through the GDS without the ECO round), `make eco-parasitics` (sign-off's extraction of those views), `make ECO=1 gds` (the first ECO round, the laser stage and their GDS), `make ECO=1 trim-parasitics` (sign-off's extraction of those views), `make ECO=2 gds` (the second ECO round and the final GDS), `make signoff` (all of these, then the whole sign-off and the own checks on the final views), `make check` (floorplan and constraint checks on the placed chip), `make own-checks` (four-state simulation, clock-gating share, workload power, TopMetal2 spacing, signal layers, scan shift, the floorplan on the final layout and MBIST on the final netlist), `make clock-tree`, `make power`, `make ir` (IR drop by workload, after `make power`), `make mbist-faults`, `make check-tests`.
The flow runs at 8 threads (`NUM_CORES=8`), at which every figure here was taken.
The release is also judged with `signoff run signoff/rdc_chip.toml --release`, which fails while any item is open.

## Hand-off views

`make views` writes the views of the final chip to `build/flow/views` after `make signoff` (or `make gds`); they are built, never committed.

| View | File |
|---|---|
| Layout with seal ring and fill | `rdc_chip.gds` |
| Abstract | `rdc_chip.lef` |
| Netlist, without and with supply pins | `rdc_chip.v`, `rdc_chip_pg.v` |
| Timing model, one for each corner (`func` mode, one corner a session, from an SDC without `set_driving_cell`) | `rdc_chip_<corner>.lib` |
| Parasitics, one for each corner | `rdc_chip_<corner>.spef` |
| Constraints, one for each mode | `rdc_chip_func.sdc`, `rdc_chip_shift.sdc`, `rdc_chip_mbist.sdc` |

The parasitics are sign-off's extraction when its report names the final database; otherwise each corner gets the flow's typical extraction, and `views/README.txt` says which.
`make pad-table RUN_NAME=<run>` writes the pad table of the integration notes from the final database.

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
| `doc/` | specification, interface, read path, integration notes, pad table, verification, review |
| `runs/` | run table, run records and pictures |
