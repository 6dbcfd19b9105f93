.. ============================================================================
.. integration.rst    Integration notes for the ISP
.. ============================================================================

======================
DRE integration notes
======================

1 Block
=======

The DRE is one flat hard block, ``dre``, with a single clock ``clk`` at
1.06 GHz. Its input stream comes from the denoise stage on the west edge and
its output stream goes to tone mapping through the ISP's stream crossbar on
the east edge. Clock, reset and scan pins are on the south edge. Supplies
are ``VDD`` and ``VSS``, fed from the block's M9 straps. Signal routing
inside the block uses M1 to M7, so the SoC may route over it on M8 and M9
only where the power grid allows.

Three databases are handed over, all built from the RTL of commit
``a23b215`` and signed off (SIGNOFF PASS, as the README's state gives it):
the frozen database (run 28), the white level database (run 28E) and the
start of frame database (run 28M). The frozen database is that RTL as laid
out by ``make``. The white level database is the frozen one with the white
level change of the specification's Section 11.1, made as an ECO with the
outline, pins, pin order and macro placement unchanged. The start of frame
database is the white level one with the change of Section 11.2, made with
metal and vias alone, and it is the database that the ISP takes. In all
three, both stream ports close at the first edge that samples ``rst_n`` low
(Section 5). All three have the same pins, so the SoC floorplan takes any
of them. A fourth database, the derivative for the next SoC's 3:2 slot, is
described in Section 12.

2 Hand-off views
================

``make handoff`` builds the views below for the frozen database in
``build/dre/handoff``, for the white level database in
``build/eco/handoff`` and for the start of frame database in
``build/metal/handoff``. The final stage of each change writes its
instance report (``build/eco/reports/eco_instances_final.txt`` and
``build/metal/reports/metal_instances.txt``). None of them is committed.
Which of them are signed off is stated in the README's state and in
``signoff/pending``. The derivative's views (Section 12) are built in
``build/compact/handoff``.

================ ============================================================
View             Content
================ ============================================================
GDS              Layout of the block, streamed with the platform's layer map
LEF              Abstract with pins, obstructions and the M9 supply straps
Liberty          Timing model of the block at SS, TT and FF,
                 ``dre_CORNER.lib`` for max and ``dre_CORNER_early.lib``
                 for min delay, corrected to the flat netlist's derated
                 port slacks under the functional SDC of that corner
Netlist          Final Verilog netlist with scan and spare cells
SPEF             Parasitics of the final layout, from the platform's single
                 set of extraction rules, which serves every timing corner
SDC              ``dre_MODE_CORNER.sdc`` for the modes func and shift at SS,
                 TT and FF, plain SDC with the port delays counted from the
                 reference register's late (-max) and early (-min) arrival
Pin order        Pins by edge in the order of the layout
================ ============================================================

Each SDC is read with ``dre.v``, ``dre.spef`` and the kit's Liberty of the
same corner, one corner a session, keeping its propagated clock, drivers,
loads and derates. Read that way, every port group's setup and hold slack
equals the block's sign-off figure to within 0.1 ps (runs 28, 28E and
28M, ``make handoff``), and each Liberty model gives every port group's
flat-timing slack to 0.0 ps (the check allows 5 ps). The timing model is
exact only at those drivers and loads with the same 5% derate on the
block, holds for the functional mode alone, and must not be used for scan
shift.

Timing through the SRAM macros rests on their single typical view, derated
in the constraints, so every figure that crosses a macro (the read paths,
the macro clock offset, power and IR drop) is an estimate.

3 Clocking
==========

The block has one clock, ``clk``, with a period of 943 ps in the function
mode and 5.0 ns in the shift mode. In the start of frame database (run
28M) its tree has 8 to 16 buffers between the port and each register,
clock gates not counted, 132 clock gates (131 of the frozen database and
the white level change's one) and 993 leaf nets of 10.6 sinks on average,
built mostly of ``BUFx4`` leaves and ``BUFx6f`` stages. The SRAM clock pins
hang on the register tree through buffers of their own. The insertion
delays from the project's clock report on the extracted parasitics of run
28M are given in the following table; the frozen and white level databases
differ from them by less than 1 ps in every row. The SoC must balance its
clock to the mean arrival at the registers, since the port budgets are
measured from it.

=================================== ============ ============
Figure                              SS           FF
=================================== ============ ============
Mean arrival at the registers       412.7 ps     233.3 ps
Port registers against the mean     -25.4 to     -13.2 to
                                    +3.1 ps      +6.2 ps
SRAM clock pins against the mean    -94.0 to     -53.1 to
                                    +18.3 ps     +7.3 ps
=================================== ============ ============

Sign-off reads 173.4 ps of clock skew over all registers, large because
the gated branches are built early or late on purpose, to meet setup and
hold between units. The port registers, which the SoC sees, are held
within the 47.15 ps of the specification. The plan's SRAM clock lead of
about 100 ps is not reached (a mean of 30.5 ps before the register mean at
SS), and the read paths meet timing without it.

A second build from an empty ``build/`` in a fresh clone at eight threads
(run 30) gave the stage databases, netlists and DEFs of runs 28, 28E and
28M byte for byte (record R19, section 7.4), so these figures hold for a
rebuild at eight threads.

4 Timing at the boundary
========================

The port budgets are those of the specification, measured from the mean
clock arrival at the block's registers, so the SoC must balance its clock
to that mean. The block leaves 490 ps inside for the west inputs, 302 ps for
the east outputs and 443 ps for reset and scan. Every stream output is
driven straight from a register near its edge, and every stream input
reaches only the D inputs of registers, never a clock gate enable. Every
scan port meets the chains through a buffer of its own. The port registers
are clocked within 47.15 ps (5% of the period) of the register mean, as the
sign-off command's port skew check requires.

5 Reset and start-up
====================

``rst_n`` is synchronous. It needs no synchronizer in the block, so the SoC
must deliver it synchronous to ``clk``. Both stream ports close at the first
edge that samples ``rst_n`` low (edge ``n``) and stay closed until the reset
has acted and ended. ``s_axis_tready`` and ``m_axis_tvalid`` are 0 after
every edge from ``n`` to ``m + 2``, where ``m`` is the first edge that
samples ``rst_n`` high again, so no beat is taken or offered in that time.
The control registers take their reset values at edge ``n + 3``, and
``s_axis_tready`` returns after edge ``m + 3`` (*DRE interface*, Section 9).

A reset cuts the output row in progress, without its TLAST. A receiver that
is not reset with the DRE must drop the cut row and resynchronize at the next
beat with ``m_axis_tuser`` set, which in the start of frame database is the
first beat of the next frame (Section 7).

After reset no weight set is active and no geometry is loaded. Software must
send the WEIGHTS and SCALES packets of a set, then a GEOMETRY packet with the
frame start bit, before the first ROW packet. The full sequence and every
field are in *DRE interface*.

6 White level
=============

In the ECO database the residual add clamps to a programmable white level
instead of 1023. The level is bits 49:40 of the GEOMETRY header, and a value
of 0 means 1023, so software that writes the field as 0 gets the frozen
block's output exactly. The level is taken with the other GEOMETRY fields
and takes effect when that geometry is applied, after the last output row
of the stripe before it, so a stripe is never clamped at its successor's
level. Reset sets the level to 0 (1023). Software that wants a level for a
stripe writes it in that stripe's GEOMETRY packet, and every GEOMETRY packet
must carry the level wanted, since a packet with the field at 0 returns the
clamp to 1023.

7 Start of frame
================

In the start of frame database ``m_axis_tuser`` marks the start of a frame,
as the AXI4-Stream video convention has it, instead of the start of every
stripe. It is set on the first beat of output row 0 of a stripe whose
GEOMETRY had the frame start bit, and is 0 on every other beat. The flag
takes effect with the geometry, after the last beat of the stripe before
it. A receiver that counted stripes by TUSER must count them by the end of
the last row of each stripe instead.

The change reconnects ten cells, nine spares and the residual unit's TUSER
register, and adds, removes, resizes and moves none. Sign-off counts 27
rerouted nets: the 24 touched nets and three held nets that stood in a
touched net's way and were routed again (run 28M, record R19, section 7.1).
Its LEF pins equal the white level database's, which ``make handoff``
checks. The GDS layers whose shapes differ from the white level database's
are M1 to M6 and V1 to V5, so a respin of this change makes those eleven
masks again and no base layer. M7, M8 and M9 are unchanged.

8 Test
======

``scan_en`` at 1 shifts 8 chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. The chains have equal length to within one flip-flop and
invert between flip-flops, since SDFH has only an inverted output. They
are ordered by the clock tree, and where a chain steps to a later clock
branch it passes a ``DLLx1`` lockup latch clocked from the launching leaf
(111 in each of the three databases), which holds a bit for half a cycle
and does not invert it. Every clock gate is transparent while ``scan_en``
is 1. The shift mode is timed at 5.0 ns.

9 Spare cells
=============

Two pools of spare cells lie by the parser and by the residual unit. Their
flip-flops are on the scan chains with D tied low, so a change that uses
them keeps the chain lengths. The white level change takes its registers
from these pools where they serve, as its instance report (Section 2)
lists. The start of frame change takes one flip-flop, an AO22, three
inverters, a NAND2 and a NOR2 of the parser pool and a NAND2 and an
inverter of the residual pool. Each pool keeps at least five flip-flops,
one clock gate and at least one gate of each kind for a later change (the
parser pool one inverter and one AO22).

10 Power and IR drop
====================

The power of the start of frame database on the bench's workload at TT and
943 ps is 47.45 mW, 4.40 mW of it in the clock network and 0.15 mW leakage,
and the static IR drop is 1.62% of VDD (11.3 mV) and 1.20% on VSS, against
the specification's 2% a rail (run 28M, sign-off). 11.09% of the cells are
SLVT; the rest of the logic is LVT and RVT. The SRAM macros have no power
view, so their power is the stated 25.0 mW and both figures are estimates.
The frozen database reads 47.46 mW (run 28) and the white level database,
which adds 173 cells, removes 42 and resizes 2, 47.45 mW (run 28E).

11 Sign-off state
=================

The three databases are judged by the ``signoff`` command with the same
locked limits (``signoff/dre.toml``, ``signoff/dre_eco.toml`` and
``signoff/dre_metal.toml``). The state of each is given in the README, and
every item that is not met is a row of ``signoff/pending`` with its best
figure and cause (none for these three). Each was signed off whole as its
database came out of the build, and a second build from an empty
``build/`` gave the same stage databases, netlists and DEFs (Section 3). Not judged by sign-off
are the inside of the SRAM macros, which are black boxes in DRC and LVS
and typical-only in timing, and 30,175 DRC markers in 16 rules that stock
blocks break too (run 28M).

The white level database's new cells sit under two module levels that the
frozen database does not have (``u_residual/u_white_clamp`` and
``u_residual/u_white_gate``). The ECO creates both module instances, so
the project's port clock report finds every SPEF pin on the white level
and start of frame views, and their Liberty views are written with the
extracted parasitics of every net.

12 Derivative in a 3:2 slot
===========================

The derivative ``dre_compact`` is the block for the next SoC's slot of
194.4 x 129.6 um (25,194.24 um2). It has the function of the start of frame
database (white level clamp, start of frame on TUSER) and is laid out anew
from the same patched RTL, so its cells, placement, clock tree and wires
are its own and its spare pools are unused. For the SoC it differs from the
handed-over databases as given in the following table.

=========================== ============================ ============================
Item                        Handed-over databases        Derivative
=========================== ============================ ============================
Die                         249.48 x 124.74 um, 2:1      194.4 x 129.6 um, 3:2
Ports, order and edges      as listed in the LEF         the same, in the same order
Stream pins                 west and east edges, below   the same edges, from 5.8 to
                            the regfile row              90.5 um
Clock, reset and scan pins  south edge, west of the      south edge, 5.8 to 23.9 um
                            weight banks                 from the west die edge
Power straps                M9 and M8 at 10.8 um         the same, with M7 at 10.8 um
Regfiles                    one north row of 14          a north row of 12, and the
                                                         luma and skip buffers on the
                                                         south edge
=========================== ============================ ============================

The views are those of Section 2 (GDS, LEF, Liberty at SS, TT and FF with
an early view, netlist, SPEF, a standalone SDC for each mode and corner,
pin order), built by ``make compact-handoff``, and its LEF is compared with
the start of frame LEF for pin names, order, directions and uses.
Boundary budgets, reset, test and spares are as in Sections 4 to 9, with
115 lockup latches on its chains. Its clock tree is its own: at SS the mean
arrival at the registers is 387.3 ps and the port registers lie -24.2 to
+6.4 ps from it, at FF 218.1 ps and -19.6 to +3.9 ps (run 29C, the
project's clock report). Its sign-off state is given in the README:
SIGNOFF OPEN on its record row alone, which stays in ``signoff/pending``
while the derivative's own job is deferred (run 29C). Its power on the
workload is 46.81 mW, 3.93 mW of it in the clock network, and its static
IR drop 1.03% on VDD and 1.07% on VSS (run 29C, sign-off).
