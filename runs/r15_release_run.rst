.. ============================================================================
.. r15_release_run.rst    Run 23: release 1.3 in one make signoff from empty
.. ============================================================================

=====================================================
R15 Release 1.3 in one ``make signoff`` from empty
=====================================================

1 The run
=========

Run 23 is one ``make signoff THREADS=8`` in a fresh clone of commit
``6d018c1`` (tag ``v1.3``), with ``build/`` absent and an empty HOME, on a
machine where no other build ran. Nothing was started, stopped or pulled
by hand while it ran. It started at 01:28:32 and exited 0 at 05:00:29
(3 h 32 min), having built the frozen block from RTL to GDS, signed it
off, run the own checks and both hand-off sets, built the white level
ECO, signed it off and run the own checks and hand-off sets on it.

==================================================== ===================
Step (run 23, finish time of its last file)          Time
==================================================== ===================
Synthesis (``1_synth.odb``)                          01:32
Floorplan, macros, pins, taps, scan swap, grid       01:33
Global placement, spares, scan stitch, repair,       01:41
detailed placement (``3_4_place.odb``)
Clock tree (``4_1_cts.odb``)                         01:50
Global route (``5_1_grt.odb``)                       01:53
Detailed route (``5_2_route.odb``)                   02:11
Routed repair rounds (``5_3_eco.odb``,               02:25, 02:39
``5_4_eco.odb``)
Power recovery (``5_5_vt.odb``)                      02:42
Final database and GDS                               02:44
Frozen sign-off (``build/signoff/full``)             03:00
Own checks, hand-off views, ECO, ECO sign-off,       05:00
ECO own checks and hand-off views
==================================================== ===================

2 Results
=========

Run 23's figures equal run 22's (record R14) in every figure that sign-off
writes, except the simulator's wall time (``rtl_simulation_s``):

==================================== =============== ===============
Figure (sign-off, workload)          Run 23          Run 23E (ECO)
==================================== =============== ===============
Sign-off                             PASS, 29        PASS, 30
                                     passed, 5 N/A   passed, 4 N/A
power_mw (goal 48.0)                 47.093          47.077
clock_power_mw (goal 4.5)            4.276           4.280
Leakage                              0.129 mW        0.130 mW
placed_cells (goal 74,000 / 74,200)  73,765          73,891
Setup at SS                          +8.7 ps         +6.3 ps
Hold at SS, TT and FF                +18.4, +13.0,   +8.5, +9.0,
                                     +6.1 ps         +5.9 ps
SLVT share (own script)              8.38%           8.47%
Cell area                            10,787 um2      10,800 um2
Routed wire length (sign-off)        442,928 um      446,965 um
ECO cells added, nets rerouted       --              168, 297
(goals 180, 300)
==================================== =============== ===============

Own checks on both databases passed in the run: the four-state reset
simulation on the RTL and on the final netlist, the scan shift through
all 8 chains with their 102 lockup latches, the SLVT share, the port clock
report, the floorplan and scan check, and the hand-off checks (the six
standalone SDCs of each database within 0.0 ps of sign-off in every port
group, the three Liberty models within 0.0 ps of flat timing, and the bad
SDC and the bad model failing as they must).

The five worst setup paths at SS and hold paths at FF are those of record
R14, section 4: sign-off's ``timing/func/SS/setup.rpt`` and
``timing/func/FF/hold.rpt`` of run 23 equal run 22's byte for byte, on
both databases.

The recorded rows of ``runs/signoff.csv`` were taken again from run 23's
two databases with ``signoff run --record``, each in a run of its own
(section 4).

The routed ECO database of run 23 is shown below; the frozen one is the
picture of record R14, which run 23's own picture equals byte for byte.

.. image:: img/r15_eco_route.png


3 Repeatability
===============

Every file of run 23's build named below was compared with run 22's (the
clone of build 22c, record R14, section 3):

========================================== ====================================================
Files                                      Result
========================================== ====================================================
``1_synth.v`` and every stage database     equal byte for byte
from ``1_synth.odb`` to ``5_5_vt.odb``
Final frozen ``dre.odb``, ``dre.v``,       equal byte for byte
``dre.def``
ECO ``6_0_edit.odb``, ``6_1_route.odb``,   equal byte for byte
``6_2_repair.odb``, final ``dre.odb``,
``dre.v``, ``dre.def``
SPEF of every stage and both final         equal but for the ``*DATE`` line
databases
GDS of both final databases                equal by ``strmcmp``; the bytes differ only in the
                                           records' time stamps (same length). ``strmcmp``
                                           of the frozen against the ECO GDS reports the
                                           differences, as it must
Hand-off Liberty models (9 files), LEF,    equal byte for byte
netlist, pin list
Hand-off SDCs                              equal but for the comment line that names the
                                           build's database path
ECO final ``dre.sdc``                      equal but for the date line (run 22 against
                                           build 22d: also the order of two
                                           ``set_timing_derate`` lines of the SRAM)
Sign-off worst-path reports, setup at SS   equal byte for byte
and hold at FF, both databases
Sign-off figures, both databases           equal except ``rtl_simulation_s``
========================================== ====================================================

With record R14, release 1.3's databases have now come out the same from
four builds at eight threads: builds 22c (run 22) and 22d, and run 23, for
the frozen stages, and runs 22E and 23E with builds 22d and 22e for the
ECO.


4 Records
=========

``runs/signoff.csv`` was recorded again on run 23's databases, the frozen
one by ``signoff run signoff/dre.toml --record`` and the ECO by
``signoff run signoff/dre_eco.toml --record``, each with its own ``--out``
folder, after the run had ended.

Both runs gave SIGNOFF PASS (28 and 29 passed; the record item is not
applicable in a recording run) and took 23 and 24 minutes at seven cores
each, side by side. The frozen rows came out as recorded before, on build
22b's database, to the file's precision. Three ECO rows changed, since
build 22b's ECO had been routed with the repair round before its fix
(record R14, section 2):

============================== ============== ==============
ECO figure                     Build 22b      Run 23E
============================== ============== ==============
``hold_slack_ns``              0.005774       0.005859
``power_mw``                   47.0774        47.0775
``setup_slack_ns``             0.007241       0.006277
============================== ============== ==============


5 Open
======

- The ECO rerouted 297 nets against its own goal of at most 300.
- The hand-off SDCs carry the absolute path of the database that they
  were written from in a comment line, so two builds in different
  folders give files that differ in that line alone.
