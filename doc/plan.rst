.. ============================================================================
.. plan.rst    DRE specification, floorplan and clocking
.. ============================================================================

==================
DRE specification
==================

1 Design
========

The detail restoration engine (DRE) restores luma texture that denoise has
removed. It sits after demosaic and denoise in the camera ISP, takes the luma
plane in vertical stripes of up to 128 input columns, runs a fixed four-layer
quantized CNN over each stripe and adds the network's output back to the
input luma. The block is hardened flat in ASAP7 at 1.06 GHz (943 ps), as one
level ``dre`` whose top module is ``dre``, with 16 SRAM macros.

The network is given in the following table. The convolutions are unpadded,
so a 128-column input stripe gives 126, 124, 122 and 120 columns.

===== ====== ======= ==================== ============ =========== ==========
Layer In ch  Out ch  Input operand        Weight words MACs/pixel  Columns
===== ====== ======= ==================== ============ =========== ==========
L1    1      8       10-bit luma          9            72          126
L2    8      8       INT8, 0 to 127       72           576         124
L3    8      8       INT8, 0 to 127       72           576         122
L4    8      1       INT8, 0 to 127       9            72          120
===== ====== ======= ==================== ============ =========== ==========

Every output channel has a requantization word (bias, 16-bit multiplier,
rounding right shift). ReLU is always applied in L1 to L3 and is selected by
a bit of the word in L4, whose signed output is the residual. The restored
pixel is the luma at the same position plus the residual, clamped to 0 and
1023. Packets, fields, arithmetic and the ordering rules are specified in
*DRE interface*, which is the reference for the testbench and the model.

2 Interfaces
============

The ports and their budgets are listed in the following table. All are
synchronous to ``clk``, and the budgets are the external delays that the
specification gives against the mean clock arrival at the registers.

======================================== ==== ====== ====== =================
Port                                     Dir  Width  Edge   External delay
======================================== ==== ====== ====== =================
``clk``                                  in   1      south  
``rst_n``, ``scan_en``                   in   1      south  472 ps
``scan_in``                              in   8      south  472 ps
``scan_out``                             out  8      south  472 ps
``s_axis_tdata``                         in   64     west   425 ps
``s_axis_tvalid``, ``s_axis_tlast``      in   1      west   425 ps
``s_axis_tready``                        out  1      west   425 ps
``m_axis_tdata``                         out  64     east   613 ps
``m_axis_tvalid``, ``tlast``, ``tuser``  out  1      east   613 ps
``m_axis_tready``                        in   1      east   613 ps
======================================== ==== ====== ====== =================

Every input packet starts with a tagged header beat and ends with TLAST.
Configuration (geometry, requantization words and weights) arrives in-band,
so ``clk`` is the only functional clock.

3 Units
=======

The units are listed in the following table with the planned size at six
pixels across the array and the size that the first synthesis gave (Section
12). One module goes in each file, and the SRAMs and clock gates sit behind
the wrappers ``dre_sram_1r1w``, ``dre_sram_sp`` and ``dre_clock_gate``.

======================= ================================================ ========
Module                  Function                                         Planned
======================= ================================================ ========
``dre_stream_in``       West-edge register slice                         300
``dre_parser``          Tags, geometry, weight and luma row writes       900
``dre_weight_store``    Two weight banks, swap, broadcast register       400
``dre_line_buffer``     14 row macros, read and write buses              5,000
``dre_window``          3 x (P + 2) window of 64-bit words               2,500
``dre_mac_array``       8 lanes by P pixels, 24-bit accumulators         29,000
``dre_requant``         Shadow sums, L4 lane sum, 8 requantization lanes 16,000
``dre_residual``        Skip read, add and clamp, six-pixel packing      500
``dre_stream_out``      East-edge skid buffer                            300
``dre_sequencer``       Layer, row and group schedule, interlocks        900
======================= ================================================ ========

The array is 8 lanes by P pixels (``ARRAY_PIXELS``). In L1 to L3 a lane is an
output channel: each cycle one weight word is read from the active bank and
byte ``i`` goes to the P multipliers of lane ``i``, while one activation of
each pixel column goes to all 8 lanes. In L4 a lane is an input channel: each
multiplier takes its own channel byte from the window, and the requantization
unit adds the 8 lane sums of each pixel before it requantizes them.

4 Memories
==========

The macros are listed in the following table. Every 1R1W macro has its read
and write clocks on ``clk``.

============================== ================== =========== =================================
Instances                      Macro              Size (um)   Content
============================== ================== =========== =================================
``u_lbuf_l2_r0`` to ``r3``     fakeregfile_128x64 8.36 x 33.6 Four rows of L2 input, 8 channels a word
``u_lbuf_l3_r0`` to ``r3``     fakeregfile_128x64 8.36 x 33.6 Four rows of L3 input
``u_lbuf_l4_r0`` to ``r3``     fakeregfile_128x64 8.36 x 33.6 Four rows of L4 input
``u_luma``                     fakeregfile_128x64 8.36 x 33.6 Four luma rows, one column a word
``u_skip``                     fakeregfile_128x64 8.36 x 33.6 Six-row luma delay for the residual
``u_wbank0``, ``u_wbank1``     fakeram_256x64     16.72 x 42  Active and next weight set
============================== ================== =========== =================================

A weight set uses 187 of the 256 words of a bank (162 weight and 25
requantization words). ``u_luma`` uses 40 and ``u_skip`` 60 of their 64
bits, each row in a 10-bit field written through the bit mask. The kit
provides only a typical timing view of each macro, so sign-off derates them
by 10%, which puts the read at about 240 ps. All signal pins are on M4 at the
macro's left edge, and each input needs 50 ps of hold.

5 Schedule and throughput
=========================

Layers run depth first. When input row ``r`` is complete the sequencer runs
L1 row ``r-2``, L2 row ``r-4``, L3 row ``r-6`` and L4 row ``r-8``, each as a
pass of groups of P columns from left to right. A layer starts only when the
layer before it has written its whole row, so no read can overtake a write.
Input row ``r`` is written only after the schedule of row ``r-2`` has
finished, including the residual's read of its skip pixels, so the four-row
luma buffer and the six-row skip delay are never overwritten before they are
read (the first rows of a stripe included).

The cycles for one 128-column input row are given in the following table for
each array width, with the window refill wait of P - 4 cycles a group and
without the pipeline fill at each layer change.

=== ==== ===== ====== ====== ===== =========== ========================
P   MACs L1    L2     L3     L4    Refill wait Cycles per output pixel
=== ==== ===== ====== ====== ===== =========== ========================
4   32   288   2,232  2,232  270   0           41.9
5   40   234   1,800  1,800  216   100         34.6
6   48   189   1,512  1,512  180   166         29.7
8   64   144   1,152  1,152  135   252         23.6
=== ==== ===== ====== ====== ===== =========== ========================

The specification allows at most 40 cycles per output pixel, so P = 4 is
ruled out and P is chosen from 5 to 8 by the cell count of the first
synthesis.

At P = 5 each L1 and L4 group is 9 cycles and each L2 and L3 group is 72
cycles. The window keeps P staging words for each of its three rows, so the
next group's columns are loaded while the current group runs and the refill
wait of the table does not occur. The workload run of the testbench measures
34.5 cycles per output pixel at P = 5 (Section 12).

6 Clocks, reset and test
========================

``clk`` is the only clock. The sign-off modes are given in the following
table. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both.

====== ======== ============ ==========================================
Mode   Period   ``scan_en``  Paths timed
====== ======== ============ ==========================================
func   943 ps   0            Functional paths, ports at their budgets
shift  5.0 ns   free         Shift and capture paths, ports at the same
                             shares of the period
====== ======== ============ ==========================================

Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on
cells and nets and 10% on the macros, whose only view is typical.

``rst_n`` is synchronous and active low. It enters one register near the
south pins, and a copy of that register for each unit drives a last
register inside the unit, so every control register sees the reset three
cycles after ``rst_n`` is sampled. The two stream port registers (``ready``
in ``dre_stream_in`` and ``out_valid`` in ``dre_stream_out``) are also
cleared by ``rst_n`` itself, by the first register and by their unit's
copy, so both ports close at the first edge that samples ``rst_n`` low and
stay closed until the unit reset has ended. Only control registers are
reset. A synchronous reset reaches a gated register only while its clock
runs, so the enable of every clock gate whose group holds reset registers is
ORed with that group's reset.

Every enabled register group is clocked through ``dre_clock_gate``, an
ICGx1 cell with its test enable on ``scan_en``. No clock gate enable
depends on an input port: a gate's clock pin is a tree level ahead of the
registers behind it, so a port path into its enable would have less than
the port budget. The skid buffers at both edges open their data gates on
their own registered state, and the ports reach only the D inputs of
registers on the balanced tree.

6.1 Clock tree
--------------

The tree is built by the tool's H-tree builder, which places the root
buffer at every branching level and a cluster buffer at every leaf. Both
are BUFx6f, and no dummy load is added. A leaf of up to 16 fF then takes a
BUFx4, unless one of its pins reads over 70 ps at SS. The figures of the
sizing are given in the following table.

=========================================== ==================
Figure                                      Value
=========================================== ==================
SDFHx1 clock pin                            0.49 fF
Leaf cluster                                20 sinks, 40 um
Leaf load, median and 90th percentile       9 and 16 fF
BUFx6f output slew at 23 fF, SS / TT        49.6 / 32.9 ps
BUFx4 output slew at 16 fF, SS / TT         54.1 / 35.7 ps
Routed repair limit                         55 ps at TT
Sign-off limit                              60 ps at TT
=========================================== ==================

The slew at SS is about 1.5 times that at TT. The routed repair rounds
therefore take the clock slew at TT, the corner of the sign-off limit, 5 ps
under that limit, and buffer each group of slow pins within 25 um with a
BUFx4. A leaf sized for 55 ps at SS would need BUFx6f throughout, which drew
1.57 mW of internal power on the workload in run 18. The tree holds no
inverter, so the walks of the tree in the flow and in the ECO, which follow
only buffers, reach every sink.

The frozen database of release 1.2 (run 21) has 1,412 clock buffers: 941
``BUFx4`` leaves and 14 other ``BUFx4`` (port register taps and the routed
repair), 441 ``BUFx6f`` (root, trunk, the stages of the gated branches and
the leaves over 16 fF) and 16 ``BUFx12`` at the SRAM taps, with 131 clock
gates. 992 nets drive registers, with 10.6 sinks each on average, and 7 to
13 buffers and gates stand between the port and a register. Downsizing the
inner stages as well was tried and dropped: stages of one gated branch that
stay ``BUFx6f`` beside others that take a ``BUFx4`` pull its sinks apart,
and hold repair could not close the ``m_axis_tready`` paths
(``runs/r13_release_1_2.rst``).

The port budgets are counted from a reference register near the mean
arrival, which is chosen when the constraints are read. The tree stage
reads them once the tree has its final buffers, and every routing stage
once its parasitics are loaded, so that the flow and sign-off count from
registers of the same arrival.

6.2 Scan chains
---------------

Synthesis maps every flip-flop to DFFHQN, and a flow stage swaps each one
for SDFH and stitches 8 chains of equal length by placement, for the checks
of the placed design. SDFH has only an inverted output, so the chains
invert. ``scan_out`` is tied low in the RTL and is driven by the chains
after stitching.

Once the tree is built, and before any hold repair, the chains are
stitched again in tree order. The first and last flip-flop of each chain,
the ``scan_in`` and ``scan_out`` registers at the south edge, stay as they
are, and so does the length of each chain. The other flip-flops are
divided west to east into the chains' shares, and each share climbs the west
half of its stripe and comes back down the east half in bands of 30 um.
Within a band the chain walks to the nearest leaf whose flip-flops are all
clocked no later than the flip-flop before, by 12 ps at SS and 8 ps at FF,
and it takes the flip-flops of a leaf, which share its net, in a short walk.
Where no such leaf is left, the chain steps to the latest leaf of the band
through a lockup latch.

A lockup latch is a ``DLLx1`` named ``scan_lockup_CHAIN_INDEX``. Its D input
is on the launching flip-flop's QN net (the routed repair may leave it
behind a buffer of that net), its clock pin on that flip-flop's
own leaf net, and it is placed beside it. It is transparent while that leaf
is low, so a shifted bit is held for half a cycle past the launching edge.
A latch on the capturing leaf, or a ``DHLx`` on the launching one, would be
transparent between the two edges and fail hold once the leaves are more
than about 35 ps apart at FF. A spare flip-flop launches no latch, because
the white level ECO moves the clock pin of a spare that it takes.

7 Floorplan
===========

The outline is a rectangle twice as wide as high, sized for 53% starting
utilization. Utilization is counted on the floorplan database after the
scan swap and the taps, before any placement buffer, as standard-cell area
(taps included) plus macro area over the core area. The areas of the
current netlist, synthesized without Booth encoding, are given in the
following table.

=============================== ============
Content                         Area (um2)
=============================== ============
59,108 logic cells              6,633.5
10,395 SDFH flip-flops          3,789.0
837 tie cells                   36.6
4,890 taps                      142.6
14 regfiles and 2 weight banks  5,337.0
Total                           15,938.7
=============================== ============

The total over 0.53 is 30,073 um2, so at 2:1 the core is 122.6 um high,
rounded to 454 rows of 0.27 um, and 245.16 um wide (30,052 um2, 53.04%). The
die adds a margin of 1.08 um at the top and bottom and 2.16 um at the sides,
which keeps it at 2:1 (249.48 x 124.74 um, 31,120 um2). The outline follows
the synthesized area, so ``core_rows`` in ``flow/floorplan.tcl`` is
recomputed when the RTL changes until the RTL is frozen, and the floorplan
check refuses a stale value. Run 4 of the run table was placed in an
earlier outline of 469 rows for the netlist with Booth encoding.

The RTL was frozen at commit ``b8aa56c``, whose netlist had 69,540 cells.
Its floorplan database held 15,947.1 um2 of cells, taps and macros, which
is 53.07% of the 454-row core, so the outline is fixed as given in the
following table. The reset repair of the stream ports (commit ``a23b215``)
keeps it, at 15,947.9 um2 and 53.07% (run 27).

=================== ====================== ==========
Outline             Width x height (um)    Area (um2)
=================== ====================== ==========
Core                245.16 x 122.58        30,051.7
Die                 249.48 x 124.74        31,120.1
=================== ====================== ==========

A later RTL change needs a reason from a report, a review finding or a
failing test, and leaves the outline, the pins and the macro placement as
they are.

The placement follows the data flow from west to east. The 14 regfiles
stand in one row against the north core edge in seven facing pairs:
(``u_luma``, ``u_lbuf_l2_r0``), (``u_lbuf_l2_r1``, ``u_lbuf_l2_r2``) and so
on to (``u_lbuf_l4_r3``, ``u_skip``). All signal pins of a regfile are on M4
at its left edge, so the left macro of each pair is mirrored (MY) and both
pin edges face a channel of 12 um between them. A pair is 28.72 um wide, so
the row takes 201.0 um and leaves 22.1 um at each end. The luma write thus
starts near the parser at the west edge, and the skip read ends near the
residual unit at the east edge. The bus band south of the row carries the
shared write bus and the three read buses of the window rows. Each read bus
is an AND-OR chain that every layer's group of macros joins, so 832 read
bits never converge on one point.

The array fills the middle of the die. The two weight banks stand as a
facing pair against the south core edge under its middle, with the
broadcast register at the north mouth of their 12 um channel. The stream
pins follow the data: ``s_axis_*`` on the west edge and ``m_axis_*`` on the
east edge, each group in bit order. ``clk``, ``rst_n`` and the scan pins are
on the south edge west of the weight banks. Two pools of spare cells lie by
the parser and by the residual unit, each with 16 SDFH flip-flops whose D is
tied low (stitched into the chains like any other flip-flop), two clock
gates, and NAND, NOR, inverters and AO22 multiplexers with tied inputs.

Global routing of the placed design has no overflow. M2 is 34% and M3 30%
used, and the one hot spot is the bus band under the L2 to L4 buffers
(run 4).

8 Power grid
============

The grid has M1 and M2 rails under every row, vertical M5 straps and
horizontal M6 straps at a pitch of 5.4 um, vertical M7 straps at 21.6 um,
and M8 and M9 straps at 10.8 um for power alone. The block is fed from its
M9 straps, as the SoC grid above it would feed it. The M5 straps cross each
macro's M4 supply pins. Vias above M6 use the cut pitches that the DRC deck
needs. Signal routing uses M2 to M7.

The stated macro power is 1.5 mW a regfile and 2.0 mW a weight bank, 25 mW
in all, and the cells are estimated at 40 to 60 mW. Static IR drop is
limited to 2% of the supply on each rail (14 mV at 0.7 V). IR figures rest
on the stated and estimated powers and are estimates.

Synthesis and repair use LVT, RVT and SLVT cells, and the specification
allows SLVT on at most 32% of the cells. At TT an SLVT cell leaks about ten
times its LVT twin and draws more internal energy a transition. After the
routed repair rounds, every SLVT logic cell whose worst setup path at SS
keeps 30 ps once swapped takes its LVT twin, which has the same footprint
and pins, so the routes stand and SLVT stays on the critical paths alone.
In run 22 this left 8.38% of the cells on SLVT and took the power on the
workload from 48.06 to 47.09 mW, under the goal of 48.0 mW.

9 Timing budgets
================

The time left inside the block on each port path is the period less the
external delay and the setup uncertainty, as given in the following table.

========= ============== ============== ====================================
Edge      External delay Inside budget  Structure
========= ============== ============== ====================================
West      425 ps         490 ps         Input slice registers take the
                                        stream directly
East      613 ps         302 ps         Outputs straight from skid buffer
                                        registers at the edge
South     472 ps         443 ps         Reset enters one register and the
                                        two stream port registers
========= ============== ============== ====================================

``m_axis_tready`` reaches only the skid buffer's registers, so nothing else
in the block sees it within a cycle. The read of a macro (about 240 ps with
the 10% derate) is followed by one register near the macro, and every macro
input comes from a register. Placed timing at SS, with scan flip-flops, clock
gates, OCV and uncertainty, must come within 5% of the period (47 ps) before
routing starts.

10 Sign-off
===========

The level is signed off by the ``signoff`` command with ``signoff/dre.toml``,
which includes the locked limits of the specification. The macros are given
to it with build-time copies of the kit's Liberty views that keep the timing
tables and drop every power and leakage figure, so the stated macro power of
1.5 mW a regfile and 2.0 mW a weight bank is the only macro power that
counts. The throughput goal reads the testbench figure
``bench_cycles_per_pixel``. Utilization, the SLVT share, scan chains, pin
sides and skew at the port registers are measured by the project's own
scripts.

11 Late changes
===============

11.1 White level
----------------

After freeze the residual add clamps to a programmable white level, held in
the reserved 10-bit field of the GEOMETRY header, instead of 1023. A field
value of 0 selects 1023, so software that writes the field as 0 keeps the
frozen behaviour. The white level is held with the other pending GEOMETRY
fields and takes effect with them, after the last output row of the current
stripe. The change is an ECO on the frozen routed database, with outline,
pins and macro placement unchanged. Its register is built from spare SDFH
flip-flops that are already on the scan chains and a spare clock gate, so
the chain lengths stay as frozen. Its sign-off configuration is
``signoff/dre_eco.toml``.

11.2 Start of frame on TUSER
----------------------------

``m_axis_tuser`` then marks the start of a frame instead of the start of
every stripe, as the AXI4-Stream video convention has it. It is set on the
first beat of output row 0 of a stripe whose GEOMETRY had the frame start
bit, and is 0 on every other beat. The parser holds a flag that loads
``pending_valid & pending_frame`` with the geometry registers, under the
enable of their clock gate (reset or apply), and clears with them at reset.
The residual unit ANDs it into ``sum_user``. The flag changes only when a
new geometry takes effect, which is after the last beat of the old stripe
has left, so no beat in flight sees it change.

The change is made on the white level ECO's final routed database, which is
the database that the ISP takes, with metal and vias alone: no cell is
added, removed, resized or moved, and only spare cells of the two pools are
connected. A respin therefore needs new metal and via masks and no new base
layers. The cells are listed in the following table. Each spare keeps its
name, and its tie cell stays in place without a load.

=============================== ========= ==========================================
Spare                           Pool      Function
=============================== ========= ==========================================
``SDFHx1`` (one of six)         parser    The flag, on its own ungated leaf and
                                          scan chain position
``AO22x1``                      parser    Next value: enable ? load : flag, on
                                          inverted inputs
``INVx2``                       parser    Drives the D wire of the flag
``INVx2``                       parser    Takes QN and drives the long net
``INVx2``                       parser    Flag back into the mux
``NOR2x1``, ``NAND2x1``         parser    Load value: not reset and
                                          ``pending_valid`` and ``pending_frame``
``NAND2x1``, ``INVx2``          residual  AND of the flag into ``sum_user``
=============================== ========= ==========================================

The flag keeps its spare's clock pin. The chains were ordered by clock
arrival with lockup latches, and a moved clock pin would shift both scan
hops of the flop at a hold margin of about 6 ps at FF, which a metal-only
change cannot buy back with delay cells. The flag is therefore held by the
AO22 on its own leaf, with the enable net of the geometry clock gate as the
select. The inverse of that enable is taken from the input of its driving
inverter.

The parser pool's six free flops lie about 90 um from its gates, so the D
and QN wires of the flag are long whichever is taken. The enable reaches the
mux late (about 1,080 ps at SS against a capture edge near 1,285 ps), so the
mux works on inverted inputs with a light load and an ``INVx2`` drives the D
wire. Of the free flops, the one whose clock comes latest at SS among those
nearest the gates is taken. An ``SDFHx1`` QN cannot drive a long net within
the 320 ps slew limit, so the QN wire goes to a single ``INVx2``, which
drives the net of about 125 um to the residual pool and, through a second
inverter, the mux.

Only the touched nets are routed again (tie nets given up, new nets and
nets that gain or lose a pin), against the held wires of every other net,
on M1 to M7. There is no full route. A violation is cleared by routing
the touched nets again, under a blockage over its place; a held signal net
that shorts a touched net, or that a violation from the second attempt on
pairs with one, is released from the held wires and routed again with the
touched nets, at most twelve in all, since a blockage cannot keep the
router off a pin's way in. After five attempts the stage fails. The
resizer's repair rounds do not run. The change has its own
sign-off configuration, ``signoff/dre_metal.toml``, whose ``[frozen]`` table
keeps outline, pins, pin order, placement and base layers of the white
level database.

12 Size and status
==================

The first synthesis gave 81,957 cells at P = 6 and 75,989 at P = 5, so P is
5, the width nearest the planned size (run record R01). After the
requantization lanes were pipelined (R02) the design had 79,629 cells with
Booth encoding and 69,540 without it, which is the synthesis in use.

The RTL was frozen at commit ``b8aa56c``, and the outline of Section 7 with
it. That netlist holds 69,540 cells, which the sign-off command counts as
69,524, under the ceiling of 100,000 cells. The frozen RTL with the reset
repair of the stream ports (commit ``a23b215``) synthesizes to 69,545 cells
by the sign-off command's count (run 27). The cells of commit ``b8aa56c``
are given by unit in the following table, against the plan of Section 3. Clock gates are
counted in the unit that holds them, and each SRAM wrapper with its unit.

======================= ========= ========= ===========
Unit                    Planned   Frozen    Area (um2)
======================= ========= ========= ===========
``dre_stream_in``       300       370       57.8
``dre_parser``          900       872       113.8
``dre_weight_store``    400       729       1,482.0
``dre_line_buffer``     5,000     3,601     4,374.6
``dre_window``          2,500     5,121     904.5
``dre_mac_array``       29,000    28,173    3,617.0
``dre_requant``         16,000    27,995    3,970.0
``dre_residual``        500       1,141     162.2
``dre_stream_out``      300       421       63.8
``dre_sequencer``       900       971       117.7
Clock gates             --        131       34.3
Top level               --        15        1.5
Total                   55,800    69,540    14,899.5
======================= ========= ========= ===========

The areas include the 16 macros (5,595.9 um2) inside their units. The plan
was off in two units. Each requantization lane forms a 25 x 16 product at
one column a cycle and is pipelined for the clock, so the unit is 1.75 times
its budget, as design review finding R10 had counted. The window keeps a
staging copy of the next group beside its 3 x P window words (1,920 register
bits against the planned 3 x (P + 2) words), with a load-or-shift
multiplexer on every window bit and a row select on every tap word, so it is
twice its budget. The array is 40 multiply-accumulates at P = 5 instead of 48,
which keeps it near its budget. The other units differ by a few hundred
cells. The requirements' first estimate of about 50,000 cells was therefore
low by 40%, with no function padded or cut.

13 Derivative in a 3:2 slot
===========================

13.1 Function and sources
-------------------------

The next SoC gives the block a slot of 194.4 x 129.6 um (25,194.24 um2), 19%
less than the released outline of 31,120.1 um2. The derivative built for it
is the level ``dre_compact``, signed off by ``signoff/dre_compact.toml``,
which includes the slot's limits. It carries the function of the start of
frame database, white level clamp included, and is synthesized from the
same patched sources that the start of frame level signs off: the frozen RTL
with the white level and start of frame patches, applied to a copy by make.
No RTL is forked and no pipeline stage is added, so the testbench, cases,
coverage and mutants are those of the start of frame level. The white level
register and the start of frame flag are ordinary synthesized flip-flops
here. The two spare pools are placed as in the frozen block, for this
database's own later changes. The derivative's synthesis equals the start of
frame level's equivalence netlist except for the source paths in its
attributes.

Everything that does not follow the outline stays as released: clock and
modes, corners, OCV and uncertainty, port budgets and pin edges, signal
layers M2 to M7 with M8 and M9 for power, the Vt rule, the 8 scan chains
ordered by the tree with lockup latches, the clock tree's structure, the
routed repair rounds and the SLVT to LVT power stage. The settings that
follow the outline are those of the level, in ``flow/levels/dre_compact.tcl``
beside the released block's ``flow/levels/dre.tcl``. The stage scripts hold
none, and find the line-buffer row by its instance names (``u_lbuf_*``).
With the released settings they give the frozen floorplan and placement
databases of release 1.4 byte for byte.

13.2 Outline and placeable area
-------------------------------

The die is the slot. Margins of 1.62 um at the sides and 1.08 um at top and
bottom keep the core at 3:2, as the released margins kept it at 2:1, so the
core is 191.16 x 127.44 um: 3,540 sites by 472 rows. The die area is fixed by
the slot and utilization follows from it. The floorplan database after the
scan swap and the taps holds the areas given in the following table,
against the released block's.

=============================== ============== ==============
Content (um2)                   Released       Derivative
=============================== ============== ==============
Logic cells                     6,641.8        6,662.5
SDFH flip-flops                 3,789.0        3,796.6
Tie cells                       36.6           36.6
Taps                            142.6          141.8
Macros                          5,337.0        5,337.0
Total                           15,947.1       15,974.5
Core                            30,051.7       24,361.4
Utilization                     53.07%         65.57%
Rows after the tap keep-outs    22,879.5       17,044.9
Cells over those rows           46.4%          62.4%
=============================== ============== ==============

Utilization understates the squeeze. The tap stage removes the rows within
2 um of every macro, so 17,045 um2 of rows hold 10,638 um2 of cells. With
the released padding of one site on each side of every cell, the placer
counts 12,932 um2 of movable area in 16,903 um2 of free core, 76.5%, where
the released block had 56.7% against its target density of 0.60. The
released target can therefore not be met, and the placer would spread the
cells uniformly with no room left for its routability inflation.

13.3 Floorplan
--------------

The released row of seven facing regfile pairs takes 201.0 um and the core
is 191.16 um wide, so the row is split by data flow. The 12 line-buffer
regfiles stand in one row against the north core edge in six facing pairs,
(``u_lbuf_l2_r0``, ``u_lbuf_l2_r1``) to (``u_lbuf_l4_r2``, ``u_lbuf_l4_r3``),
172.3 um wide and centred. The bus band south of the row carries the write
bus and the three window read buses as before.

``u_luma`` and ``u_skip`` stand as a facing pair against the south core edge
west of the weight banks, with their west edge 30 um from the core's west
edge (``u_luma`` mirrored, pins facing their 12 um channel). The one set of
write registers that drives both stays as released and is placed in that
channel near the parser that loads it. A second write stage for the skip
buffer would let the write of a column land in the same cycle as a skip
read of it requested a cycle later, which the same-cycle interlock does not
see, so the write stage is neither duplicated nor deepened. The luma read
reaches the window and the skip read reaches the residual unit, each through
the register beside its macro.

The weight banks stay a facing pair under the middle of the core with the
broadcast register at the north mouth of their channel. The array fills the
band between the banks and the north row, 52 um high and 191 um wide
against 47 um and 245 um in the released block. The parser lies at the west
edge and requantization between the array and the east edge. The residual
unit, the skid buffer and every register on ``m_axis_*`` lie within 10 um of
the east edge. The stream pins span the west and east edges from 4 um above
the core's south edge to 4 um below the row, in bit order. ``clk``,
``rst_n`` and the scan pins are on the south edge west of the luma and skip
pair, with the clock nearest the middle. The macro positions are given in
the following table.

======================================== ============= ======== ==============
Macros                                   x (um)        y (um)   Orientation
======================================== ============= ======== ==============
``u_lbuf_l2_r0`` to ``u_lbuf_l4_r3``     11.02 to      94.90    MY and R0 by
                                         175.01                 pair
``u_luma``, ``u_skip``                   31.64, 52.00  1.10     MY, R0
``u_wbank0``, ``u_wbank1``               74.47, 103.19 1.10     MY, R0
======================================== ============= ======== ==============

13.4 Placement density
----------------------

The target density and padding are derived from the placeable rows. Two
settings were placed and routed globally, each with 0 overflow (record
R18). With one site of padding a side and a target of 0.82, the target is
5.5 points above the placer's 76.5%, about the released ratio of target to
utilization (1.07 against 1.06). Without padding and at 0.72, the cells
packed more densely, the hot spot under the L2 and L3 buffers grew, and the
corners of the die were left empty. The derivative takes one site of
padding and 0.82, which keeps the released room for pin access.

13.5 Power grid
---------------

The grid keeps its layers and its feed from the M9 straps. The same power of
about 47 mW falls on 19% less core, and the densest cells, by the east end
of the line-buffer row, lie further from a strap crossing. The static IR
drop was estimated with ``flow/ir_estimate.tcl``, which scales each cell's
power at the default activity to 22.0 mW of cells, adds the stated 25.0 mW
of macro power and solves each rail from the M9 straps. On the released
routed database the estimate reads 5.36 mV on VDD where sign-off reads
10.43 mV, so the estimates are scaled by sign-off's ratio, 1.95 on VDD and
1.73 on VSS. On the derivative's placed database it gives the figures in the
following table. They are estimates.

===================== ============== ============== ============================
M5 / M6 / M7 pitch    VDD, scaled    VSS, scaled    Tracks taken in the array
(um)                                                band (M5 / M6 / M7)
===================== ============== ============== ============================
5.4 / 5.4 / 21.6      1.58%          1.44%          9.0% / 16.3% / 6.6%
2.7 / 5.4 / 21.6      1.03%          1.00%          17.4% / 16.3% / 6.6%
5.4 / 2.7 / 21.6      1.35%          1.06%          9.0% / 31.0% / 6.6%
5.4 / 5.4 / 10.8      1.21%          0.97%          9.0% / 16.3% / 13.5%
5.4 / 10.8 / 21.6     2.81%          2.27%          9.0% / 8.2% / 6.6%
===================== ============== ============== ============================

The released pitches come within 0.4 points of the limit, and more if the
ratio found at the released worst point, a macro, is low for the
derivative's, a cell (1.91% with the cell's ratio). The worst drop is set by
the M1 and M2 rails between M5 via stacks, then by M7 and M6. M7 carries
almost no signal (0.4% of its capacity in global route), so the derivative
halves the M7 pitch to 10.8 um, which takes no track from the congested M2
to M4 and leaves M5 and M6 as released.

13.6 Routed repair
------------------

The routed repair rounds run as in the released flow. In the derivative's
denser rows the router once stopped with no access point on an untouched
flop's pin (DRT-1231), whose held wire ended at an access point that the
repair session did not offer. The derivative's rounds therefore retry the
route up to twice, and before each retry the reported pin's net loses its
wire and is routed whole along its guide (record R18). The released levels
keep their route command.

13.7 Sign-off and build
-----------------------

``signoff/dre_compact.toml`` gives the start of frame level's patched
sources as its design, the derivative's views as its files, and the macros,
allowances and merged registers of the start of frame configuration, whose
merged registers the rtl check finds in this netlist too. Its goals are
power on the workload at most 48.0 mW, clock power at most 4.5 mW and
placed cells at most 74,200, the ECO configurations' figure, since the white
level and start of frame logic add about 200 cells to the frozen netlist.

A flat build of this size peaks at 16.5 GB in the routed repair rounds and
13.2 GB in detailed route, and a whole sign-off run with a CI run beside it
used 18.3 GB of the machine, so two builds fit together in its 47 GB. ``make signoff`` therefore runs
the released chain at eight threads beside the derivative at seven, after
the patched sources that both read are written, and compares the
derivative's LEF pin order with the start of frame LEF when both are done.
CI places the derivative and holds its placed database to its SDC and taps
with ``signoff run --early`` and to the floorplan check with its bad cases.
