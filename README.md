# DRE: detail restoration engine

The DRE is the detail restoration stage of a phone camera ISP. It runs a fixed
four-layer INT8 CNN (1 to 8, 8 to 8, 8 to 8 and 8 to 1 channels, 3x3 kernels)
on the luma plane, in vertical stripes of up to 128 input columns, and adds
the network's output back to the luma to restore texture that denoise
removed. Configuration and luma rows arrive on one 64-bit AXI4-Stream, and
restored luma leaves six pixels a beat on another. The block is hardened
flat in ASAP7 at 1.06 GHz (943 ps), with an 8 x 5 INT8 multiply-accumulate
array and 16 SRAM macros.

Three databases are delivered: the frozen block (RTL of commit `b8aa56c`),
the white level ECO on its routed database, and the start of frame change,
made with metal and vias alone on the white level database, which is the
one the ISP takes. A fourth, the derivative `dre_compact`, lays the start of
frame function out again in the next SoC's 3:2 slot of 194.4 x 129.6 um.

![Routed DRE at the same scale: start of frame database, run 25M (release 1.4, left), and the derivative, run 26 (right)](doc/img/dre_layout.png)

The picture is written by `make readme-picture` from the route pictures of
`flow/metal_picture.tcl` and the derivative's final stage.

## Targets and results

Each target of the specification is given below with the figures of release
1.4's release run: run 25 (frozen database), 25E (white level) and 25M
(start of frame), all of commit `10f1bce`, and of the derivative's run 26 in
the working build of commit `c146e36`. Figures that rest on the SRAMs'
typical-only views (timing through a macro, power, IR) are estimates.

| Target | Limit | Frozen (run 25) | White level (25E) | Start of frame (25M) | Derivative (26) | Source |
|---|---|---|---|---|---|---|
| Clock, setup at SS with OCV | 943 ps | +8.7 ps | +6.3 ps | +6.3 ps (flag path +7.2 ps by the flow) | +4.3 ps | sign-off |
| Hold at SS, TT and FF | 0 ps | +18.4, +13.0 and +6.1 ps | +8.5, +9.0 and +5.9 ps | +8.5, +9.0 and +5.9 ps | +17.9, +12.4 and +5.2 ps | sign-off |
| Clock pin slew | 60 ps | 51.8 ps | 51.8 ps | 51.8 ps | 54.8 ps | sign-off |
| Port registers against the register mean | 47.15 ps | -29.9 to +19.1 ps at SS | -27.4 to +18.8 ps at SS | -27.4 to +18.8 ps at SS | **-49.6 to +22.0 ps at SS, 4 of 214 over** | own script |
| Signal slew | 320 ps | 287.8 ps at SS | 287.3 ps at SS | 305.5 ps at SS (the flag's QN wire) | pass (sign-off) | sign-off |
| Throughput, stripes of N = 20 | at most 40 cycles a pixel | 34.53 | 34.53 | 34.53 | 34.53 | `test=workload` |
| Size | about 50,000 cells, ceiling 100,000 | 69,524 synthesized, 73,765 placed | 69,653, 73,891 | 69,727, 73,891 | 69,727 synthesized, 73,424 placed | sign-off |
| Starting utilization | 53% | 53.07% | unchanged | unchanged | 65.57% (set by the slot) | floorplan check |
| Outline | 2:1 rectangle, fixed at freeze; the slot for the derivative | die 249.48 x 124.74 um | unchanged | unchanged | die 194.4 x 129.6 um, 3:2 (slot) | sign-off |
| SLVT share | at most 32% | 8.38% | 8.47% | 8.47% | 10.44% | own script |
| Routing layers | M1 to M7 signal, M8 and M9 power | 0 router violations | 0 | 0 | 0 | flow, sign-off |
| Static IR drop | 2% a rail | 1.49% on VDD, 1.19% on VSS | same | 1.49% on VDD | 1.02% on VDD, 1.35% on VSS | sign-off |
| Power on the workload | at most 48.0 mW (goal) | 47.09 mW | 47.08 mW | 47.08 mW | 46.87 mW | sign-off |
| Clock power | at most 4.5 mW (goal) | 4.28 mW | 4.28 mW | 4.28 mW | 3.91 mW | sign-off |
| DRC and LVS | clean | pass | pass | pass | pass | sign-off |
| Testbench, coverage | every run, 90% | 11 of 11, 100% | 12 of 12, 100% | 12 of 12, 100% | 12 of 12, 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off |
| Cells added, removed, resized, moved | own goals | -- | 168 added (at most 180) | 0 of each (at most 0) | -- | sign-off |
| Nets rerouted | own goals | -- | 297 (at most 300) | 24 (at most 40) | -- | sign-off |

## State

The state of each level is given in the following table. `signoff/pending`
is empty.

| Level | Configuration | Sign-off | Own checks | State |
|---|---|---|---|---|
| Frozen | `signoff/dre.toml` | **SIGNOFF PASS** (run 25) | all pass | signed off, release 1.4 |
| White level ECO | `signoff/dre_eco.toml` | **SIGNOFF PASS** (run 25E) | all pass | signed off, release 1.4 |
| Start of frame | `signoff/dre_metal.toml` | **SIGNOFF PASS** (run 25M) | all pass | signed off, release 1.4 |
| Derivative | `signoff/dre_compact.toml` | **SIGNOFF FAIL** (run 26): clocks (4 port registers up to 49.6 ps from the register mean against 47.15 ps) and record (no row yet in `runs/signoff.csv`) | four-state reset simulation, scan shift (8 chains, 115 lockup latches), SLVT share and floorplan check pass; port clock report 4 over | not signed off, open |

All three databases were built and signed off by one `make signoff THREADS=8` from an empty `build/` in a fresh clone of commit `10f1bce` (run 25, `runs/r17_release_1_4.rst`). Its frozen and white level databases equal release 1.3's (run 23) byte for byte, and its start of frame database equals run 24M's (`runs/r16_metal_start_of_frame.rst`). The own checks (four-state reset simulation of the netlist, scan shift through the 8 chains and 102 lockup latches, SLVT share, port clock report, floorplan and scan check) and the hand-off checks (six standalone SDCs and three Liberty models within 5 ps, the bad SDC and bad model failing, and for the start of frame database its LEF pins equal to the white level database's, with a moved pin failing) passed on all three databases in that run.

The derivative (run 26, `runs/r18_compact_derivative.rst`) was built at seven threads in the working build from the commits of this work and signed off whole. Sign-off passed 27 checks and failed two: four port registers on the east edge take the clock up to 49.6 ps before the register mean at SS against the 47.15 ps limit, and `runs/signoff.csv` has no row for the level yet, which is recorded at the release run. Both are open. Its own checks and hand-off checks passed in that run (six SDCs at 0.0 ps from sign-off, three models within 5 ps, bad cases failing, LEF pin order equal to the start of frame LEF's). With the per-level scripts, the frozen, white level and start of frame databases were rebuilt in a fresh clone (`make metal`, eight threads) and equal release 1.4's byte for byte.

The checks of runs 25, 25E and 25M are given in the following table.

| Class | Checks | Frozen | White level | Start of frame |
|---|---|---|---|---|
| Function | lock, design, bench, coverage, mutants, gatesim, goals | pass | pass | pass |
| Logic | size, structure, crossings, equiv, rtl, frozen | pass (frozen N/A) | pass | pass |
| Layout | placement, macros, grid, routing, power, ir | pass | pass | pass |
| Decks | drc, lvs | pass | pass | pass |
| Timing | corners, parasitics, sdc, constrained, exceptions, slack, clocks, electrical | pass | pass | pass |
| Project | record | pass | pass | pass |
| Not applicable | antenna, rebuilt, levels, faults | the kit has no antenna rules, nothing is rebuilt | same | same |

## Releases

Release 1.4 is commit `10f1bce`, built and signed off by run 25 (25, 25E, 25M): one `make signoff THREADS=8` in a fresh clone with `build/` absent and an empty HOME, which exited 0 after 4 h 24 min. The commits after it on the main branch change only documents and run records. Release 1.3 is commit `6d018c1` (run 23). Release 2.0, the four levels from one `make signoff`, has not been made. The history of releases 1.0 to 1.4 is in `doc/releases.rst`.

## Use

The test command is `make ci` (run by `.ci/run`). It regenerates the cases
of all three levels from their models and compares them, runs the
testbench, coverage and mutants through `signoff run --only`, takes the
frozen design and the derivative through synthesis, floorplan and
placement, runs `signoff run --early` on both placed databases, and holds
both to the floorplan and scan targets with the project's own checks and
their bad cases. CI gives the mutants four threads, the frozen placement
six and the derivative's five (`make ci THREADS=6 COMPACT_THREADS=5`).
`.ci/run` on a clean clone of commit `c146e36` with an empty HOME passed in
17 min 0 s, with a sign-off run beside it, and on a clean clone of commit
`88df91c` in 16 min 30 s.

| Target | Result |
|---|---|
| `make bench` | Testbench runs on the RTL through `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make cts global-route route repair final gds` | Clock tree, routing, the two repair rounds on the routed database, the SLVT to LVT power recovery, fill and GDS, each stage from the last |
| `make eco` | The white level ECO on the frozen routed database (`eco/eco_layout.mk`) |
| `make metal` | The start of frame change on the white level database (`eco/metal_layout.mk`: spare hook-up, route of the touched nets against held wires, final views, instance report, pictures, GDS and the changed layers) |
| `make eco-src eco-cases eco-bench eco-mutants`, `make metal-src metal-cases metal-bench metal-mutants` | The patched sources, cases, testbench, coverage and mutants of each change |
| `make compact`, `make signoff-compact`, `make compact-handoff` | The derivative (`flow/compact.mk`, settings in `flow/levels/dre_compact.tcl`): its GDS; its sign-off run, own checks and views; its views alone |
| `python3 scripts/throughput.py` | Cycles per output pixel of the workload at each stripe width (default N = 1 to 5 and 20), from the model's cases and the testbench under Verilator |
| `make -f flow/compact.mk ir-estimate` | Static IR estimate of the derivative's placed database at the candidate strap pitches of the specification |
| `make handoff` | The hand-off views of all four databases (GDS, LEF, Liberty at SS, TT and FF with an early view, netlist, SPEF, a standalone SDC for each mode and corner, pin order), each SDC read back against that database's sign-off run, the Liberty model compared with flat timing, the start of frame database's LEF pins compared with the white level database's, and the derivative's LEF pin order compared with the start of frame database's |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views of all four databases, the four whole sign-off runs and the project's own scripts on each set of final views, with the released chain (8 threads) beside the derivative (7 threads); fails if any of them fails |

Thread counts are pinned by `THREADS` (default 8) and, for the derivative, `COMPACT_THREADS` (default 7). At eight threads every
stage of the three levels has repeated byte for byte
(`runs/r14_release_1_3.rst`, `runs/r15_release_run.rst`,
`runs/r17_release_1_4.rst`).

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD, OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenSTA (`sta`), Yosys, Verilator, Icarus Verilog, KLayout
with `strmxor`, and Python 3 with NumPy. No PDK file is copied into the
repository. The flow reads the ASAP7 platform of `$FLOW_HOME` in place.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | Specification: network, units, memories, schedule, clocks, floorplan, power, budgets, late changes |
| `doc/interface.rst` | Ports, packets, registers and ordering rules, enough to verify from (the patches in `eco/` carry each change's version) |
| `doc/verification.rst` | Reference model, testbench runs and functional results |
| `doc/design_review.rst` | Review findings and the tests that cover them |
| `doc/integration.rst` | Hand-off views and integration notes |
| `doc/releases.rst` | Releases 1.0 to 1.4 |
| `flow/levels/` | Outline settings of the released block and of the derivative |
| `runs/` | Table of layout runs and a record of each run that decided something |
