.. ============================================================================
.. r11_release_rerun.rst    Run 17: release 1.1 repeated without a stop
.. ============================================================================

=================================================
Run 17: release 1.1 repeated without a stop
=================================================

Purpose
=======

Run 16, the release run of release 1.1 (``r10_held_eco_route.rst``), had
its clone moved forward once, to a commit that changed only the ECO's
route stage, before that stage started. Run 17 repeats the release
procedure with no step by hand: one ``make signoff THREADS=8`` in a fresh
clone of commit ``d4e98cd`` with ``build/`` absent. Commit ``d4e98cd``
differs from release 1.1's commit ``8060546`` only in the README line that
names the release commit. The run used the machine of run 16; run 16's
build lay in another folder and was not read.

What ran
========

The run started at 00:06:55 UTC and exited with status 0 at 02:46:28 UTC
(2 h 40 min). In the order of the ``signoff`` target it built:

========================================== ==========
Step                                       Ended
========================================== ==========
Frozen block, RTL to GDS                   01:20
Hand-off views of the frozen block         01:22
ECO edit (``6_0_edit.odb``)                01:28
ECO route, repair round, fill and GDS      01:58
Sign-off of ``dre``                        02:15
Own checks on the frozen final views       02:23
Hand-off views of the ECO                  02:25
Sign-off of ``dre_eco``                    02:38
Own checks on the ECO's final views        02:46
========================================== ==========

The ECO's held route held 79,651 nets (1,289,556 shapes) while it routed
the 212 touched nets, and ended with 5 violations that named 5 held nets
(``net5229``, ``u_mac_array/_0315_``, ``u_mac_array/_0581_``,
``u_requant/_00849_``, ``u_requant/net12168``). Route attempt 2 routed
those 5 nets incrementally and ended with 0 violations; the route stage
took 1,028 s. The repair round inserted 2 hold buffers.

Results
=======

Frozen database, ``signoff run signoff/dre.toml`` (run 17)::

   SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup slack SS +23.1 ps, TT +102.9 ps, FF +138.9 ps (func)
   hold slack  SS +12.2 ps, TT +9.9 ps,   FF +6.2 ps
   clock slew 50.6 ps, port skew 96.2 ps (sign-off's figure), power 50.19 mW, IR drop 1.58% (11.0 mV)
   79,381 placed cells, cell area 11,365.5 um2, drc 0 (30,656 stock markers not judged)

Own checks on the frozen final views: XCHECK PASS (twice), SCAN PASS,
VT SHARE PASS (SLVT 24.88% of 79,381 cells), PORT CLOCK DONE at SS (216
port registers, -24.1 to +28.3 ps against the mean arrival of 377.1 ps)
and FF (-14.2 to +18.4 ps), FLOORPLAN CHECK PASS.

ECO database (17E), ``signoff run signoff/dre_eco.toml``::

   SIGNOFF PASS dre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   cells_added 167 (goal at most 180), cells_removed 42, nets_rerouted 285 (goal at most 300)
   setup slack SS +14.7 ps, TT +103.0 ps, FF +139.4 ps
   hold slack  SS +18.6 ps, TT +11.2 ps, FF +6.2 ps
   clock slew 50.6 ps, port skew 95.8 ps, power 50.18 mW, IR drop 1.58%
   79,506 placed cells, cell area 11,377.7 um2, drc 0 (31,047 stock markers not judged)

Own checks on the ECO's final views: XCHECK PASS (twice), SCAN PASS,
VT SHARE PASS (SLVT 24.92% of 79,506 cells), PORT CLOCK DONE at SS (-23.6
to +28.0 ps) and FF (-13.8 to +18.3 ps), FLOORPLAN CHECK PASS.

The instance report of this ECO is ``r11_eco_instances.txt`` (167 added,
42 removed, 14 reconnected).

.. image:: img/r11_route.png
   :width: 100%

.. image:: img/r11_eco_route.png
   :width: 100%

Why the frozen detailed route differs between builds
====================================================

Three builds of the frozen database ran the same stage inputs (equal
stage hashes) at eight threads on this machine: the first rebuild of
``r10_held_eco_route.rst``, run 16 and run 17. Their stage databases were
compared by checksum, and their instances by name, master, place and
orientation:

* Every stage database up to ``3_4_place.odb`` is equal in all three.
* ``4_1_cts.odb`` differs only in the orientation of HB2xp67 hold buffers
  that the tree stage inserted: three between the first rebuild and run
  16, one (``hold13148``, MY against R0) between run 16 and run 17, two
  between run 17 and the first rebuild. The stage logs differ only in the
  count of ``optimize_mirroring`` (DPL-0020: 27,593, 27,590 and 27,591
  instances mirrored). Each flipped cell has the same HPWL either way, so
  the tie is broken differently from run to run.
* In the global route stage the detailed placement sets those cells back
  to the row's orientation, but where ``hold13148`` had differed, the
  stage's hold repair inserted the same two buffers in the other order,
  so that ``hold14720`` and ``hold14721`` swap names and places. From
  ``5_1_grt.odb`` on, run 16 differs from the other two.
* Run 17 equals the first rebuild byte for byte from ``5_1_grt.odb`` on:
  ``5_2_route.odb``, the final ``dre.odb``, the ECO's final ``dre.odb``
  and its netlist.

A rebuild at eight threads therefore gives one of (so far) two frozen
databases: A (the first rebuild and run 17: setup +23.1 ps, ECO with 285
rerouted nets) or B (run 16: setup +24.1 ps, ECO with 266 rerouted nets).
Both are signed off, and so are both ECOs. The upstream OpenROAD change
"dpl: make optimize_mirroring deterministic" (pull request 10573) addresses
this tie-breaking; the installed OpenROAD does not behave so. Three runs of
``optimize_mirroring`` on ``3_4_place.odb`` at two threads gave equal
databases, so the variation does not show on every input. The frozen flow
is not changed, since the frozen database is the one the ECO is made on.

Open
====

* Nothing of release 1.1 is open. The frozen build is repeatable up to
  placement; from the clock tree on, it gives database A or B as above.
* ``runs/signoff.csv`` was not re-recorded; the record check passed on
  both databases of run 17 against its rows.
