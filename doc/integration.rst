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

Three databases are handed over, those of release 1.4. The frozen database
is the RTL of commit ``b8aa56c`` as laid out by ``make``. In that RTL both
stream ports stay open for three cycles after ``rst_n`` is first sampled
low. Section 5 gives the reset rule of the repaired RTL (commit
``a23b215``), whose databases are not signed off yet. The white level database is the frozen
one with the white level change of the specification's Section 11.1, made
as an ECO with the outline, pins, pin order and macro placement unchanged.
The start of frame database is the white level one with the change of
Section 11.2, made with metal and vias alone, and it is the database that
the ISP takes. All three have the same pins, so the SoC floorplan takes any
of them. A fourth database, the derivative for the next SoC's 3:2 slot, is
described in Section 12.

2 Hand-off views
================

``make handoff`` builds the views below for the frozen database in
``build/dre/handoff``, for the white level database in
``build/eco/handoff`` and for the start of frame database in
``build/metal/handoff``, with the instance report of each change.
None of them is committed. Which of them are signed
off is stated in the README's status and in ``signoff/pending``. The
derivative's views (Section 12) are built in ``build/compact/handoff``.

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
equals the block's sign-off figure (release 1.1 databases, and both
databases of releases 1.2 and 1.3, runs 21 and 22). The timing
model is exact only at those drivers and loads with the same 5% derate on
the block, holds for the functional mode alone, and must not be used for
scan shift. The release 1.1 views were built before these files existed.

Timing through the SRAM macros rests on their single typical view, derated
in the constraints, so every figure that crosses a macro (the read paths,
the macro clock offset, power and IR drop) is an estimate.

3 Clocking
==========

The block has one clock, ``clk``, with a period of 943 ps in the function
mode and 5.0 ns in the shift mode. Its tree has 7 to 13 buffers and gates
between the port and each register, 131 clock gates and 992 leaf nets of
10.6 sinks on average, built of ``BUFx4`` leaves and ``BUFx6f`` stages. The
SRAM clock pins hang on the register tree through buffers of their own. The
insertion delays of the frozen database of release 1.2 (run 21; release
1.3 keeps its tree, and run 22 reads the same port register offsets),
from the project's clock report on the extracted parasitics, are given in
the following table.
The SoC must balance its clock to the mean arrival at the registers, since
the port budgets are measured from it.

=================================== ============ ============
Figure                              SS           FF
=================================== ============ ============
Mean arrival at the registers       377.5 ps     210.0 ps
Port registers against the mean     -29.9 to     -17.2 to
                                    +19.1 ps     +8.6 ps
SRAM clock pins against the mean    -70.6 to     -41.6 to
                                    +60.2 ps     +40.8 ps
=================================== ============ ============

Sign-off reads 196.8 ps of clock skew over all registers, large because
the gated branches are built early or late on purpose, to meet setup and
hold between units. The port
registers, which the SoC sees, are held within the 47.15 ps of the
specification. The plan's SRAM clock lead of about 100 ps is not reached (a
mean of 3.8 ps after the register mean at SS), and the read paths meet
timing without it.

Four builds of release 1.3 gave the same frozen database byte for byte,
among them run 23, one ``make signoff`` from an empty ``build/``, and
release 1.4's release run 25 gave it again (``runs/r14_release_1_3.rst``,
``runs/r15_release_run.rst``, ``runs/r17_release_1_4.rst``), so these
figures hold for any rebuild at eight threads.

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

The change connects 10 spare cells and reroutes 24 nets, and no cell is
added, removed, resized or moved (``runs/r16_metal_start_of_frame.rst``).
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
(102 in releases 1.2 and 1.3), which holds a bit for half a cycle and does not invert
it. Every clock gate is transparent while ``scan_en`` is 1. The shift mode
is timed at 5.0 ns.

9 Spare cells
=============

Two pools of spare cells lie by the parser and by the residual unit. Their
flip-flops are on the scan chains with D tied low, so a change that uses
them keeps the chain lengths. The white level change takes its registers
from these pools where they serve, as its instance report in ``runs/``
lists. The start of frame change takes one flip-flop, an AO22, three
inverters, a NAND2 and a NOR2 of the parser pool and a NAND2 and an
inverter of the residual pool. Each pool keeps at least five flip-flops,
one clock gate and at least one gate of each kind for a later change (the parser pool one inverter and one AO22).

10 Power and IR drop
====================

The power of the frozen database on the bench's workload at TT and 943 ps
is 47.09 mW, 4.28 mW of it in the clock network and 0.13 mW leakage, and
the static IR drop is 1.49% of VDD (10.4 mV) and 1.19% on VSS, against the
specification's 2% a rail (run 22, sign-off). 8.38% of the cells are SLVT;
the rest of the logic is LVT and RVT. The SRAM macros have no power view,
so their power is the stated 25.0 mW and both figures are estimates. The
ECO database adds 168 cells and reads 47.08 mW (run 22E), and the start of
frame database reads 47.08 mW as well (runs 24M and 25M).

11 Sign-off state
=================

The three databases are judged by the ``signoff`` command with the same
locked limits (``signoff/dre.toml``, ``signoff/dre_eco.toml`` and
``signoff/dre_metal.toml``). The state of each is given in the README, and
every item that is not met is a row of ``signoff/pending`` with its best
figure and cause (none). All three were built and signed off by one
``make signoff`` from an empty ``build/``, release 1.4's release run 25
(``runs/r17_release_1_4.rst``). Not
judged by sign-off are the inside of the SRAM macros, which are black
boxes in DRC and LVS and typical-only in timing, and 30,517 DRC markers in
17 rules that stock blocks break too (run 22).

The ECO database's new cells sit under two module levels that the frozen
database did not have (``u_residual/u_white_clamp`` and
``u_residual/u_white_gate``). Up to release 1.0 the ECO created no module
instance for them, so that OpenROAD's timer did not find those cells when
it read the SPEF on the database (254 instance pins not found), and the
ECO's Liberty views of release 1.0 timed those nets from placement
estimates. From run 16 on, the ECO creates the module instances, the
project's port clock report finds every SPEF pin on the ECO's views, and
the Liberty views of the ECO database are written with the extracted
parasitics of every net.

12 Derivative in a 3:2 slot
===========================

The derivative ``dre_compact`` is the block for the next SoC's slot of
194.4 x 129.6 um (25,194.24 um2). It has the function of the start of frame
database (white level clamp, start of frame on TUSER) and is laid out anew
from the same patched RTL, so its cells, placement, clock tree and wires
are its own and its spare pools are unused. For the SoC it differs from the
released block as given in the following table.

=========================== ============================ ============================
Item                        Released databases           Derivative
=========================== ============================ ============================
Die                         249.48 x 124.74 um, 2:1      194.4 x 129.6 um, 3:2
Ports, order and edges      as listed in the LEF         the same, in the same order
Stream pins                 west and east edges, below   the same edges, from 5.1 to
                            the regfile row              90.9 um
Clock, reset and scan pins  south edge, west of the      south edge, 5.6 to 27.6 um
                            weight banks                 from the west die edge
Power straps                M9 and M8 at 10.8 um         the same, with M7 at 10.8 um
Regfiles                    one north row of 14          a north row of 12, and the
                                                         luma and skip buffers on the
                                                         south edge
=========================== ============================ ============================

The views are those of Section 2 (GDS, LEF, Liberty at SS, TT and FF with
an early view, netlist, SPEF, a standalone SDC for each mode and corner,
pin order), built by ``make compact-handoff``, and its LEF is compared with
the start of frame LEF for pin names, order, directions and uses. Clocking,
boundary budgets, reset, test and spares are as in Sections 3 to 9. Its
sign-off state is given in the README: the derivative is not signed off
while four of its port registers take the clock up to 49.6 ps from the
register mean at SS, against 47.15 ps, and its record row is missing (run
26, ``runs/r18_compact_derivative.rst``). Its power on the workload is
46.87 mW, 3.91 mW of it in the clock network, and its static IR drop 1.02%
on VDD and 1.35% on VSS (run 26, sign-off).
