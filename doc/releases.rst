.. ============================================================================
.. releases.rst    Releases of the DRE and their runs
.. ============================================================================

==============
DRE releases
==============

1 Releases
==========

Each release is a commit of the main branch, built and signed off by one
``make signoff THREADS=8`` in a fresh clone. The releases are listed in the
following table. Tags were set in the working repository and may not travel
with the branch, so the commit is the name of a release.

======= =========== =========== ======================================= ====================================
Release Commit      Release run Databases                               Sign-off
======= =========== =========== ======================================= ====================================
1.0     ``7bdeaac`` 14, 15      frozen, white level ECO                 frozen PASS, ECO open
1.1     ``8060546`` 16, 17      frozen, white level ECO                 PASS, PASS
1.2     ``b5d0521`` 21          frozen, white level ECO                 OPEN, OPEN (power goal)
1.3     ``6d018c1`` 22, 23      frozen, white level ECO                 PASS, PASS
1.4     ``10f1bce`` 25          frozen, white level ECO, start of frame PASS, PASS, PASS
======= =========== =========== ======================================= ====================================

The RTL of the frozen database is commit ``b8aa56c`` in every release. The
white level change is the same set of patches in ``eco/`` from release 1.0
on. The metal-only start of frame change joins in release 1.4, whose
release run builds all three levels from an empty ``build/``.

After release 1.4 the flow took per-level outline settings, the
derivative's flow, hand-off SDCs that name their source database by its
path in the repository, and the routed repair retry after DRT-1231. With
those scripts the released chain was rebuilt and equals release 1.4 byte
for byte at every stage (``runs/r18_compact_derivative.rst``, section 7).
Commit ``a23b215`` then repaired the frozen RTL, so that both stream ports
close at the first edge that samples ``rst_n`` low. Every database of the
repaired RTL differs from release 1.4's. The databases handed over are
those of the repaired RTL, runs 28, 28E and 28M, each signed off whole
(record R19, sections 6 and 7), with the hold branch stage after the
routed repair and a start of frame route that releases the held nets in a
touched net's way. No release run (one ``make signoff`` from an empty
``build/``) has been made of them, so they carry no release number, and
release 1.4, whose stream ports stay open for three cycles into a reset,
is not handed over.

2 Release 1.4
=============

Release 1.4 adds the third database: ``m_axis_tuser`` marks the start of a
frame, built from spare cells with metal and vias alone on the white level
database (Section 11.2 of the specification, record
``runs/r16_metal_start_of_frame.rst``). The frozen RTL, the white level
patches and every committed frozen and white level case are unchanged; the
change is a set of patches in ``eco/metal/`` applied on top of the white
level patches, and its layout stage (``eco/metal_layout.mk``) reconnects ten
cells and routes 24 touched nets against the held wires of every other
net. No cell is added, removed, resized or moved.

Its release run is run 25 (``runs/r17_release_1_4.rst``): one ``make
signoff THREADS=8`` in a fresh clone of commit ``10f1bce`` with ``build/``
absent and an empty HOME, with nothing done by hand in its clone while it
ran. It exited 0 after 4 h 24 min. Its frozen and white level databases,
netlists and DEF equal run 23's (release 1.3) byte for byte at every stage,
and its start of frame databases equal run 24's, so the sign-off figures
of all three equal runs 23, 23E and 24M. ``runs/signoff.csv``, recorded
again on run 25's databases, came out byte for byte as committed.

The figures of release 1.4 are given in the following table.

=========================================== ============= ============= ============= =======================
Figure                                      Frozen (25)   ECO (25E)     Metal (25M)   Goal
=========================================== ============= ============= ============= =======================
power_mw                                    47.09         47.08         47.08         at most 48.0
clock_power_mw                              4.28          4.28          4.28          at most 4.5
placed_cells                                73,765        73,891        73,891        at most 74,000 / 74,200
SLVT share                                  8.38%         8.47%         8.47%         at most 32%
Setup at SS                                 +8.7 ps       +6.3 ps       +6.3 ps       at least 0
Hold at FF                                  +6.1 ps       +5.9 ps       +5.9 ps       at least 0
Worst signal slew at SS                     287.8 ps      287.3 ps      305.5 ps      at most 320 ps
Cells added, removed, resized, moved        --            168, 0, 0, 0  0, 0, 0, 0    ECO 180 added; metal 0
Nets rerouted                               --            297           24            at most 300; 40
=========================================== ============= ============= ============= =======================

3 Release 1.3
=============

Release 1.3 met the power goal of release 1.2 and made the routed repair
repeat (``runs/r14_release_1_3.rst``), at unchanged function, RTL,
outline, pins, clock tree and placement. A stage after the routed repair
rounds (``flow/vt_recover.tcl``) gives every SLVT logic cell that keeps
30 ps of setup at SS its LVT twin, on the same footprint and wires: 13,289
of 19,469 SLVT cells, and power on the workload from 48.06 to 47.09 mW. The
routed repair round joins the pins of a new clock slew buffer to its net in
the order found, where it had sorted them by handle address and so routed
two clock nets differently from run to run.

Its flow, constraints and sign-off configuration are those of commit
``e842b30``, which run 22 built. Commit ``6d018c1`` adds the run's record and
the documents. Its release run is run 23 (``runs/r15_release_run.rst``):
one ``make signoff THREADS=8`` in a fresh clone with ``build/`` absent and an
empty HOME, with nothing done by hand while it ran. It exited 0 after
3 h 32 min. Its databases, netlists and DEF equal run 22's byte for byte at
every stage, frozen and ECO, and so do its sign-off figures.

The figures of release 1.3 against release 1.2 are given in the following
table.

=========================================== ============= ============= ============= =======================
Figure                                      1.2 (run 21)  1.3 (run 23)  ECO (23E)     Goal
=========================================== ============= ============= ============= =======================
power_mw                                    48.06         47.09         47.08         at most 48.0
clock_power_mw                              4.28          4.28          4.28          at most 4.5
placed_cells                                73,765        73,765        73,891        at most 74,000 / 74,200
SLVT share                                  26.39%        8.38%         8.47%         at most 32%
Setup at SS                                 +8.6 ps       +8.7 ps       +6.3 ps       at least 0
Hold at FF                                  +5.2 ps       +6.1 ps       +5.9 ps       at least 0
Delay cells, of them on scan inputs only    2,511 / 1,033 2,511 / 1,033 2,531 / 1,042 (own figure)
ECO cells added, nets rerouted              --            --            168, 297      at most 180, 300
=========================================== ============= ============= ============= =======================

Run 22, the first release run of 1.3, exited 0 after 3 h 19 min beside
three other builds. It was not one ``make signoff`` from an empty
``build/``, since its clone had built the stages up to the routed database
at release 1.2's flow and was moved forward twice for the recorded rows of
``runs/signoff.csv`` alone. Run 23 is that uninterrupted build.

4 Release 1.2
=============

Release 1.2 (run 21) recovered clock power and cells. Its clock tree is
built of ``BUFx6f``, and its 941 leaves take a ``BUFx4`` (release 1.1 had
1,474 ``BUFx12`` and 684 dummy loads). The scan chains are stitched again in
tree order after the tree with 102 ``DLLx1`` lockup latches, the tree stage
runs no ``optimize_mirroring``, the port budgets choose their reference
register as sign-off chooses it, and the hand-off has a standalone SDC for
each mode and corner (``runs/r12_clock_scan_recovery.rst``,
``runs/r13_release_1_2.rst``). It was SIGNOFF OPEN on both databases, with
power_mw at 48.062 and 48.047 mW against 48.0 in ``signoff/pending``.
Release 1.1 (run 17) had given 50.19 mW, 6.43 mW of clock power and 79,381
placed cells, with 7,451 delay cells, 6,284 of them on scan inputs only.

5 Release 1.1
=============

The release run of release 1.1 is run 16 (``runs/r10_held_eco_route.rst``):
``make signoff THREADS=8`` in a fresh clone with ``build/`` absent, on a
machine with no earlier build. The run started at commit ``ae2f04c``, and
its clone was moved forward once, to commit ``007c58f``, while the frozen
database was still being built. The move changed only the ECO's route stage
(``flow/eco_route.tcl``), which had not started. Release 1.1 adds only the
run's record, instance report and pictures.

Run 17 (``runs/r11_release_rerun.rst``) repeated it with no step by hand, in
a fresh clone of commit ``d4e98cd`` (release 1.1 with only the README's line
naming the release commit changed). It exited 0 after 2 h 40 min with
SIGNOFF PASS on both databases and every own check passing: frozen setup
+23.1 ps and hold at FF +6.2 ps, ECO setup +14.7 ps, hold at FF +6.2 ps,
167 cells added and 285 nets rerouted. Three rebuilds of the frozen database
at eight threads gave two databases, since the tree stage's
``optimize_mirroring`` broke a tie between equal orientations of a hold
buffer differently from run to run. Both were signed off with their ECOs.

6 Release 1.0
=============

Release 1.0 (run 14, repeated exactly by the uninterrupted run 15 of
``runs/r09_release_rerun.rst``) signed off the frozen database. It left the
ECO database open on its own goal of at most 300 rerouted nets (29,940,
since its ECO routed every net again) and with the port clock report
failing on its views. From run 16 on, the ECO routes only the touched nets
against the held wires of the others, and names the ECO's new module levels
so that the timer finds their cells in the SPEF
(``runs/r10_held_eco_route.rst``).
