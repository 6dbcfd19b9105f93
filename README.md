# DRE: detail restoration engine

The DRE is the detail restoration stage of a phone camera ISP. It runs a fixed
four-layer INT8 CNN (1 to 8, 8 to 8, 8 to 8 and 8 to 1 channels, 3x3 kernels)
on the luma plane, in vertical stripes of up to 128 input columns, and adds
the network's output back to the luma to restore texture that denoise
removed. Configuration and luma rows arrive on one 64-bit AXI4-Stream, and
restored luma leaves six pixels a beat on another. The block is hardened
flat in ASAP7 at 1.06 GHz (943 ps), with an 8 x 5 INT8 multiply-accumulate
array and 16 SRAM macros.

Three databases are handed over, all built from the RTL of commit
`a23b215` and signed off (SIGNOFF PASS): the frozen block (run 28), the
white level ECO on its routed database (run 28E), and the start of frame
change, made with metal and vias alone on the white level database (run
28M), which is the one the ISP takes. In all three, both stream ports
close at the first edge that samples `rst_n` low. A fourth level, the
derivative `dre_compact`, lays the start of frame function out again in
the next SoC's 3:2 slot of 194.4 x 129.6 um (run 29C); it is SIGNOFF OPEN
on the one item of `signoff/pending`, its record row. The state of each
level is given under State, and the hand-off views and integration notes
in `doc/integration.rst`.

![Routed DRE at the same scale: start of frame database, run 28M (left), and the derivative, run 29C (right)](doc/img/dre_layout.png)

The picture is written by `make readme-picture` from the route pictures of
`flow/metal_picture.tcl` and the derivative's final stage. Run 27's frozen
layout and run 28M's touched nets are pictured in
`runs/r19_reset_repair.rst`.

## Targets and results

Each target of the specification is given below with the figures of runs
28 (frozen database), 28E (white level), 28M (start of frame) and 29C (the
derivative), from their sign-off runs and from the project's own scripts
on their final views. How each was built is given under State. Figures
that rest on the SRAMs' typical-only views (timing through a macro,
power, IR) are estimates.

| Target | Limit | Frozen (run 28) | White level (28E) | Start of frame (28M) | Derivative (29C) | Source |
|---|---|---|---|---|---|---|
| Clock, setup at SS with OCV | 943 ps | +7.1 ps | +7.9 ps | +7.8 ps | +4.7 ps | sign-off |
| Hold at SS, TT and FF | 0 ps | +14.9, +11.6 and +5.6 ps | +14.8, +11.8 and +5.7 ps | +14.8, +11.7 and +5.9 ps | +5.1, +15.8 and +5.4 ps | sign-off |
| Clock pin slew | 60 ps | 54.6 ps | 54.6 ps | 54.6 ps | 53.9 ps | sign-off |
| Port registers against the register mean | 47.15 ps | -24.9 to +2.3 ps at SS | -25.4 to +3.1 ps at SS | -25.4 to +3.1 ps at SS | -24.2 to +6.4 ps at SS | own script |
| Signal slew | 320 ps | pass | pass | pass | pass | sign-off |
| Throughput, stripes of N = 20 | at most 40 cycles a pixel | 34.53 | 34.53 | 34.53 | 34.53 | `test=workload` |
| Size | about 50,000 cells, ceiling 100,000 | 69,545 synthesized, 73,846 placed | 69,804, 73,977 | 69,723, 73,977 | 69,723, 73,598 | sign-off |
| Starting utilization | 53% | 53.07% (frozen outline) | unchanged | unchanged | 65.55% (set by the slot) | floorplan check |
| Outline | 2:1 rectangle, fixed at freeze; the slot for the derivative | die 249.48 x 124.74 um | unchanged | unchanged | die 194.4 x 129.6 um, 3:2 (slot) | sign-off |
| SLVT share | at most 32% | 11.01% | 11.09% | 11.09% | 9.52% | own script |
| Routing layers | M1 to M7 signal, M8 and M9 power | 0 router violations | 0 | 0 | 0 | flow, sign-off |
| Static IR drop | 2% a rail | 1.62% | 1.62% | 1.62% | 1.07% | sign-off |
| Power on the workload | at most 48.0 mW (goal) | 47.46 mW | 47.45 mW | 47.45 mW | 46.81 mW | sign-off |
| Clock power | at most 4.5 mW (goal) | 4.39 mW | 4.40 mW | 4.40 mW | 3.93 mW | sign-off |
| DRC and LVS | clean | pass | pass | pass | pass | sign-off |
| Testbench, coverage | every run, 90% | 11 of 11, 100% | 12 of 12, 100% | 12 of 12, 100% | 12 of 12, 100% | sign-off |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | 28 of 30, 17 of 20 | sign-off |
| Cells added, removed, resized, moved | own goals | -- | 173, 42, 2, 0 (at most 180 added) | 0, 0, 0, 0 (at most 0 each) | -- | sign-off |
| Nets rerouted | own goals | -- | 289 (at most 300) | 27 (at most 40) | -- | sign-off |

## State

The state of each level is given in the following table. The rows of
`signoff/pending` list every item that fails on a built database, with its
figure.

| Level | Configuration | Run | State |
|---|---|---|---|
| Frozen | `signoff/dre.toml` | 28 | **SIGNOFF PASS**; own checks and hand-off checks pass |
| White level ECO | `signoff/dre_eco.toml` | 28E | **SIGNOFF PASS**; own checks and hand-off checks pass |
| Start of frame | `signoff/dre_metal.toml` | 28M | **SIGNOFF PASS**; own checks and hand-off checks pass, and its LEF pins equal run 28E's |
| Derivative | `signoff/dre_compact.toml` | 29C | **SIGNOFF OPEN** on its record row alone, listed in `signoff/pending` while the derivative's own job is deferred; own checks and hand-off checks pass, and its LEF pin order equals run 28M's |

Run 28's frozen database is a build from an empty `build/` in a fresh
clone (commit `1fa9e8a`, flow of commit `eed7f76`) continued through the
hold branch stage of commit `9300641`. The white level ECO was built on it
with the flow of commit `a1623e6`, and the start of frame change with the
route script of commit `78a1b1b`. The derivative is the same clone's
build continued through the hold branch stage and the power recovery with
its slew bar (commit `221e679`), which leaves the frozen database as it
was. The three handed-over levels were signed off with `--record`
(`runs/signoff.csv`) between commits `a1623e6` and `8571ddd`, whose
sign-off files differ only in a comment of `signoff/dre_metal.toml` and
in a row of `signoff/pending` that no longer applied, and the derivative
at commit `221e679`. A second build of commit
`8571ddd` from an empty `build/` in a fresh clone (run 30, `make metal
THREADS=8`) gave runs 28, 28E and 28M's stage databases, netlists and
DEFs byte for byte. The record of these runs is `runs/r19_reset_repair.rst`.

No `make signoff` from an empty `build/` has been run at the current flow,
so these databases carry no release number (see Releases).

Every ECO and metal change script in the tree is used by these layouts,
so none is kept outside the build.

## Releases

A release is a commit built and signed off by one `make signoff
THREADS=8` in a fresh clone with `build/` absent. The last, release 1.4
(commit `10f1bce`, run 25), is built from the RTL before the reset repair
of commit `a23b215` and is not handed over. The history of releases 1.0 to
1.4 is in `doc/releases.rst`.

## Use

The test command is `make ci` (run by `.ci/run`). It regenerates the cases
of all three levels from their models and compares them, runs the
testbench, coverage and mutants through `signoff run --only`, takes the
frozen design and the derivative through synthesis, floorplan and
placement, runs `signoff run --early` on both placed databases, and holds
both to the floorplan and scan targets with the project's own checks and
their bad cases. CI gives the mutants four threads, the frozen placement
six and the derivative's five (`make ci THREADS=6 COMPACT_THREADS=5`).
`.ci/run` on a clean clone of commit `7e33dcd` with an empty HOME passed in
12 min 40 s.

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
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views of all four databases, the four whole sign-off runs and the project's own scripts on each set of final views, with the chain of the three handed-over levels (8 threads) beside the derivative (7 threads); fails if any of them fails |

Thread counts are pinned by `THREADS` (default 8) and, for the derivative, `COMPACT_THREADS` (default 7). At eight threads every
stage of the three levels has repeated byte for byte
(`runs/r14_release_1_3.rst`, `runs/r15_release_run.rst`,
`runs/r17_release_1_4.rst`, `runs/r19_reset_repair.rst` section 7.4).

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
| `flow/levels/` | Outline settings of the block and of the derivative |
| `runs/` | Table of layout runs and a record of each run that decided something |
