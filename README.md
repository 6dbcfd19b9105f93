# DRE: detail restoration engine

The DRE is the detail restoration stage of a phone camera ISP. It runs a fixed
four-layer INT8 CNN (1 to 8, 8 to 8, 8 to 8 and 8 to 1 channels, 3x3 kernels)
on the luma plane, in vertical stripes of up to 128 input columns, and adds
the network's output back to the luma to restore texture that denoise
removed. Configuration and luma rows arrive on one 64-bit AXI4-Stream, and
restored luma leaves six pixels a beat on another. The block is hardened
flat in ASAP7 at 1.06 GHz (943 ps), with an 8 x 5 INT8 multiply-accumulate
array and 16 SRAM macros.

![Placed DRE](doc/img/dre_layout.png)

## Targets and results

Each target of the specification is given below with the latest measured
figure and the run that gave it. Run numbers refer to `runs/README.rst`, and
the function results come from `signoff run --only
lock,design,bench,coverage,mutants` at commit `4fa153b`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Clock, setup at SS with OCV | 943 ps | +24.4 ps placed, ideal clock | run 5 |
| Hold at SS and FF | 0 ps | -4.0 ps at FF after global route, trial placement | run 6 |
| Throughput | at most 40 cycles a pixel | 34.53 cycles a pixel | `test=workload` |
| Array width | 32 to 64 MACs | 40 (8 lanes x 5 pixels) | R01 |
| Size | about 50,000 cells, ceiling 100,000 | 69,524 synthesized, 69,635 placed | run 5 |
| Starting utilization | 53% | 53.04% | run 5 |
| Outline | 2:1 rectangle | die 249.48 x 124.74 um | run 5 |
| SLVT share | at most 32% | 27.76% placed | run 5 |
| Global route overflow | none | 0 | run 4 |
| Routing layers | M1 to M7 signal, M8 and M9 power | grid as planned, routing not run | |
| Static IR drop | 2% a rail | not run | |
| DRC and LVS | clean | not run | |
| Testbench | every run passes | 11 of 11 | signoff bench |
| Coverage | 90% of lines and branches | 100% and 100% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | signoff mutants |

The design has been placed, and a trial placement has had its clock tree and
global route (run 6: -42.3 ps at SS on two paths from `m_axis_tready`, no
overflow). It has not been routed in detail, so it is not signed off, and no
whole sign-off run has been made. The RTL is not frozen.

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
| `make signoff` | Everything from a clean checkout to GDS and the whole sign-off run |

Thread counts are pinned by `THREADS` (default 8), so runs repeat exactly.
