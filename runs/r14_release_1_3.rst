.. ============================================================================
.. r14_release_1_3.rst    Run 22: power recovery, repeatable repair, release 1.3
.. ============================================================================

=================================================
R14 Power recovery and release 1.3
=================================================

1 Fourth attempt at the power goal
==================================

Release 1.2 (run 21) missed power_mw by 0.062 mW. Its three attempts had
all worked on the clock tree. The data cells offered more: 26.4% of the
cells were SLVT, and the kit's SLVT cells leak about ten times their LVT
twins at TT (``INVx2``: 10.1 nW against 0.97 nW, and 0.098 nW on RVT).
OpenROAD's report at TT on the routed database of build 22b (defined in
section 3) put 0.230 mW of leakage on the cells, 0.197 mW of it
combinational.

A new stage between the routed repair rounds and the final stage
(``flow/vt_recover.tcl``, ``5_5_vt.odb``) gives every SLVT logic cell whose
worst setup path at SS keeps 30 ps the LVT master. It swaps all such cells
at once, then takes back every swapped cell that a path through it now
takes under 30 ps, or whose hold slack fell under its own or 10 ps, and
repeats until none is taken back. Cells that drive a clock net are left
alone, so that no clock arrival moves, and the flavours share footprint
and pins, so that the routed wires stand. The repair round's fill and decap
are taken out, and the final stage fills around the new implants.

The first version of the stage also swapped the fill: the stage log of
build 22b counted 46,128 SLVT cells where the database holds 19,469 SLVT
logic cells. Since a fill cell takes the implant of its neighbours, that
version was replaced before its database was signed off (commit
``88482ff``).

On the repaired database the stage moved 13,289 of 19,469 SLVT cells, took
back 5,953, and left setup at SS at +8.5 ps and hold at +18.4 ps at SS and
+6.1 ps at FF (flow's extraction). Sign-off on the workload, against run
21:

==================================== =============== ===============
Figure (sign-off, workload, TT)      Run 21          Run 22
==================================== =============== ===============
power_mw (goal 48.0)                 48.062          47.093
clock_power_mw (goal 4.5)            4.276           4.276
Leakage                              --              0.129 mW
Internal and switching               --              12.221 and 9.743 mW
Stated macro power                   25.012 mW       25.012 mW
SLVT share (own script)              26.39%          8.38%
Setup at SS                          +8.6 ps         +8.7 ps
Hold at SS, TT and FF                +11.3, +8.9,    +18.4, +13.0,
                                     +5.2 ps         +6.1 ps
==================================== =============== ===============

Run 21's record gives no leakage or internal power, so the table leaves
them out for it. The stage took 0.97 mW off the total. On build 22b's routed
database, OpenROAD's report at TT read 0.230 mW of leakage before the swap
and 0.119 mW after it, and 6.6% less combinational internal power under
its default activity, since an LVT cell draws less internal energy a
transition than its SLVT twin. Hold gains at
every corner, and setup keeps its worst path, whose SLVT cells stay
on SLVT. The tree, the placed cells (73,765), the cell area and
the wires are run 21's.

2 A rebuild that repeats: the repair round's pin order
======================================================

Builds 22b and 22c (section 3) gave equal databases up to
``5_2_route.odb`` and different ones from the first routed repair round
(``5_3_eco.odb``) on, with equal netlists. The repair round's detailed
route read 659,941 route guides in one and 659,940 in the other; the
guides differed on two nets alone, ``clock_slew_net_0`` and
``clock_slew_net_4``, which the round creates for groups of clock pins
over the slew bar. The round built each group's pin list with
``lsort -unique`` over the pins' database handles, whose text holds their
address, so the pins joined the new net in an order that changed from run
to run, and the global router took another of two routes of equal cost.
The list now keeps the order in which the pins are found (commit
``855f356``). The ECO's repair round runs the same script, which is the
likely cause of the ECO build of record R13 that differed from the other
two.

3 Release run 22
================

Four builds at 8 threads took part, each in a clone of its own with an
empty HOME:

- Build 22b was started at release 1.2 (commit ``b5d0521``) from an empty
  ``build/`` and stopped in its sign-off run once the stage was written.
  Moved to the stage (``88482ff``, then ``f36fd98``, which empties
  ``signoff/pending``), ``make signoff`` redid the stage and the final
  stage and built the ECO. Its two databases were signed off whole with
  ``--record``, which gave the rows of ``runs/signoff.csv`` (commits
  ``cc44ae2`` and ``e842b30``): SIGNOFF PASS on both, power_mw 47.093 and
  47.077 mW. Its repair round still sorted the clock slew pins by address.
- Build 22c was started at release 1.2 like 22b, ten minutes later, and
  was stopped in the same way. Moved to commit ``855f356`` (the stage and
  the repair round fix), its ``make signoff`` redid every stage from the
  first routed repair round on, both sign-off runs, the own checks and
  both hand-off sets. That ``make signoff`` is run 22, the release run; it exited 0 after
  3 h 19 min, beside the other builds.
  Its clone was moved forward twice while it ran, to ``cc44ae2`` before
  its first sign-off run and to ``e842b30`` during the ECO's route, each
  time to take only the recorded rows of ``runs/signoff.csv``, which no
  build stage reads.
- Build 22d is a fresh clone of ``88482ff`` with an empty ``build/``, moved
  to ``855f356`` during the first pass of its detailed route, before the
  repair rounds had started, and then to ``cc44ae2``. Its ``make signoff``
  built the frozen block to GDS with the fixed repair round and signed it
  off: SIGNOFF PASS (29 passed, 5 N/A), on a database byte-identical to
  run 22's. make takes the content stamps of every stage when it starts, so
  the step that builds the ECO found the repair round's script changed and
  began the frozen stages again; the run was stopped there, and ``make
  eco`` rebuilt the stages from the first repair round on and the ECO.
- Build 22e is build 22b's clone with run 22's frozen database copied in
  and moved to ``e842b30``, where ``make eco`` built the ECO once more.

Run 22's figures against run 21 are given in the following table.

==================================== =============== =============== =============== ===============
Figure                               Run 21          Run 21E (ECO)   Run 22          Run 22E (ECO)
==================================== =============== =============== =============== ===============
Sign-off                             OPEN (power)    OPEN (power)    PASS            PASS
power_mw (goal 48.0)                 48.062          48.047          47.093          47.077
clock_power_mw (goal 4.5)            4.28            4.28            4.28            4.28
placed_cells (goal 74,000 / 74,200)  73,765          73,888          73,765          73,891
Setup at SS                          +8.6 ps         +8.8 ps         +8.7 ps         +6.3 ps
Hold at SS, TT and FF                +11.3, +8.9,    +9.2, +9.8,     +18.4, +13.0,   +8.5, +9.0,
                                     +5.2 ps         +5.6 ps         +6.1 ps         +5.9 ps
SLVT share (own script)              26.39%          26.44%          8.38%           8.47%
Clock slew at TT                     51.8 ps         51.8 ps         51.8 ps         51.8 ps
Static IR drop, VDD and VSS          1.49%, 1.19%    1.49%, 1.19%    1.49%, 1.19%    1.49%, 1.19%
Cell area                            10,787 um2      10,799 um2      10,787 um2      10,800 um2
Routed wire length (sign-off)        442,928 um      446,969 um      442,928 um      446,965 um
ECO cells added, nets rerouted       --              165, 274        --              168, 297
==================================== =============== =============== =============== ===============

The ECO's own goals hold (at most 180 cells added and 300 nets rerouted),
the second with 3 nets to spare where run 21E had 26: its splice and
route are those of run 21E, and its repair round, which starts from the
new frozen database, edits a few more nets.

Own checks on both databases of run 22: four-state reset (xcheck), scan
shift through all 8 chains with their 102 latches, SLVT share (8.38% and
8.47%), port clock report (frozen -29.9 to +19.1 ps at SS around a
mean of 377.5 ps, -17.2 to +8.6 ps at FF around 210.0 ps, as in run 21,
since the tree is unchanged; ECO -27.4 to +18.8 ps at SS and -13.4 to
+8.9 ps at FF), the floorplan and scan check
(2,511 and 2,531 delay cells, 1,033 and 1,042 of them on scan inputs
only, 102 latches on both) and
the hand-off checks (six standalone SDCs within 0.0 ps of sign-off in
every port group, the three Liberty models within 0.0 ps of flat timing,
and the bad SDC and bad model failing as they must).

The routed frozen database of run 22 is shown below.

.. image:: img/r14_route.png


4 Worst paths
=============

The five worst setup paths at SS and hold paths at FF of run 22's frozen
database, with the cells of their data paths (flavour given where it is
not LVT), are:

========================================================= ============================================= ========= ==============================================
Start                                                     End                                           Slack     Data path
========================================================= ============================================= ========= ==============================================
``m_axis_tready``                                         ``u_stream_out/out_data[29]``                 +8.7 ps   BUFx3 SL, OR2x6, BUFx12f SL, OA211x2 SL, AOI21x1 SL
``m_axis_tready``                                         ``u_stream_out/out_data[27]``                 +8.8 ps   as above
``m_axis_tready``                                         ``u_stream_out/out_data[32]``                 +8.9 ps   as above
``m_axis_tready``                                         ``u_stream_out/out_data[33]``                 +9.4 ps   as above
``m_axis_tready``                                         ``u_stream_out/out_data[2]``                  +9.5 ps   as above
``u_requant/g_stage_5[2].stored[6]`` (hold, FF)           ``u_line_buffer/u_lbuf_l4_r3/u_macro``        +6.1 ps   SDFHx1, HB2xp67 R, INVx4 R
``u_stream_out/reset``                                    ``u_stream_out/m_axis_tvalid``                +6.8 ps   SDFHx1, OA21x2
``u_requant/g_shadow[1].stored[118]``                     ``u_mac_array/.../accumulator[17]``           +8.7 ps   SDFHx1, HB2xp67 R
``u_requant/pixel_x[6]``                                  ``u_line_buffer/u_lbuf_l4_r1/u_macro``        +8.8 ps   SDFHx1, HB2xp67 R, HB2xp67 R, INVx4 R, HB2xp67 R, BUFx5
``u_mac_array/.../u_mac/product[9]``                      ``u_requant/g_shadow[1].stored[93]``          +9.2 ps   SDFHx1, direct
========================================================= ============================================= ========= ==============================================

The setup paths are run 21's, cell for cell: their cells keep SLVT,
since no path within 30 ps of failing gives any up. The worst hold path
of run 21 (``u_stream_out/reset`` to ``m_axis_tvalid``, +5.2 ps) reads
+6.8 ps.

The five worst setup paths at SS of run 22E end in the white level clamp
of ``u_residual``, which the ECO adds:

========================================================= ============================================= ========= ==============================================
Start                                                     End                                           Slack     Data path
========================================================= ============================================= ========= ==============================================
``u_sequencer/schedule_mod6[2]``                          ``u_residual/sum_pixel[9]``                   +6.3 ps   SDFHx1 SL and 19 gates, 8 of them SLVT
``u_sequencer/schedule_mod6[2]``                          ``u_residual/sum_pixel[5]``                   +7.0 ps   as above
``u_sequencer/schedule_mod6[2]``                          ``u_residual/sum_pixel[8]``                   +7.2 ps   as above
``u_sequencer/schedule_mod6[2]``                          ``u_residual/sum_pixel[6]``                   +7.3 ps   as above
``u_sequencer/schedule_mod6[2]``                          ``u_residual/sum_pixel[0]``                   +7.4 ps   as above
``reset_unit[0]`` (hold, FF)                              ``u_mac_array/g_operand[4].luma``             +5.9 ps   SDFHx1, direct
``u_mac_array/.../u_mac/product[17]``                     ``u_weight_store/bank_data[26]``              +6.5 ps   SDFHx1, direct
``u_stream_out/reset``                                    ``u_stream_out/m_axis_tvalid``                +7.1 ps   SDFHx1, OA21x2
``u_requant/g_stage_5[2].stored[6]``                      ``u_line_buffer/u_lbuf_l4_r3/u_macro``        +7.4 ps   SDFHx1, HB2xp67 R, INVx4 R
``u_mac_array/lane_weight[2]``                            ``u_weight_store/bank_data[57]``              +8.2 ps   SDFHx1, HB2xp67 R
========================================================= ============================================= ========= ==============================================

In run 21E these paths were not among the five worst. Eight gates of
``u_residual`` on them were SLVT in the frozen repair rounds and LVT after
the power stage, which moved them while their paths had 30 ps to spare;
the ECO then lengthened the path through the clamp (``eco_059`` to
``eco_125``, all SLVT), and its repair round, which repairs setup to a
margin of 5 ps, took one more buffer to SLVT.

5 Repeatability
===============

The databases of the builds at 8 threads were compared byte for byte, as
given in the following table. Build 22b ran the repair round before its
fix from ``5_3_eco.odb`` on, so it counts only for the stages before it;
build 22d built the frozen stages from the first repair round on twice.

========================================== ============================ ==============================
Database                                   Builds                       Equal
========================================== ============================ ==============================
``1_synth.v``, ``3_4_place.odb``,          22b, 22c, 22d                3 of 3
``4_1_cts.odb``
``5_1_grt.odb``, ``5_2_route.odb``         22b, 22c, 22d                3 of 3
``5_3_eco.odb`` to ``5_5_vt.odb``, final   run 22, 22d twice            3 of 3
frozen ``dre.odb``, ``dre.v``, ``dre.def``
``5_3_eco.odb`` at release 1.2's repair    22b, 22c                     0 of 2: two clock nets
round                                                                   (section 2)
ECO ``6_0_edit.odb`` and ``6_1_route.odb`` run 22E, 22d, 22e               3 of 3
ECO ``6_2_repair.odb``, final ``dre.odb``, run 22E, 22d, 22e               3 of 3
``dre.v``, ``dre.def``
========================================== ============================ ==============================


6 Open
======

- Run 22 is not one ``make signoff`` from an empty ``build/``: its clone
  had built the stages up to the routed database at release 1.2's flow,
  whose inputs those stages share, and it was moved forward twice for the
  recorded rows of ``runs/signoff.csv``. Build 22d, started from an empty
  ``build/``, gave the same frozen database and signed it off, and its ECO
  was built by a separate ``make eco``. No uninterrupted ``make signoff``
  of release 1.3 from an empty ``build/`` has been run.
- The recorded rows of ``runs/signoff.csv`` come from build 22b, whose
  repair round differs from run 22's in the routes of two clock nets; run
  22's figures lie within the record's 2% of them (power 47.0925 against
  47.0925 mW frozen, 47.0775 against 47.0774 mW ECO).
- The ECO rerouted 297 nets against its own goal of at most 300.
- GDS and SPEF files were not compared between builds.
