# DRE: detail restoration engine

The DRE is the detail restoration stage of a phone camera ISP. It runs a fixed
four-layer INT8 CNN (1 to 8, 8 to 8, 8 to 8 and 8 to 1 channels, 3x3 kernels)
on the luma plane, in vertical stripes of up to 128 input columns, and adds
the network's output back to the luma to restore texture that denoise
removed. Configuration and luma rows arrive on one 64-bit AXI4-Stream, and
restored luma leaves six pixels a beat on another. The block is hardened
flat in ASAP7 at 1.06 GHz (943 ps), with an 8 x 5 INT8 multiply-accumulate
array and 16 SRAM macros.

![Routed DRE, run 16](doc/img/dre_layout.png)

## Release 1.3

Release 1.3 meets the power goal of release 1.2 and makes the routed
repair repeat (`runs/r14_release_1_3.rst`), at unchanged function, RTL,
outline, pins, clock tree and placement:

- a stage after the routed repair rounds (`flow/vt_recover.tcl`) gives
  every SLVT logic cell that keeps 30 ps of setup at SS its LVT twin, on
  the same footprint and wires: 13,289 of 19,469 SLVT cells, power on the
  workload 48.06 to 47.09 mW;
- the routed repair round joins the pins of a new clock slew buffer to
  its net in the order found, where it had sorted them by handle address
  and so routed two clock nets differently from run to run.

Release 1.3 is tag `v1.3`. Its flow, constraints and sign-off
configuration are those of commit `e842b30`, which run 22 built; the
tagged commit adds the run's record and the documents.

Its release run is run 23 (`runs/r15_release_run.rst`): one `make signoff
THREADS=8` in a fresh clone of the tagged commit with `build/` absent and
an empty HOME, with nothing done by hand while it ran. It exited 0 after
3 h 32 min, having built the frozen block from RTL to GDS, both sign-off
runs, the own checks and both hand-off sets, and the ECO. Its databases,
netlists and DEF equal run 22's (`runs/r14_release_1_3.rst`) byte for byte
at every stage, frozen and ECO, and so do its sign-off figures; the rows
of `runs/signoff.csv` were recorded on run 23's databases.

| Database | Sign-off (runs 22 and 23) | Own checks | State |
|---|---|---|---|
| Frozen (`dre`, RTL of commit `b8aa56c`) | **SIGNOFF PASS** (29 passed, 5 N/A) | all pass | signed off |
| ECO (`dre_eco`, white level change) | **SIGNOFF PASS** (30 passed, 4 N/A) | all pass | signed off |

`signoff/pending` is empty. Against release 1.2:

| Figure | Release 1.2 (run 21) | Release 1.3 (runs 22, 23) | ECO (runs 22E, 23E) | Goal |
|---|---|---|---|---|
| power_mw | 48.06 | 47.09 | 47.08 | at most 48.0 |
| clock_power_mw | 4.28 | 4.28 | 4.28 | at most 4.5 |
| placed_cells | 73,765 | 73,765 | 73,891 | at most 74,000 / 74,200 |
| SLVT share | 26.39% | 8.38% | 8.47% | at most 32% |
| Setup at SS | +8.6 ps | +8.7 ps | +6.3 ps | at least 0 |
| Hold at FF | +5.2 ps | +6.1 ps | +5.9 ps | at least 0 |
| Delay cells, of them on scan inputs only | 2,511 / 1,033 | 2,511 / 1,033 | 2,531 / 1,042 | (own figure) |
| ECO cells added, nets rerouted | -- | -- | 168, 297 | at most 180, 300 |

Release 1.1 (run 17) gave 50.19 mW, 6.43 mW of clock power and 79,381
placed cells, with 7,451 delay cells, 6,284 of them on scan inputs only.
The ECO's worst setup path is now the white level clamp (+6.3 ps): eight
of its frozen gates were moved to LVT by the power stage while they had
30 ps to spare, before the ECO lengthened the path. The ECO rerouted 297
nets, 3 under its own goal.

Run 22, the first release run of 1.3, exited 0 after 3 h 19 min, beside
three other builds; it was not one `make signoff` from an empty `build/`,
since its clone had built the stages up to the routed database at release
1.2's flow and was moved forward twice for the recorded rows of
`runs/signoff.csv` alone. Run 23 is that uninterrupted build. Builds at
eight threads repeated byte for byte: three of three in record r14 at
every stage, frozen and ECO, and run 23 equal to run 22 at every stage.
Their SPEF files differ only in the date line and their GDS files only in
the time stamps (`strmcmp` finds no difference).

Release 1.2 (commit `b5d0521`, tag `v1.2`, run 21) recovered clock power
and cells: a clock tree of `BUFx6f` whose 941 leaves take a `BUFx4`
(release 1.1: 1,474 `BUFx12` and 684 dummy loads), scan chains stitched
again in tree order after the tree with 102 `DLLx1` lockup latches, no
`optimize_mirroring` in the tree stage, port budgets whose reference
register is chosen as sign-off chooses it, and standalone hand-off SDCs
for each mode and corner (`runs/r12_clock_scan_recovery.rst`,
`runs/r13_release_1_2.rst`). It was SIGNOFF OPEN on both databases, with
power_mw at 48.062 and 48.047 mW against 48.0 in `signoff/pending`.

## Release 1.1

Release 1.1 is commit `8060546` (tag `v1.1`), and its release run is run
16 of `runs/README.rst` (record `runs/r10_held_eco_route.rst`): `make
signoff THREADS=8` in a fresh clone with `build/` absent, on a machine with
no earlier build, which rebuilt the frozen block from RTL to GDS, its
hand-off views, the white level ECO and its views, and ran both sign-off
runs and the project's own checks on both. The run started at commit
`ae2f04c` and its clone was moved forward once, to commit `007c58f`, while
the frozen database was still being built: the move changed only the ECO's
route stage (`flow/eco_route.tcl`), which had not started. Nothing was
started by hand. Release 1.1 adds only the run's record, instance report
and pictures, and its figures in this README and the documents.

Run 17 (`runs/r11_release_rerun.rst`) repeated the release run with no step
by hand: one `make signoff THREADS=8` in a fresh clone of commit `d4e98cd`
(release 1.1 with only this README's line naming the release commit
changed), with `build/` absent. It exited 0 after 2 h 40 min with SIGNOFF
PASS on both databases and every own check passing: frozen setup +23.1 ps
and hold at FF +6.2 ps; ECO setup +14.7 ps, hold at FF +6.2 ps, 167 cells
added and 285 nets rerouted.

| Database | Sign-off | Own checks | State |
|---|---|---|---|
| Frozen (`dre`, RTL of commit `b8aa56c`) | **SIGNOFF PASS** (29 passed, 5 N/A) | all pass | signed off |
| ECO (`dre_eco`, white level change) | **SIGNOFF PASS** (30 passed, 4 N/A) | all pass | signed off |

Both databases are signed off, and `signoff/pending` is empty. The ECO met
its own goals: 166 cells added (at most 180) and 266 nets rerouted (at
most 300) in run 16, and 167 and 285 in run 17. Three rebuilds of the
frozen database at eight threads on one machine gave two databases, since the tree
stage's `optimize_mirroring` breaks a tie between equal orientations of a
hold buffer differently from run to run, and the global route stage's hold
repair then names two buffers in the other order: database A (run 17,
equal byte for byte to an earlier rebuild on the same machine) or B (run
16). Both are signed off with their ECOs (`runs/r11_release_rerun.rst`).

Release 1.0 (commit `7bdeaac`, tag `v1.0`, run 14, repeated exactly by the
uninterrupted run 15 of `runs/r09_release_rerun.rst`) signed off the frozen
database and left the ECO database open on its own goal of at most 300
rerouted nets (29,940, since its ECO routed every net again) and with the
port clock report failing on its views. Run 16 routes only the touched
nets against the held wires of the others, and names the ECO's new module
levels so that the timer finds their cells in the SPEF
(`runs/r10_held_eco_route.rst`).

The RTL is frozen at commit `b8aa56c`. The outline is fixed at a die of
249.48 x 124.74 um (31,120.1 um2) and a core of 245.16 x 122.58 um, which
the frozen netlist fills to 53.07% on the floorplan database. The white
level change of the specification's Section 11 is kept as patches in `eco/`
and made by `flow/eco_white_level.tcl` on the routed frozen database.

The checks of run 16 are given in the following table for both databases.

| Class | Checks | Frozen | ECO |
|---|---|---|---|
| Function | lock, design, bench, coverage, mutants, gatesim, goals | pass | pass |
| Logic | size, structure, crossings, equiv, rtl, frozen | pass (frozen N/A) | pass |
| Layout | placement, macros, grid, routing, power, ir | pass | pass |
| Decks | drc, lvs | pass | pass |
| Timing | corners, parasitics, sdc, constrained, exceptions, slack, clocks, electrical | pass | pass |
| Project | record | pass | pass |
| Not applicable | antenna, rebuilt, levels, faults | the kit has no antenna rules, and nothing is rebuilt | same |

## Targets and results

Each target of the specification is given below with the figures of runs
22 and 23, the release runs of release 1.3, which gave the same databases. Figures that rest on the SRAMs'
typical-only views (timing through a macro, power, IR) are estimates.

| Target | Limit | Frozen (runs 22, 23) | ECO (runs 22E, 23E) | Source |
|---|---|---|---|---|
| Clock, setup at SS with OCV | 943 ps | +8.7 ps | +6.3 ps | sign-off |
| Hold at SS, TT and FF | 0 ps | +18.4, +13.0 and +6.1 ps | +8.5, +9.0 and +5.9 ps | sign-off |
| Clock pin slew | 60 ps | 51.8 ps | 51.8 ps | sign-off |
| Port registers against the register mean | 47.15 ps | -29.9 to +19.1 ps at SS, -17.2 to +8.6 ps at FF | -27.4 to +18.8 ps at SS, -13.4 to +8.9 ps at FF | own script |
| Signal slew | 320 ps | 287.8 ps at SS | 287.3 ps at SS | sign-off |
| Throughput | at most 40 cycles a pixel | 34.53 cycles a pixel | 34.53 | `test=workload` |
| Array width | 32 to 64 MACs | 40 (8 lanes x 5 pixels) | 40 | R01 |
| Size | about 50,000 cells, ceiling 100,000 | 69,524 synthesized (sign-off's count), 73,765 placed | 69,653 synthesized, 73,891 placed | sign-off |
| Starting utilization | 53% | 53.07% | unchanged | floorplan check |
| Outline | 2:1 rectangle, fixed at freeze | die 249.48 x 124.74 um (31,120.1 um2) | unchanged | sign-off goal |
| SLVT share | at most 32% | 8.38% | 8.47% | own script |
| Routing layers | M1 to M7 signal, M8 and M9 power | as planned, 0 router violations | as planned, 0 router violations | flow, sign-off routing |
| Static IR drop | 2% a rail | 1.49% (10.4 mV) on VDD, 1.19% on VSS | same | sign-off |
| Power on the workload | goal of release 1.2: at most 48.0 mW | 47.09 mW (25.0 mW of macros) | 47.08 mW | sign-off |
| Clock power on the workload | goal of release 1.2: at most 4.5 mW | 4.28 mW | 4.28 mW | sign-off |
| DRC and LVS | clean | pass. 30,517 markers in 17 rules that stock blocks break too are not judged | pass. 30,506 markers in the same rules are not judged | sign-off |
| Testbench | every run passes | 11 of 11 | 12 of 12 | sign-off bench |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| ECO cells added | at most 180 (own goal) | -- | 168 | sign-off goal |
| ECO nets rerouted | at most 300 (own goal) | -- | 297 | sign-off goal |

The rtl check passes with the merged register groups listed under
`[[retimed]]`, where 1,367 of 33,966 compare points rested on random cycles
in run 13, so that proof is partial (`doc/verification.rst`).

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | Specification: network, units, memories, schedule, clocks, floorplan, power, budgets |
| `doc/interface.rst` | Ports, packets, registers and ordering rules, enough to verify from |
| `doc/verification.rst` | Reference model, testbench runs and functional results |
| `doc/design_review.rst` | Plan review findings and the tests that cover them |
| `doc/integration.rst` | Hand-off views and integration notes |
| `runs/` | Table of layout runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenSTA (`sta`, for the hand-off checks), Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. No PDK file is copied into the repository. The flow reads the ASAP7
platform of `$FLOW_HOME` in place.

## Use

The test command is `make ci` (run by `.ci/run`). It regenerates the
testbench cases from the model and compares them, runs the testbench,
coverage and mutants through `signoff run --only`, takes the design through
synthesis, floorplan and placement, runs `signoff run --early` on the placed
database, and holds the placed design to the floorplan and scan targets with
the project's own checks. CI gives the mutants four threads and the
placement eleven (`make ci THREADS=11`). CI passed in 975 s (16
minutes) on the landing of commit `6d018c1`.

| Target | Result |
|---|---|
| `make bench` | Testbench runs on the RTL through `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make cts global-route route repair final gds` | Clock tree, routing, the two repair rounds on the routed database, the SLVT to LVT power recovery, fill and GDS, each stage from the last |
| `make handoff` | The hand-off views of both databases (GDS, LEF, Liberty at SS, TT and FF with an early view for hold, netlist, SPEF, a standalone SDC for each mode and corner, pin order), each SDC read back against that database's sign-off run and the Liberty model compared with flat timing; `make handoff-views` builds the frozen views alone |
| `make eco eco-handoff` | The white level ECO on the frozen routed database (`eco/eco_layout.mk`: splice, route of the touched nets against the held wires of the others, one repair round, final views and instance report), its GDS and its hand-off views |
| `make eco-src eco-cases eco-bench eco-mutants` | The patched sources of the ECO in `build/eco/src`, its cases, and its testbench, coverage and mutants through `signoff/dre_eco.toml` |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views of both databases, both whole sign-off runs, then the project's own scripts on both sets of final views; fails if any of them fails |

Thread counts are pinned by `THREADS` (default 8). At eight threads every stage repeats exactly: four builds of release 1.3, run 23 among them, gave byte-identical databases from synthesis to the final frozen database, and four builds of the ECO (`runs/r14_release_1_3.rst`, `runs/r15_release_run.rst`). In release 1.2 the routed repair round still ordered the pins of a new clock buffer by handle address, so that two builds differed from that round on; in release 1.1 the tree stage's `optimize_mirroring` broke ties differently from run to run (`runs/r11_release_rerun.rst`). Releases 1.0 to 1.3 were built at eight threads.
