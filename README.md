# DRE: detail restoration engine

The DRE is the detail restoration stage of a phone camera ISP. It runs a fixed
four-layer INT8 CNN (1 to 8, 8 to 8, 8 to 8 and 8 to 1 channels, 3x3 kernels)
on the luma plane, in vertical stripes of up to 128 input columns, and adds
the network's output back to the luma to restore texture that denoise
removed. Configuration and luma rows arrive on one 64-bit AXI4-Stream, and
restored luma leaves six pixels a beat on another. The block is hardened
flat in ASAP7 at 1.06 GHz (943 ps), with an 8 x 5 INT8 multiply-accumulate
array and 16 SRAM macros.

![Routed DRE, run 9](doc/img/dre_layout.png)

## Status

The block has been routed to GDS and signed off whole once (run 9 of
`runs/README.rst`, RTL of commit `b8aa56c`, flow of commit `287dd9f`). The
verdict is SIGNOFF FAIL, so the block is **not signed off**. Every miss is
listed in `signoff/pending` with its figure, and the run's figures are
recorded in `runs/signoff.csv`.

The RTL is frozen at commit `b8aa56c`. The outline is fixed at a die of
249.48 x 124.74 um (31,120.1 um2) and a core of 245.16 x 122.58 um, which
the frozen netlist fills to 53.07% on the floorplan database. A later RTL
change needs a reason from a report, a review finding or a failing test.

The checks of run 9 are given in the following table.

| Class | Checks | Result |
|---|---|---|
| Function | lock, design, bench, coverage, mutants, gatesim, goals | pass |
| Logic | size, structure, crossings, equiv | pass |
| Logic | rtl | fail: 1,775 registers unmatched behind 172 that synthesis merged or renamed. With those listed under `[[retimed]]` it passes in a run of its own on the same netlist (1,367 of 33,966 points rest on random cycles) |
| Layout | placement, macros, grid, routing, power, ir | pass |
| Decks | drc, lvs | pass (ASAP7 has no LVS deck, see the check's notes) |
| Timing | corners, parasitics, sdc, constrained, exceptions | pass |
| Timing | slack | fail: hold at FF -20.4 ps (21 endpoints), at TT -11.6 ps, at SS -1.2 ps; setup passes (+4.1 ps) |
| Timing | clocks | fail: one scan-out register 72.7 ps after the mean (limit 47.15 ps), clock slew 68.0 ps at TT (limit 60) |
| Timing | electrical | fail: 79 pins over the 320 ps slew limit at SS, 6 scan-out ports without a buffer |
| Not applicable | frozen, antenna, rebuilt, levels, faults | the kit has no antenna rules, nothing is frozen or rebuilt yet |

## Targets and results

Each target of the specification is given below with the latest measured
figure and the run that gave it. Run numbers refer to `runs/README.rst`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS with OCV | 943 ps | +4.1 ps | run 9, sign-off |
| Hold at SS, TT and FF | 0 ps | -20.4 ps at FF | run 9, sign-off |
| Throughput | at most 40 cycles a pixel | 34.53 cycles a pixel | `test=workload` |
| Array width | 32 to 64 MACs | 40 (8 lanes x 5 pixels) | R01 |
| Size | about 50,000 cells, ceiling 100,000 | 69,540 synthesized, 79,217 routed | run 9 |
| Starting utilization | 53% | 53.07% | floorplan check |
| Outline | 2:1 rectangle | die 249.48 x 124.74 um | run 9 |
| SLVT share | at most 32% | 25.03% routed | run 9, own script |
| Global route overflow | none | 0 | run 9 |
| Routing layers | M1 to M7 signal, M8 and M9 power | as planned, 0 DRC after detailed routing | run 9 |
| Static IR drop | 2% a rail | 1.47% (10.3 mV), an estimate resting on the stated macro power | run 9, sign-off |
| Power on the workload | no limit, input to the IR check | 50.2 mW (25.0 mW of macros), an estimate resting on the stated macro power | run 9, sign-off |
| DRC and LVS | clean | pass. The deck ran on 65 of the die's 325 windows, and 30,516 markers in 17 rules that stock blocks break too are not judged | run 9, sign-off |
| Testbench | every run passes | 11 of 11 | signoff bench |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff mutants |

The project's own checks on run 9's final views pass: the scan shift
through all 8 chains, the four-state reset simulation in Icarus, the SLVT
share (25.03%), and the floorplan and scan check (53.07%). The port clock
script puts the port registers between -36.6 and +72.7 ps of the register
mean at SS.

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
the project's own checks.

| Target | Result |
|---|---|
| `make bench` | Testbench runs on the RTL through `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid, scan swap and stitching, placement |
| `make cts global-route route final gds handoff` | Clock tree, routing, fill, GDS and the hand-off views, each stage from the last |
| `make signoff` | Everything from a clean checkout to GDS and the hand-off views, the whole sign-off run, then the project's own scripts on the final views; fails if any of them fails |
| `make eco` | Timing repair on the routed database and a route of the changed nets. Not in the main line: its detailed route takes up every net again (run record r05) |

Thread counts are pinned by `THREADS` (default 8), so runs repeat exactly.
