.. ============================================================================
.. r17_release_1_4.rst    Run 25: release 1.4 in one make signoff from empty
.. ============================================================================

=====================================================
R17 Release 1.4 in one ``make signoff`` from empty
=====================================================

1 The run
=========

Run 25 is one ``make signoff THREADS=8`` in a fresh clone of commit
``10f1bce``, with ``build/`` absent and an empty HOME. Nothing was started,
stopped or pulled by hand in its clone while it ran. It built the frozen
block from RTL to GDS and signed it off (run 25), ran the own checks and the
hand-off set, built the white level ECO and signed it off (run 25E), ran the
own checks and hand-off set on it, then built the metal-only start of frame
change on the white level database and signed it off (run 25M), with the
own checks, the hand-off set and the LEF pin comparison. It started at
11:08:45 and exited 0 at 15:33:11 (4 h 24 min).

The recording runs of section 4 ran beside it from 14:01 on, at three and
six threads, so the machine carried up to 14 threads in its last hour.

==================================================== ===================
Step (run 25, finish time of its last file)          Time
==================================================== ===================
Synthesis (``1_synth.odb``)                          11:12
Floorplan, macros, pins, taps, scan swap, grid       11:13
Global placement, spares, scan stitch, repair,       11:22
detailed placement (``3_4_place.odb``)
Clock tree (``4_1_cts.odb``)                         11:32
Global route (``5_1_grt.odb``)                       11:36
Detailed route (``5_2_route.odb``)                   11:56
Routed repair rounds (``5_3_eco.odb``,               12:13, 12:28
``5_4_eco.odb``)
Power recovery (``5_5_vt.odb``)                      12:31
Final database and GDS                               12:32
Frozen sign-off (``build/signoff/full``)             12:48
Own checks and hand-off views, ECO edit              13:16
(``6_0_edit.odb``)
ECO route, repair and final GDS                      13:30, 13:43, 13:45
ECO sign-off (``build/signoff/eco``)                 14:01
ECO own checks and hand-off views, metal edit        14:29
(``7_0_edit.odb``)
Metal route attempts 1 and 2, final GDS              14:33, 14:39, 14:41
Metal sign-off, own checks and hand-off views        15:33
==================================================== ===================

2 Results
=========

The three sign-off runs gave::

    SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dre_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Their figures equal those of runs 23, 23E and 24M in every figure that
sign-off writes, except the simulator's wall time (``rtl_simulation_s``).
Run 25M counts one check more than 24M, since its record check compared
the figures with the rows that 24M had written, and passed.
They are given in the following table.

==================================== ============= ============= =============
Figure (sign-off, workload)          Run 25        Run 25E       Run 25M
==================================== ============= ============= =============
power_mw (goal 48.0)                 47.093        47.077        47.078
clock_power_mw (goal 4.5)            4.276         4.280         4.281
placed_cells (goal 74,000 / 74,200)  73,765        73,891        73,891
Setup at SS                          +8.7 ps       +6.3 ps       +6.3 ps
Hold at SS, TT and FF                +18.4, +13.0, +8.5, +9.0,   +8.5, +9.0,
                                     +6.1 ps       +5.9 ps       +5.9 ps
Worst signal slew at SS              287.8 ps      287.3 ps      305.5 ps
SLVT share (own script)              8.38%         8.47%         8.47%
Cells added, removed, resized,       --            168, 0, 0, 0  0, 0, 0, 0
moved
Nets rerouted                        --            297           24
==================================== ============= ============= =============

The own checks passed on all three databases in the run: the four-state
reset simulation of the final netlist (6,096 of 6,100 clock edges checked,
235 of 235 input beats), the scan shift through all 8 chains with their
102 lockup latches, the SLVT share, the port clock report (-29.9 to +19.1
ps at SS on the frozen database, -27.4 to +18.8 ps on the other two), and
the floorplan and scan check. The hand-off set of each database was built,
its six standalone SDCs read back with every port group at 0.0 ps from
sign-off's, its three Liberty models at 0.0 ps from flat timing, and the
bad SDC and the bad model failed as they must. The start of frame
database's LEF has the white level database's 156 pins, and the moved
``m_axis_tuser`` pin fails that comparison, as it must.

After the run, ``make handoff THREADS=8`` in the same clone rebuilt the
standalone SDCs of all three databases and ran the three hand-off sets
again, with the same results: 18 SDCs and 9 models within 5 ps, the bad SDC
and the bad model failing on each database, the 156 LEF pins equal and the
moved pin failing. It exited 0 after 38 minutes.

The metal stage took two route attempts, as in run 24: the first left the
10 corner spacing violations against held wires, and the second routed 5
touched nets again under 10 blockages to 0 violations. Its changed GDS
layers are M1 to M6 and V1 to V5, with the shape counts of record R16.

.. image:: ../doc/img/dre_layout.png

The picture is the start of frame database of run 25M, written by
``flow/metal_picture.tcl``; it and the touched-net picture equal run 24's
byte for byte (``runs/img/r16_touched.png``).

3 Repeatability
===============

Every file of run 25's build named below was compared with run 23's (the
release run of 1.3, record R15) for the frozen and white level stages, and
with run 24's working build (record R16) for the metal stage:

========================================== ====================================================
Files                                      Result
========================================== ====================================================
``1_synth.v`` and every frozen stage       equal byte for byte to run 23's
database from ``1_synth.odb`` to
``5_5_vt.odb``; final ``dre.odb``,
``dre.v``, ``dre.def``
White level ``6_0_edit.odb``,              equal byte for byte to run 23's
``6_1_route.odb``, ``6_2_repair.odb``,
final ``dre.odb``, ``dre.v``, ``dre.def``
SPEF of every frozen and white level       equal to run 23's but for the ``*DATE`` line
stage and of both final databases
GDS of the frozen and white level          equal to run 23's by ``strmcmp`` (exit 0)
databases
Hand-off Liberty models, LEF, netlist and  equal byte for byte to run 23's
pin list of both
Hand-off SDCs of both                      equal to run 23's but for the comment line that
                                           names the build's database path
White level final ``dre.sdc``              equal to run 23's but for the date line
Sign-off ``timing/func/SS/setup.rpt`` and  equal byte for byte to run 23's, on both databases
``timing/func/FF/hold.rpt``
Metal ``7_0_edit.odb``,                    equal byte for byte to run 24's
``7_1_attempt1.odb``, ``7_1_route.odb``,
final ``dre.odb``, ``dre.v``, ``dre.def``,
patched synthesis ``1_synth.v``
Metal SPEF                                 equal to run 24's but for the ``*DATE`` line
Metal hand-off Liberty models, LEF,        equal byte for byte to run 24's; its SDCs equal but
netlist and pin list                       for the database path line
Metal sign-off ``setup.rpt`` (SS) and      equal byte for byte to run 24M's
``hold.rpt`` (FF)
Metal final ``dre.sdc``                    equal to run 24's but for the date line and the
                                           order of the SRAM's two ``set_timing_derate``
                                           lines
Metal stage reports (spares, touched       equal byte for byte to run 24's; the changed-layer
nets, instances, new paths, setup, hold,   list equal but for its first line, which names the
electrical) and the changed-layer list     two GDS files compared
Metal final GDS                            equal to run 24's by ``strmcmp`` (exit 0)
========================================== ====================================================

The frozen and white level databases of release 1.4 are thus those of
release 1.3 (run 23), and the start of frame database is run 24M's.


4 Records
=========

``runs/signoff.csv`` was recorded again on run 25's three databases, by
``signoff run signoff/dre.toml --record``, ``signoff/dre_eco.toml`` and
``signoff/dre_metal.toml``, each in a clone of its own that shares the
run's ``build/`` and with its own ``--out`` folder. The frozen and white
level recordings ran at three threads each beside run 25's white level
sign-off and metal stage, and took 36 and 37 minutes; the metal recording
ran at six threads beside run 25M and took 25 minutes. They gave::

    SIGNOFF PASS dre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dre_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dre_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each wrote its 13 rows, and the file that they wrote equals the committed
one byte for byte: every recorded figure came out as before to the file's
precision. The record check of runs 25, 25E and 25M, which compares their
figures with that file, passed.


5 Open
======

- The hand-off SDCs carry the absolute path of the database that they
  were written from in a comment line, so two builds in different
  folders give files that differ in that line alone.
- The signal slew margin on the flag's QN wire is 14.5 ps (305.5 ps at SS
  against 320 ps).
- The white level ECO rerouted 297 nets against its own goal of at most
  300.
