.. ============================================================================
.. r16_metal_start_of_frame.rst    Run 24: start of frame change, metal only
.. ============================================================================

=============================================
R16 Start of frame change with metal alone
=============================================

1 The run
=========

Run 24 builds the start of frame change (Section 11.2 of the
specification) with ``eco/metal_layout.mk`` on the white level ECO's final
database of run 23 (``build/eco/final/dre.odb``), in the working build at
eight threads, and 24M is its whole sign-off run with
``signoff/dre_metal.toml``. The frozen and white level databases are run
23's: the white level route stage was rebuilt once after its procedures
moved to ``flow/held_route.tcl`` and gave a ``6_1_route.odb`` equal byte for
byte to run 23's. The stage was built three times before it met its
limits, each time for a cause read from the reports (section 3).

2 Hook-up
=========

The edit stage finds its nets by the registers and gate that they connect:
the geometry clock gate is the one that clocks ``geometry_valid`` and
``input_rows`` (walked back through the tree buffers), its enable is the
select, and ``pending_valid``, ``pending_frame`` and ``reset`` give their QN
nets. The enable is driven by an inverter, whose input is taken as the
inverse, so no spare inverter is needed for it. The spares taken are
listed in the following table, from ``build/metal/reports/metal_spares.txt``.

============================== ====================== =========== ==========
Spare                          Master                 x (um)      y (um)
============================== ====================== =========== ==========
``u_parser/spare_sdfhx1_4``    ``SDFHx1_ASAP7_75t_R`` 90.450      48.060
``u_parser/spare_invx2_1``     ``INVx2_ASAP7_75t_R``  147.582     83.160
``u_parser/spare_invx2_0``     ``INVx2_ASAP7_75t_R``  150.174     80.730
``u_parser/spare_ao22x1_0``    ``AO22x1_ASAP7_75t_R`` 153.090     90.720
``u_parser/spare_invx2_3``     ``INVx2_ASAP7_75t_R``  149.418     86.130
``u_parser/spare_nor2x1_1``    ``NOR2x1_ASAP7_75t_R`` 152.712     77.760
``u_parser/spare_nand2x1_3``   ``NAND2x1_ASAP7_75t_R`` 152.928    76.680
``u_residual/spare_nand2x1_3`` ``NAND2x1_ASAP7_75t_R`` 242.298    54.810
``u_residual/spare_invx2_0``   ``INVx2_ASAP7_75t_R``  236.034     68.580
============================== ====================== =========== ==========

The instance report against the white level database reads::

    added 0, removed 0, resized 0, moved 0, reconnected 10

The ten are the nine spares and ``u_residual/sum_user$_DFF_P_``, whose D
moved from ``u_residual/net10196`` to the new AND. 24 nets are touched:
15 with a load (6 existing nets that gained or lost a pin, 9 new ones) and
9 tie nets left with their driver alone, which keep no wire.

3 Attempts
==========

The first hook-up had the AO22 drive the D wire of the flag, about 100 um
back to the pool's flops, which lie about 90 um from its gates. The route
was clean, but the flow's timing read setup -76.1 ps at SS on the new path
from the geometry enable::

    1088.3 ^ u_parser/_0902_/Y (INVx1_ASAP7_75t_L)
    1235.0 ^ u_parser/spare_ao22x1_0/Y (AO22x1_ASAP7_75t_R)   146.6
    1258.3 ^ u_parser/spare_sdfhx1_6/D (SDFHx1_ASAP7_75t_R)
     -76.1   slack (VIOLATED)

The enable arrives late, the flop's leaf is early (334 ps against 460 ps
at the launching register), and an ``AO22x1`` is slow into the long wire.
The second build made the mux work on inverted inputs with a light load,
with an ``INVx2`` on the D wire, and took the enable's inverse from its
driver's input. Setup came to -4.7 ps, and four slew misses remained on
the flop's QN net (327.6 ps at QN, 343.4 ps at the far AO22 pin), which
then ran to two loads in the gate cluster.

The third build takes, of the free flops within 10 um of the shortest
reach to an inverter, the one whose clock comes latest at SS
(``spare_sdfhx1_4``, 390.1 ps against 380.1 ps), and sends QN to one
inverter only, which drives the long net and, through a second inverter,
the mux. The flow read setup +6.9 ps on the new path and no slew miss.

Its whole sign-off run then failed routing and drc on 10 corner spacing
violations between touched and held wires (M2.S.6 and M3.S.6 in the
deck), which the router had not seen: it takes held wires as special
wiring and does not judge corner spacing against them. The route stage now
runs one attempt a session and ends each with the router's own check over
the touched nets' area once the held wires are back; each violation that
names a touched net gets a blockage of its marker and 0.05 um around it
for the next attempt, and the nets that it names are routed again. A
first version kept the attempts in one session, where the router did not
read the new blockages and left the wires where they were. In run 24 the
first attempt left the 10 violations, and the second routed 5 touched nets
again under 10 blockages with 0 violations. No held net was released.

The figures before and after are given in the following table (the flow's
extraction, at SS for setup).

======================================== =========== =========== ===========
Figure                                   Build 1     Build 2     Run 24
======================================== =========== =========== ===========
Setup on the flag's D                    -76.1 ps    -4.7 ps     +7.2 ps
Worst setup of the database              -76.1 ps    -4.7 ps     +6.3 ps
Slew misses                              0           4           0
Corner spacing on touched nets           not read    not read    10, then 0
======================================== =========== =========== ===========

4 Results
=========

The new paths of run 24, from ``build/metal/reports/metal_new_setup.rpt``
and ``metal_new_hold.rpt``, are given in the following table.

================================================ ============ ============
Path                                             Setup (SS)   Hold (FF)
================================================ ============ ============
Geometry enable and pending bits to the flag     +7.2 ps      +112.2 ps
Flag to ``sum_user`` (about 125 um)              +394.8 ps    +133.5 ps
``pixel_x`` to ``sum_user``                      +50.6 ps     +74.0 ps
================================================ ============ ============

The five worst setup paths at SS before and after are the same (the white
level clamp into ``u_residual/sum_pixel``, +6.3 ps), and so is hold at FF
(+5.9 ps), because the flag's path (+7.2 ps) comes after them. The layers
whose shapes differ from the white level GDS (``strmxor``, hierarchical)
are M1 to M6 and V1 to V5, given in the following table. No base layer and
no M7, M8 or M9 shape changed.

=========== ========= =========== =========
Layer       Shapes    Layer       Shapes
=========== ========= =========== =========
M1          11        V1          63
M2          603       V2          357
M3          892       V3          250
M4          444       V4          42
M5          94        V5          14
M6          21
=========== ========= =========== =========

.. image:: img/r16_touched.png

The picture shows the touched nets over the block, from
``flow/metal_picture.tcl``. The long net runs from the parser pool at about
150 um to the residual pool at about 242 um, and the flag's D and QN wires
run west to the flop at 90 um.

5 Sign-off
==========

Run 24M is ``signoff run signoff/dre_metal.toml --record`` on run 24's
database, at seven threads. It gave::

    SIGNOFF PASS dre_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table against the white level database reports 0 changes
of outline, pins, pin order, placement and base layers, and the goals read
0 cells added, removed, resized and moved, 24 nets rerouted (at most 40),
47.078 mW (at most 48.0), 4.281 mW of clock power (at most 4.5) and 73,891
placed cells (at most 74,200). Setup at SS is +6.3 ps, hold +8.5, +9.0 and
+5.9 ps at SS, TT and FF, and the worst signal slew is 305.5 ps at SS, at
the far end of the flag's QN wire, against 320 ps. Equivalence with the
synthesis of the patched RTL, the rtl check, the bench (12 of 12), coverage
(100% of lines and branches), mutants (28 of 30, 17 of 20 in control
logic), gatesim (24 of 24), drc (30,514 markers in the 17 rules that stock
blocks break too, none beyond them) and lvs pass. The record check is N/A,
because the run wrote this level's first rows of ``runs/signoff.csv``.

The own checks pass on the final views: the four-state reset simulation of
the netlist, the scan shift through 8 chains and 102 lockup latches, SLVT
share 8.47%, the port clock report (-27.4 to +18.8 ps at SS, -13.4 to
+8.9 ps at FF against the register mean), and the floorplan and scan
check. ``make metal-handoff`` built the views, read the six SDCs back and
compared the three Liberty models within 5 ps, and found the LEF pins equal
to the white level database's (156 pins). The bad SDC, the bad model and
the moved ``m_axis_tuser`` pin fail, as they must.

6 Repeat and what was not run
=============================

A second build of the stage from a fresh clone of commit ``9dde120``, with
``METAL_START`` at run 23's white level database, gave ``7_0_edit.odb``,
``7_1_attempt1.odb``, ``7_1_route.odb``, the final database, netlist, DEF
and patched synthesis equal byte for byte to run 24's, the SPEF equal but
for its date line, and a GDS that ``strmcmp`` finds equal.

One ``make signoff`` of all three levels from an empty ``build/`` has not
been run on this flow, so the frozen and white level databases here are run
23's, and their stages are unchanged but for the white level route's
procedures, whose rebuilt route equals run 23's byte for byte. The rows of
``runs/signoff.csv`` for ``dre`` and ``dre_eco`` are still run 23's.
