.. ============================================================================
.. r19_reset_repair.rst    Runs 27 and 28: the four levels after the reset repair
.. ============================================================================

=========================================================
R19 Runs 27 and 28: the four levels after the reset repair
=========================================================

1 The run
=========

The stream port registers now close at the first edge that samples
``rst_n`` low, and the RTL checks are held off from a scan shift until a
reset has acted (commit ``a23b215``). Both change the frozen RTL, so every
level was laid out again from synthesis: run 27 (frozen), 27E (white level
ECO on 27's routed database), 27M (start of frame change on 27E) and 27C
(the derivative). The testbench gained the port rule at every reset and the
reset and scan phases of the ``reset`` and ``resets`` runs (commit
``ecabe35``), and the bench, gate-level runs, coverage and mutants of the
sign-off runs below use it.

Runs 27 and 27C were started side by side at eight and seven threads in a
fresh clone of commit ``1fa9e8a`` with ``build/`` absent. The released chain
ran ``make metal THREADS=8`` and the derivative ``make compact
COMPACT_THREADS=7``. The white level and start of frame sign-off sources
were written with ``make eco-src metal-src``. Each sign-off run and the own
checks of each level ran as ``signoff-released`` and ``signoff-compact``
give them, level by level as the databases came out, with ``--record`` on
the released levels. The run was not one ``make signoff``.

========================================= ============ ===================================
Step                                      Finished     Note
========================================= ============ ===================================
Synthesis, frozen and derivative          05:53
Detailed route, frozen                    06:45
First routed repair, frozen               06:53        stopped with DRT-1231 (section 2)
Routed repair rounds, frozen (resumed)    07:14, 07:25 ``eco_route_retries`` 2
Power recovery, final database            07:28
Derivative final database and GDS         07:10
Derivative sign-off                       07:28        7 threads
White level ECO final database and GDS    08:05
Start of frame route, attempt 1           08:10        stopped with FLW-0142 (section 4)
Frozen GDS and sign-off                   08:30        4 threads
Start of frame route, attempts 1 to 3     08:43        stopped with FLW-0143 (section 4)
White level ECO sign-off                  08:45        4 threads
========================================= ============ ===================================

2 Routed repair of the frozen database
=======================================

The first routed repair round stopped in its detailed route::

    [ERROR DRT-1231] Pin u_window/window\[541\]$_DFF_P_/SE does not have access point
    Error: eco_repair.tcl, 232 DRT-1231

This is the stop that the derivative's repair met in run 26 (record R18),
on another pin. The released levels had ``eco_route_retries`` at 0, so the
route was not tried again. The setting is now 2 for the released levels
too (commit ``eed7f76``). The level file is an input of every stage's
stamp, but the setting is read only by the route of the repair rounds, so
the stamps of the stages up to the routed database's extraction were
rewritten by hand and the run went on from the first repair round, whose
second attempt routed net ``net7500`` whole::

    [WARNING FLW-0045] route attempt 1 stopped at u_window/window\[541\]$_DFF_P_/SE, net net7500 routed again whole

A clean build of the released chain at eight threads, from commit
``eed7f76`` with ``build/`` absent, ran beside the run. Its synthesis,
every frozen stage database from ``1_synth.odb`` to ``5_5_vt.odb``, the
final frozen database, netlist and DEF, and the white level ECO's
``6_0_edit.odb``, ``6_1_route.odb``, ``6_2_repair.odb`` and final database,
netlist and DEF equal run 27's byte for byte, so the hand-written stamps
changed nothing. Its start of frame stage stopped at the first route
attempt, as run 27's did before the route script changed.

3 Hold at the output skid buffer
================================

Sign-off of the frozen database fails hold at every corner on three
endpoints, from ``m_axis_tready`` to the output data registers::

    fail hold/func/FF: -0.013754 ns (at least 0), m_axis_tready to u_stream_out/out_data[47]$_DFFE_PP_/D; 3 of 22404 endpoints miss, by 0.03339 ns in all
    fail hold/func/SS: -0.003678 ns (at least 0), m_axis_tready to u_stream_out/out_data[47]$_DFFE_PP_/D; 2 of 22404 endpoints miss, by 0.006966 ns in all

The input delay is taken from the mean register clock arrival (217.8 ps at
FF), while ``out_data`` is clocked through ``u_out_gate`` and two gated
tree levels at 255.3 ps, 37.5 ps later. The data path from the port is
three cells (37.7 ps at FF). The miss is already in the clock tree stage
(``cts_hold.rpt``, -17.7 ps at ``out_data[47]``) and after global route
(-18.8 ps). Neither routed repair round could close it::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    repaired                 ss  setup      7.3  hold     -5.0
    repaired                 ff  setup    129.2  hold    -14.2

The hold repair put its buffer on the port's net, which every
``out_data`` register shares, so it cannot pass the 5 ps setup margin: the
paths from ``m_axis_tready`` keep only 6.9 ps of setup at SS within the
302 ps that the east budget leaves. A trial on a copy of ``5_5_vt.odb`` with
setup violations allowed fixed hold with one buffer there and left setup
at -54.8 ps. Each of the three registers takes its D from an AOI21 whose
two inputs come from ``m_axis_tready`` by two branches. The slow branch (an
OR2x4, a BUFx6f over 35 loads and an OA211) sets setup, and the fast one
(``u_stream_out/_418_``, a NOR2x2 over eight AOI21 inputs, 37.7 ps from the
port at FF) sets hold. The worst
registers on the flow's own timing of ``5_5_vt.odb`` are given in the
following table.

================== ================ ==============
Register           Setup at SS      Hold at FF
================== ================ ==============
``out_data[47]``   +32.7 ps         -13.9 ps
``out_data[49]``   +31.8 ps         -13.4 ps
``out_data[34]``   +8.1 ps          -6.5 ps
``out_data[38]``   +11.4 ps         +8.0 ps
================== ================ ==============

A delay cell on the fast branch alone, at the AOI21 input, raises the hold
path without lengthening the setup path, so it should close all three,
which has not been tried. A shift of the whole gated clock cannot, since
the registers that set setup share it.
The stage that makes that edit has not been written, so run 27 is not
signed off. The white level ECO database carries the same miss
(section 5).

4 Start of frame route
======================

The first route attempt of the metal change stopped, because the router
itself left one short against a held wire::

    violation type: Short
        srcs: net:net7552 net:u_parser/frame_start_valid
        bbox = (143.6710, 82.5660) - (143.7080, 82.5840) on Layer M2
    [ERROR FLW-0142] attempt 1: the router ended with 1 violations; held nets named: net7552

The route script stopped on any violation that the router left, and took
only violations found after the held wires were back into the next
attempt. A violation left between a touched net and a held wire is now
taken the same way, so the touched net is routed again around a blockage,
and one that names no touched net still stops the stage (commit
``226bcda``). The stage was run again from its edit database. Its three
attempts routed 15, 5 and 2 touched nets under 0, 7 and 9 blockages, and
the third left one violation on a touched net::

    [INFO FLW-0148] attempt 3: 1 violations on touched nets after the held wires are back
    [ERROR FLW-0143] touched nets not routed clean after 3 attempts

So run 27M has no database. The start of frame flag nets
(``u_parser/frame_start_valid`` and ``u_parser/_0366_``) meet held wires
near the parser at each attempt, and each blockage moves them onto the
next. A larger blockage margin or a fourth attempt was not tried.

5 Results
=========

The sign-off runs gave::

    SIGNOFF FAIL dre (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dre_eco (not signed off): 27 passed; failed: frozen, slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL dre_compact (not signed off): 26 passed; failed: clocks, electrical; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

The white level ECO took spares ``u_parser.spare_sdfhx1_1`` and ``_2`` and
``u_residual.spare_sdfhx1_6`` where it had taken ``u_parser`` spares 9 and 10
and ``u_residual`` spare 5, so its ``[frozen]`` table listed three spares that
did not change and missed three that did. The table now lists the spares
of this layout, still 20 flip-flops and one clock gate, and the ``frozen``
check passes on run 27E alone (``--only frozen``, 5 of 5 items). Its other
miss is the hold of section 3 (-13.5 ps at FF), carried from the frozen
database. It added 173 cells (goal 180) and routed 289 nets again (goal
300).

The derivative's ``clocks`` check failed only on its pending row, under
which nothing fails any more (its port registers now lie from -24.2 to
+6.4 ps of the register mean at SS), so the row was removed. Its
``electrical`` check fails on one window net that feeds the five
``u_window/g_staging[*].stored[161]`` D pins at 322.3 ps of slew at SS
against 320 ps, which the power recovery left (section 7.2). It is listed
as pending.

The figures are given in the following table, against release 1.4.

==================================== ============= ============= ============= =============
Figure (sign-off, workload)          Run 25        Run 27        Run 27E       Run 27C
==================================== ============= ============= ============= =============
power_mw (goal 48.0)                 47.093        47.457        47.447        46.809
clock_power_mw (goal 4.5)            4.276         4.393         4.400         3.933
placed_cells (goal 74,000 / 74,200)  73,765        73,838        73,969        73,598
Synthesized cells (sign-off count)   69,524        69,545        69,804        69,723
Setup at SS                          +8.7 ps       +7.1 ps       +7.8 ps       +4.7 ps
Hold at SS, TT and FF                +18.4, +13.0, -3.7, -10.5,  -3.0, -10.7,  +5.1, +15.8,
                                     +6.1 ps       -13.8 ps      -13.5 ps      +5.4 ps
Clock pin slew                       51.8 ps       54.6 ps       54.6 ps       53.9 ps
Static IR drop                       1.49%         1.62%         1.62%         1.07%
Mutants (all, control)               28/30, 17/20  28/30, 17/20  28/30, 17/20  28/30, 17/20
Coverage (lines, branches)           100%, 100%    100%, 100%    100%, 100%    100%, 100%
DRC, LVS                             pass          pass          pass          pass
==================================== ============= ============= ============= =============

Every bench run passed on the RTL, and every gate-level run on the
synthesized and final netlists from three random starts and from all ones
(22 of 22 items on the frozen database), with the port rule and the reset
and scan phases in the ``reset`` and ``resets`` runs.

The own checks of the frozen database passed on run 27's final views: the
four-state reset simulation of the netlist, the scan shift through 8 chains
and 111 lockup latches, the SLVT share (11.01%), the floorplan and scan
check (53.07%), and the port clock report (216 port registers, -24.9 to
+2.3 ps at SS). Its hand-off set was built, with all six standalone SDCs
and all three Liberty models within 5 ps and the bad SDC and the bad model
failing. The own checks passed on run 27E's final views too (SLVT 11.09%,
port registers -25.4 to +3.1 ps at SS).

The clock tree stage hangs every port register whose clock lies more than
20 ps from the register mean at either corner on a free tree net nearer to
it (``flow/cts.tcl``), and the port clock report puts every port register
within -13.4 to +5.9 ps of the mean at FF. In sign-off's hold path, with
OCV, the ``out_data`` clock pins still arrive 37.5 ps after the input
reference at FF, which leaves the short paths from ``m_axis_tready`` no
room. A target for the registers that ``m_axis_tready`` reaches, set early
of the mean at CTS and held through the routed repair, is the next attempt.

.. image:: img/r19_frozen_route.png

The own checks of the derivative passed on run 27C's final views: the
four-state reset simulation of the netlist, the scan shift through 8 chains
of 1,306 flip-flops and 115 lockup latches, the SLVT share (9.52%), the
floorplan and scan check with its bad cases, and the port clock report
(216 port registers, -24.2 to +6.4 ps at SS). Its hand-off set was built,
with all six standalone SDCs and all three Liberty models within 5 ps and
the bad SDC and the bad model failing.

The good lockup latch case of the floorplan check failed on the
derivative's final database at first, since the case put chain 1's latch
on the site beside its launching flop, which lies within 2 um of
``u_luma`` in this layout. The case now puts each latch on its flop's own
site, which is clear of every keep-out, and passes (commit ``ebf09c6``).

6 Hold on the fast branch (run 28)
==================================

A stage after the routed repair rounds (``flow/hold_branch.tcl``,
``5_4_hold.odb``, commit ``9300641``) gives each endpoint still short of
5 ps of hold a chain of BUFx2 cells in front of the input pin of its hold
path nearest the endpoint that keeps 20 ps of setup at SS. Run 28 is run
27's frozen build continued from ``5_4_eco.odb`` through that stage, the
power recovery, the final database and the GDS::

    [INFO FLW-0162] u_stream_out/out_data[47]$_DFFE_PP_/D 20.2 ps short: 3 cells before u_stream_out/_463_/A2
    [INFO FLW-0162] u_stream_out/out_data[49]$_DFFE_PP_/D 19.7 ps short: 3 cells before u_stream_out/_454_/A2
    [INFO FLW-0162] u_stream_out/out_data[34]$_DFFE_PP_/D 11.3 ps short: 2 cells before u_stream_out/_506_/A2
    [INFO FLW-0040] 9 nets to route again
    5_4_hold                 ss  setup      6.8  hold     15.0
    5_4_hold                 ff  setup    129.4  hold      5.7

The kit's HB4xp67 was tried first on a copy of the database and gave
about 15 ps at FF for 85 ps at SS, which broke setup by 48.2 ps. The stage
placed on ``5_5_vt.odb`` stopped in the router with DRT-0206
(checkConnectivity) on many nets that it had not touched, and ran clean on
``5_4_eco.odb``, so it runs before the power recovery. The whole
sign-off run of run 28 (``--record``, ten threads) gave::

    SIGNOFF FAIL dre (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
        fail pending/*: nothing fails under the pending row dre:slack: remove the row

The slack check failed only on its pending row. With the row removed,
``signoff run signoff/dre.toml --only slack`` passes. The figures are given
in the following table.

==================================== ============= =============
Figure (sign-off, workload)          Run 27        Run 28
==================================== ============= =============
Setup at SS                          +7.1 ps       +7.1 ps
Hold at SS, TT and FF                -3.7, -10.5,  +14.9, +11.6,
                                     -13.8 ps      +5.6 ps
power_mw (goal 48.0)                 47.457        47.457
clock_power_mw (goal 4.5)            4.393         4.393
placed_cells (goal 74,000)           73,838        73,846
Static IR drop                       1.62%         1.62%
DRC, LVS                             pass          pass
==================================== ============= =============

The own checks and the hand-off set were not run on run 28's views, and
the white level and start of frame levels were not built again on its
frozen database. The derivative's build predates the stage, which finds
no hold miss there.

7 The other levels on run 28's frozen database (28E, 28M, 28C)
==============================================================

Run 27's clone, with run 28's frozen database in its ``build/``, was
brought to commit ``a1623e6``, whose flow differs from run 28's only in
documents and records. ``make metal THREADS=8`` then built the white level
ECO on run 28's final frozen database (run 28E) and the start of frame
change on it (run 28M), while ``make compact COMPACT_THREADS=7`` took the
derivative from its routed repair through the hold branch stage, the power
recovery, the final database and the GDS (run 28C). The frozen stages and
the derivative's stages up to its routed repair were up to date by their
stamps and were not run again. Each level was signed off whole as its
database came out, with ``--record`` on the released levels, and the own
checks and the hand-off set of each level followed its sign-off run, as
``signoff-released`` and ``signoff-compact`` give them.

========================================= ============ ===================================
Step                                      Finished     Note
========================================= ============ ===================================
Derivative hold branch, final, GDS        11:28        no endpoint short of hold
White level ECO final database and GDS    11:56        173 added, 42 removed, 2 resized
Derivative sign-off                       11:59        7 threads
Frozen sign-off (run 28, again)           12:28        6 threads
Start of frame route, commit ``9763d85``  12:35        stopped with FLW-0143 after 4 attempts
Start of frame route, commit ``78a1b1b``  12:56        clean in the third attempt
White level ECO sign-off                  12:57        6 threads, failed on the stale row
Start of frame sign-off                   13:24        6 threads
White level ECO sign-off, second run      13:44        6 threads, after commit ``8571ddd``
Start of frame own checks and hand-off    13:48
========================================= ============ ===================================

The derivative's hold branch stage found no endpoint short of 5 ps of hold
and changed nothing, and its sign-off run gave run 27C's figures::

    [INFO FLW-0160] 0 endpoints short of 5.0 ps of hold
    SIGNOFF OPEN dre_compact (not signed off): 27 passed; open: electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The white level ECO's edit added 151 cells, removed 21, resized one and
reconnected 34, and its final database counts 173 added, 42 removed and 2
resized, as run 27E's did. It kept the hold branch's cells of the frozen
database, so its routed repair ended at +5.3 ps of hold at FF in
the flow's timing. Its sign-off run failed only on the pending row of the
hold miss, under which nothing failed any more::

    SIGNOFF FAIL dre_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
        fail pending/*: nothing fails under the pending row dre_eco:slack: remove the row

The row was removed (commit ``8571ddd``) and the whole sign-off run
repeated on the same database.

7.1 Start of frame route
------------------------

The start of frame edit took the spares of release 1.4 and left 24
touched nets, 15 of them with a load. With the route script of run 27M,
the first attempt ended as run 27M's did, with six corner spacing
violations and the short of ``u_parser/frame_start_valid`` against held
net ``net7552`` on M2, at the NOR2's output pin. The short stands at the
pin's way in, where the blockage of the next attempt cannot keep the
router off, and the same short came back in run 27M's third attempt.

A first change (commit ``9763d85``) released, from the second attempt on,
the held partner of every violation on a touched net, and allowed four
attempts. Its attempts routed 15, 5, 6 and 6 nets and stopped with two
violations after the fourth. The blockage of the second attempt, left
over a short that the release would have cured, then sat on the only way
into ``frame_start_valid``'s pin.

The route script now releases the held partner of a short at once, and
that of any violation from the second attempt on, in place of a blockage;
a violation whose partner is a clock net, or that has no held partner,
still gets a blockage (commit ``78a1b1b``, at most twelve released nets
and five attempts). Its attempts gave::

    [INFO FLW-0149] attempt 1: 6 blockages and 1 released nets for the next attempt; routed again: net7552 u_parser/_0159_ u_parser/_0366_ u_parser/frame_start u_parser/frame_start_next u_parser/frame_start_valid
    [INFO FLW-0149] attempt 2: 6 blockages and 3 released nets for the next attempt; routed again: {schedules_done\[9\]} u_parser/_0059_ u_parser/_0366_ u_parser/frame_start_valid
    [INFO FLW-0141] attempt 3: 4 touched nets to route, 3 of them released
    [INFO FLW-0148] attempt 3: 0 violations on touched nets after the held wires are back

The final database reconnects ten cells and adds, removes, resizes and
moves none. The new paths through the flag keep 97.8 ps of setup at SS and
82.3 ps of hold at FF in the flow's timing. Sign-off counts 27 rerouted
nets against the goal of 40: the touched nets and the three released ones.
The touched nets are shown in the following picture (``touched.png`` of
the stage).

.. image:: img/r19_metal_touched.png

7.2 Results
-----------

The sign-off runs gave::

    SIGNOFF PASS dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dre_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The white level line is its second whole run, after the row was removed.

The figures are given in the following table.

==================================== ============= ============= ============= =============
Figure (sign-off, workload)          Run 28        Run 28E       Run 28M       Run 28C
==================================== ============= ============= ============= =============
Setup at SS                          +7.1 ps       +7.9 ps       +7.8 ps       +4.7 ps
Hold at SS, TT and FF                +14.9, +11.6, +14.8, +11.8, +14.8, +11.7, +5.1, +15.8,
                                     +5.6 ps       +5.7 ps       +5.9 ps       +5.4 ps
power_mw (goal 48.0)                 47.457        47.447        47.448        46.809
clock_power_mw (goal 4.5)            4.393         4.400         4.401         3.933
placed_cells (goal 74,000 / 74,200)  73,846        73,977        73,977        73,598
Synthesized cells (sign-off count)   69,545        69,804        69,723        69,723
Cells added, removed, resized, moved --            173, 42, 2, 0 0, 0, 0, 0    --
Nets rerouted                        --            289           27            --
Clock pin slew                       54.6 ps       54.6 ps       54.6 ps       53.9 ps
Signal slew                          pass          pass          pass          322.3 ps
Static IR drop                       1.62%         1.62%         1.62%         1.07%
Mutants (all, control)               28/30, 17/20  28/30, 17/20  28/30, 17/20  28/30, 17/20
DRC, LVS                             pass          pass          pass          pass
==================================== ============= ============= ============= =============

The own checks passed on each level's final views: the four-state reset
simulation of the RTL and of the netlist, the scan shift through 8 chains
(111 lockup latches on the released levels, 115 on the derivative), the
SLVT share (11.01%, 11.09%, 11.09% and 9.52%), the floorplan and scan
check, and the port clock report (216 port registers; at SS -24.9 to
+2.3 ps on run 28, -25.4 to +3.1 ps on 28E and 28M and -24.2 to +6.4 ps
on 28C). The hand-off sets of all four were built, with all six standalone
SDCs and all three Liberty models of each within 5 ps and the bad SDC and
the bad model failing. Run 28M's LEF pins equal run 28E's (156 pins), and
run 28C's LEF has run 28M's pin order; both checks fail on their bad
cases.

7.3 Slew bar in the power recovery (run 29C)
--------------------------------------------

The derivative's slew miss is on net ``bus_words[161]``, which
``u_line_buffer/_2826_``, a NAND2x1 about 60 um east of the five
``u_window/g_staging[*].stored[161]`` D pins, drives. In ``5_4_hold.odb``
the cell is ``NAND2x1_ASAP7_75t_SL`` and in the final database
``NAND2x1_ASAP7_75t_L``: the power recovery (``flow/vt_recover.tcl``)
swapped a cell to LVT when setup and hold kept their bars, and did not
check the slew of the nets that the cell drives. The stage's own timing
of ``5_5_vt.odb`` on ``5_4_hold.spef`` reads the same 322.3 ps at those
pins as sign-off, and its worst slew on the frozen level is 287.8 ps.

A swapped cell now also goes back to SLVT when a pin of a net that it
drives passes 304 ps, the kit's 320 ps less 5% (commit ``221e679``). The
stage was run again on run 28's frozen level and on the derivative, each
from its ``5_4_hold.odb``:

- Frozen: the same 10,339 cells stay on LVT, and ``5_5_vt.odb`` and the
  final database, netlist and DEF equal run 28's byte for byte; the GDS
  and SPEF differ only in the date they carry. Run 28's sign-off, own
  checks and hand-off set stand, and the white level and start of frame
  databases built on it are unchanged.
- Derivative (run 29C): two cells go back, 11,533 stay on LVT::

      [INFO FLW-0170] u_line_buffer/_2038_ drives a net at 304.0 ps of slew
      [INFO FLW-0170] u_line_buffer/_2826_ drives a net at 322.3 ps of slew
      [INFO FLW-0093] round 1: 6816 cells back to SLVT, 11533 on LVT

  Its whole sign-off run gave::

      SIGNOFF OPEN dre_compact (not signed off): 28 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, faults

  The signal slew passes (worst 300.6 ps at SS), and the row of the miss
  was removed. Setup (+4.7 ps), hold (+5.1, +15.8 and +5.4 ps),
  power (46.809 mW), clock power (3.933 mW), cells (73,598) and IR drop
  (1.07%) are those of run 28C. The own checks passed on its final views
  (the four-state reset simulation of the RTL and netlist, the scan shift
  through 8 chains of 1,306 flip-flops and 115 lockup latches, SLVT share
  9.52%, the floorplan and scan check with its bad cases, port registers
  -24.2 to +6.4 ps at SS). Its hand-off set was built, with all six
  standalone SDCs and all three Liberty models within 5 ps and the bad SDC
  and the bad model failing, and its LEF has run 28M's pin order.

7.4 Repeat build (run 30)
-------------------------

A fresh clone of commit ``8571ddd`` with ``build/`` absent ran ``make metal
THREADS=8`` from 13:03 to 15:50, beside the sign-off runs above. Every
stage database, netlist and DEF of its frozen, white level and start of
frame levels (39 files, from ``1_synth.v`` to the start of frame's final
database, ``5_4_hold.odb`` and ``7_1_route.odb`` among them) equals runs
28, 28E and 28M byte for byte; the final SDCs differ only in the date they
carry, and GDS and SPEF files, which carry one too, were not compared. Its
start of frame route took the same three attempts and released the same
three nets. Its derivative build was stopped in synthesis to free the
cores for continuous integration.


8 Not done
==========

No database of the repaired RTL is released. Release 1.4 (commit
``10f1bce``) stays the released set, with the stream ports of the RTL
before the repair. Open are one ``make signoff`` from an empty ``build/``
at the current flow, which would make run 28's released databases and run
29C a release, and the derivative's record row, which stays listed while
its own job is deferred.

The white level ECO's start stamp reads the frozen final database and its
SPEF, and the SPEF carries the date it was written. A rerun of the frozen
final stage that gives an equal database therefore starts the white level
ECO again: after the power recovery's rerun of section 7.3, ``make
readme-picture`` rebuilt ``6_0_edit.odb`` and ``6_1_route.odb`` (both equal
to run 30's) before it was stopped. The README picture was then written by
its ``convert`` command alone. Run 28E's final database was not touched.

The four-state reset check's bad case removed only the reset of the ready
register, which the repaired RTL also clears from ``rst_n``, so the check
passed it in CI. The case now removes both, and the check fails on
``s_axis_tready`` as it must (commit ``fc5d24e``).
