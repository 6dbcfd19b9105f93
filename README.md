# DRE: detail restoration engine

The DRE is the detail restoration stage of a phone camera ISP. It runs a fixed
four-layer INT8 CNN (1 to 8, 8 to 8, 8 to 8 and 8 to 1 channels, 3x3 kernels)
on the luma plane, in vertical stripes of up to 128 input columns, and adds
the network's output back to the luma to restore texture that denoise
removed. Configuration and luma rows arrive on one 64-bit AXI4-Stream, and
restored luma leaves six pixels a beat on another. The block is hardened
flat in ASAP7 at 1.06 GHz (943 ps), with an 8 x 5 INT8 multiply-accumulate
array and 16 SRAM macros.

![Routed DRE, run 13](doc/img/dre_layout.png)

## Status

The frozen block has been routed to GDS and signed off whole in run 13 of
`runs/README.rst` (RTL of commit `b8aa56c`, flow of commit `6171e1b`),
built by `make` at eight threads from run 9's synthesis, floorplan and
global placement. Its whole sign-off run (`signoff run signoff/dre.toml -j 10 --record`, both modes, SS, TT and FF) gives **SIGNOFF PASS** for `dre`, with `signoff/pending` empty, and the project's own scripts pass on its final views. Its figures are in `runs/signoff.csv`. A clean-checkout `make signoff` with `build/`
empty has not been run on this flow yet, and its run is the release run.

The white level change of the specification's Section 11 is written as
patches in `eco/` and as an ECO script on the routed database
(`flow/eco_white_level.tcl`). Its patched RTL passes the testbench (12 of 12
runs), coverage and mutants through `signoff/dre_eco.toml`. The ECO script
has been run to a routed database (0 router violations) on run 9's
database. Its run on run 13's database and the ECO's whole sign-off run
have not been completed, so the ECO database is **not signed off**, and
release 1.0 has not been made.

The RTL is frozen at commit `b8aa56c`. The outline is fixed at a die of
249.48 x 124.74 um (31,120.1 um2) and a core of 245.16 x 122.58 um, which
the frozen netlist fills to 53.07% on the floorplan database.

The checks of run 13 are given in the following table.

| Class | Checks | Result |
|---|---|---|
| Function | lock, design, bench, coverage, mutants, gatesim, goals | pass |
| Logic | size, structure, crossings, equiv, rtl | pass |
| Layout | placement, macros, grid, routing, power, ir | pass |
| Decks | drc, lvs | pass |
| Timing | corners, parasitics, sdc, constrained, exceptions, slack, clocks, electrical | pass |
| Not applicable | frozen, antenna, rebuilt, levels, faults | the kit has no antenna rules, and nothing is frozen or rebuilt at this level |

## Targets and results

Each target of the specification is given below with the latest measured
figure and the run that gave it. Run numbers refer to `runs/README.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS with OCV | 943 ps | +24.1 ps | run 13, sign-off |
| Hold at SS, TT and FF | 0 ps | +12.9, +10.5 and +6.2 ps | run 13, sign-off |
| Clock pin slew at TT | 60 ps | 50.6 ps | run 13, sign-off |
| Port registers against the register mean | 47.15 ps | -24.3 to +28.4 ps at SS, -14.3 to +18.4 ps at FF | run 13, own script |
| Signal slew | 320 ps | no pin over | run 13, sign-off |
| Throughput | at most 40 cycles a pixel | 34.53 cycles a pixel | `test=workload` |
| Array width | 32 to 64 MACs | 40 (8 lanes x 5 pixels) | R01 |
| Size | about 50,000 cells, ceiling 100,000 | 69,524 synthesized (sign-off's count), 79,382 placed | run 13, sign-off |
| Starting utilization | 53% | 53.07% | floorplan check |
| Outline | 2:1 rectangle, fixed at freeze | die 249.48 x 124.74 um (31,120.1 um2) | run 13, sign-off goal |
| SLVT share | at most 32% | 24.88% of 79,382 cells | run 13, own script |
| Global route overflow | none | 0 | run 12 (run 13 shares its routes) |
| Routing layers | M1 to M7 signal, M8 and M9 power | as planned, 0 router violations | run 13 |
| Static IR drop | 2% a rail | 1.58% (11.0 mV), an estimate resting on the stated macro power | run 13, sign-off |
| Power on the workload | no limit, input to the IR check | 50.2 mW (25.0 mW of macros), an estimate resting on the stated macro power | run 13, sign-off |
| DRC and LVS | clean | pass. 31,063 markers in rules that stock blocks break too are not judged | run 13, sign-off |
| Testbench | every run passes | 11 of 11 (12 of 12 on the ECO's patched RTL) | sign-off bench |
| Coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants |

The project's own checks on run 13's final views pass: the scan shift
through all 8 chains, the four-state reset simulation in Icarus, the SLVT
share, the floorplan and scan check, and the port clock report. The rtl
check passes with the merged register groups listed under `[[retimed]]`,
where 1,367 of 33,966 compare points rest on random cycles, so that proof
is partial (`doc/verification.rst`).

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
`$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout and Python 3 with
NumPy. No PDK file is copied into the repository. The flow reads the ASAP7
platform of `$FLOW_HOME` in place.

## Use

The test command is `make ci` (run by `.ci/run`). It regenerates the
testbench cases from the model and compares them, runs the testbench,
coverage and mutants through `signoff run --only`, takes the design through
synthesis, floorplan and placement, runs `signoff run --early` on the placed
database, and holds the placed design to the floorplan and scan targets with
the project's own checks. CI gives the mutants four threads and the
placement eleven (`make ci THREADS=11`), and a clean clone of commit
`4aef048` passed `.ci/run` in about 27 minutes on a loaded machine.

| Target | Result |
|---|---|
| `make bench` | Testbench runs on the RTL through `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make cts global-route route repair final gds handoff` | Clock tree, routing, the two repair rounds on the routed database, fill, GDS and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, pin order), each stage from the last |
| `make eco eco-handoff` | The white level ECO on the frozen routed database (`eco/eco_layout.mk`), its GDS and its hand-off views |
| `make eco-src eco-cases eco-bench eco-mutants` | The patched sources of the ECO in `build/eco/src`, its cases, and its testbench, coverage and mutants through `signoff/dre_eco.toml` |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views of both databases, both whole sign-off runs, then the project's own scripts on both sets of final views; fails if any of them fails |

Thread counts are pinned by `THREADS` (default 8), so runs repeat exactly. The frozen database of run 13 was built at eight threads.
