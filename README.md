# Sangjuro-RDC

Sangjuro-RDC is a PRML read/write channel chip for archival magneto-optical drives, in IHP SG13G2.
On read it takes 8-bit Kerr samples from an external ADC at up to 100 MS/s, resamples them to the bit rate with a cubic Farrow interpolator steered by a Mueller-Muller timing loop, equalizes them to PR(1,1) with a 12-tap LMS equalizer, and detects the bits with a 4-state Viterbi detector under the (1,7) constraint.
On write it turns channel bits into laser words from pulse-strategy tables.
The core runs at 137 MHz with nine 256x32 SRAMs inside a ring of 68 pads.

![Routed chip, run r10](runs/r10_routed.png)

The chip is not signed off.
The flow runs from RTL to a routed, filled GDS with seal ring, and the whole sign-off run on it (r10) passes 22 checks, LVS, equivalence, gate-level simulation and IR drop among them; setup and hold on a few endpoints, the clock tree, fill density and the mutant count remain open, as listed below and in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock, setup WNS in func at the slow corner (5% OCV, 0.22 ns uncertainty), routed and extracted | 7.30 ns, 0 | -0.278 ns on 14 LMS tap endpoints (open) | sign-off on r10, 4c62c1f |
| Placed WNS, same conditions, placement parasitics | -0.37 ns or better | -0.161 ns | r10, 4c62c1f |
| Hold, every mode and corner | 0 | -0.30 ns in func and shift, -0.63 ns in mbist (open) | sign-off on r10, 4c62c1f |
| Instances, routed, without fill and pad ring | about 31,000 | 33,522 | sign-off on r10, 4c62c1f |
| Equalizer taps | 10 to 16 | 11 | r10, 4c62c1f |
| Cells at synthesis (with ABC buffers) | | 30,336 | sign-off on r10, 4c62c1f |
| Die, pads | square, 68 | 2,237.76 um square, 68 | r10, 4c62c1f |
| Core utilization, routed | 52% | 46.3% (open) | sign-off on r10, 4c62c1f |
| Read throughput (`bench_read_msps`) | 100.0 | 100.0 | sign-off on r10, 4c62c1f |
| Timing loop, phase update to error | 13 core cycles | 11 at most (model), assertion in `timing_loop` | unit bench, cc38caf |
| Flops behind clock gates | 90% | 92.9% (synthesized netlist) | `make clock-gating`, cc38caf |
| Idle power, share of full-load read | 15% | 15.9% (open); 8.4% on the synthesized netlist | `make power` on r10, 4c62c1f |
| Write power, share of full-load read | 35% | 21.1% | `make power` on r10, 4c62c1f |
| Frozen-read power, share of full-load read | 75% | 75.3% (open); 72.5% on the synthesized netlist | `make power` on r10, 4c62c1f |
| No SRAM enabled without an access | none | wrapper assertions hold in every bench run, on RTL and both netlists | sign-off on r10, 4c62c1f |
| Insertion delay, skew of `core_clk` from its pad | 3.5 ns, 0.6 ns | 3.02 to 4.13 ns, 1.11 ns (open) | `make clock-tree` on r10, 4c62c1f |
| Static IR drop per rail at full-load read | 1.6% (2% at 1.25 times) | 0.76% | sign-off on r10, 4c62c1f |
| Signals Metal1 to Metal5, grid TopMetal1 and TopMetal2 | | no signal wire above Metal5 | `make signal-layers` on r10, 4c62c1f |
| TopMetal2 spacing (5 um beside wide lines over 50 um) | 0 violations | 0 on the power grid | `make tm2-spacing`, de74148 |
| LVS | no error | 24 of 24 items pass | sign-off on r10, 4c62c1f |
| DRC with seal ring and fill | no marker | 3 density markers (Metal1 to Metal3 in the centre window), no other rule | sign-off drc on r10 with the tiled fill, 392cd0d |
| Scan chains | shift through every chain | 2,696, 388 and 156 flops, bit for bit | `make scan-shift` on r10, 4c62c1f |

The power figures come from the testbench's four workloads on r10's final netlist with its extracted parasitics, at the typical corner (full-load read 26.97 mW of standard-cell power); the SRAMs' figures rest on their typical Liberty. The clock tree adds about the same power to every workload, which pushed frozen read and idle over their budgets.
The core is 1,512 um square because the three upright pulse-strategy SRAMs on the east edge need 1,500 um; at the synthesized area a 52% core would be about 1,407 um, which would take one SRAM off its edge (see the specification, section Floorplan).
On r10 the kit's fill left the core under the density limits; the tiled fill that followed (`flow/fill.py`) leaves one centre window on each of Metal1 to Metal3 just under 25%.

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
- The clock tree misses its limits (table above); the deepest sinks sit behind two gates in the read path.
- Setup on 14 LMS tap endpoints and hold on scan inputs and in mbist after routing. An ECO round ran once and was not taken (run record r10).
- Clock-pin slew on 33 `adc_clk` sinks and four clock buffers over the fanout limit of 8.
- Fill density in the centre of the core on Metal1 to Metal3.
- Core utilization (46.3% routed against 52%) and the instance count (33,522 against about 31,000, after 1,900 skew-balancing delay cells).
- Frozen-read and idle power over their budgets on the final netlist (75.3% and 15.9%).
- Sign-off's top-layer item counts the bond pads' TopMetal2 openings as signal wiring; `make signal-layers` stands in for it.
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
