.. ============================================================================
.. r08_release.rst    Release run from a clean checkout
.. ============================================================================

==========================================
R08 Release run from a clean checkout
==========================================

Run 14 is ``make signoff THREADS=8`` in a fresh clone of the repository,
with ``build/`` empty, started at commit ``f3c0b72``. It rebuilt the frozen
block from the RTL of commit ``b8aa56c`` to GDS, its hand-off views and
the white level ECO, and each database was signed off whole.

1 Course of the run
===================

The run did not go through in one piece. Its stages and the commits that
they ran at are given in the following table.

================================ ========== ==================================
Stages                           Commit     Note
================================ ========== ==================================
Synthesis to detailed route      ``f3c0b72`` From ``build/`` empty, 02:23 to
(5_2), extraction, first repair             04:24 UTC
round (5_3)
Second repair round (5_4)        ``f3c0b72`` Stopped: its clock buffer took the
                                            name ``clock_slew_buffer_0`` of
                                            the first round's
First and second repair rounds,  ``bed7f60`` The clone fast-forwarded. Make
final views, GDS, frozen                    redid every stage whose inputs'
hand-off views                              content had changed (5_3 on)
White level ECO and its views    ``54d4fe1`` The clone fast-forwarded again
                                            before the ECO stages ran
ECO sign-off                     ``3fe7ea7`` ``make signoff`` did not build the
                                            ECO's patched sources, so its
                                            sign-off run could not read its
                                            design. The target now does
================================ ========== ==================================

The commits after ``f3c0b72`` change the repair round's buffer names, the
ECO stages, the ``signoff`` target, the clock report, the floorplan
check's input, the ``stripes`` case, ``signoff/pending`` and documents. No input of synthesis, floorplan, placement, clock
tree or routing changed, so make took those stages as they were.

To finish inside the working day, the sign-off runs and the project's own
checks were started by hand with the commands of the ``signoff`` target,
instead of one after another inside ``make signoff``. The frozen
database's sign-off run (``-j 6``) and own checks ran beside the ECO's
stages, once its views existed. ``make signoff`` was stopped while it wrote
the ECO's timing views, after the ECO's GDS, and ``make handoff``
(``THREADS=3``) then built the views of both databases. The ECO's sign-off
run (``-j 10 --record``, which writes its row of ``runs/signoff.csv``) and
own checks ran on its final views after ``make eco-src``. A single
``make signoff`` from an empty ``build/`` at the release commit has
therefore not been run end to end.

2 Repeatability
===============

Synthesis, floorplan, placement, the clock tree and global route of run 14
gave the same log figures as run 13 (for example, after the tree
``ss setup 6.4 hold 27.2``). The detailed route did not: its first pass
left 16,265 violations against 16,220 in run 13, from the same inputs at
the same eight threads, and the frozen database of run 14 therefore
differs from run 13's. The cause was not found. Run 14 is the database
that is released, and the ECO was made on it.

3 Frozen database
=================

``signoff run signoff/dre.toml`` on run 14 gives SIGNOFF PASS for ``dre``
(29 passed, 5 not applicable), and the record check finds every main
figure within 2% of ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 358 s
   PASS  clocks       10 of 10 items passed, 951 s
   PASS  drc          3 of 3 items passed, 1496 s
           note: 31035 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1798 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks on its final views all pass: the four-state reset
simulation (6,096 of 6,100 edges checked), the scan shift through 8 chains
of 1,303 or 1,304 flip-flops, the SLVT share (24.88% of 79,390 cells), the
port clock report at SS and FF, and the floorplan and scan check on the
routed database.

============================== =============== ===============
Figure                         Run 13          Run 14
============================== =============== ===============
Setup at SS                    +24.1 ps        +25.3 ps
Hold at SS, TT and FF          +12.9, +10.5,   +10.9, +8.6,
                               +6.2 ps         +5.4 ps
Clock pin slew at TT           50.6 ps         49.2 ps
Port registers, SS (own)       -24.3..+28.4 ps -23.6..+27.2 ps
IR drop, VDD                   1.58%           1.58%
Power on the workload          50.2 mW         50.2 mW
Cells, SLVT share              79,382, 24.88%  79,390, 24.88%
============================== =============== ===============

.. image:: img/r08_route.png
   :width: 100%

4 ECO database
==============

The white level ECO on run 14's database (run 14E) took the same 20
spares and spare clock gate as the trial on run 13. Its full route along
the old guides reached 0 violations (16,424 in the first pass), the flow's
extraction then read hold at FF -1.0 ps, and the repair round buffered one
clock pin group, added hold buffers and routed its 20 changed nets
incrementally to 0 violations. The final instance report lists 175 added
(144 spliced, 21 renamed spares, repair buffers and repeaters), 42 removed
(the spares' old names and their ties), 27 reconnected, and no start cell
resized or moved.

``signoff run signoff/dre_eco.toml --record`` gives SIGNOFF OPEN for
``dre_eco``: 28 checks pass, and the only miss is the ECO's own goal on
rerouted nets, which stands in ``signoff/pending``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 307 s
   PASS  frozen       5 of 5 items passed, 380 s
   PASS  slack        36 of 36 items passed, 300 s
   PASS  clocks       10 of 10 items passed, 561 s
   PASS  drc          3 of 3 items passed, 1142 s
           fail nets_rerouted: 29940 (at most 300) [open: ...]
   N/A   record       13 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dre_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

============================== =============== ===============
Figure                         Frozen (14)     ECO (14E)
============================== =============== ===============
Setup at SS                    +25.3 ps        +15.0 ps
Hold at SS, TT and FF          +10.9, +8.6,    +25.5, +15.6,
                               +5.4 ps         +5.1 ps
Clock pin slew at TT           49.2 ps         47.8 ps
Port skew at SS (sign-off)     27.2 ps         27.6 ps
IR drop, VDD                   1.58%           1.58%
Power on the workload          50.2 mW         50.2 mW
Placed cells, SLVT share       79,390, 24.88%  79,523, 24.92%
Cells added, nets rerouted     --              175, 29,940
============================== =============== ===============

The project's own checks on the ECO's final views pass, but one: the
four-state reset simulation, the scan shift through the 8 frozen chains
(1,303 or 1,304 flip-flops, the renamed spares in their places), the SLVT
share and the floorplan and scan check. The port clock report fails,
because the timer leaves the ECO's two new clock buffers without
parasitics when it reads the ECO's SPEF:

.. code-block:: text

   [WARNING STA-1648] .../build/eco/final/dre.spef line 3959417, instance u_residual/u_white_gate/u_icg:CLK not found.
   PORT CLOCK FAIL 2 clock tree drivers have no parasitics in .../build/eco/final/dre.spef, first u_residual/white_clock_buffer/Y

The same warning comes 1,001 times in the ECO's repair round and 254
times when the ECO's Liberty views are written, so the nets of the new
cells are timed from placement estimates there. The cause has not been
found. Sign-off extracts its own parasitics and is not affected.

.. image:: img/r08_eco_route.png
   :width: 100%
