.. ============================================================================
.. r10_held_eco_route.rst    Run 16: the ECO routed with the other wires held
.. ============================================================================

=========================================================
Run 16: the white level ECO with the untouched wires held
=========================================================

Purpose
=======

Runs 14E and 15E met every limit on the ECO database but its own goal of
at most 300 rerouted nets (29,940), because the ECO routed every net
again along its old guide, and the project's port clock report failed on
the ECO's views. This run records the third and fourth attempts at the
goal, the fix of the port clock report, and the release run that builds
both databases with them.

Frozen database on a new machine
================================

The machine was replaced, and ``build/`` was empty. ``make final
THREADS=8`` from commit ``7a40657`` rebuilt the frozen database in 66
minutes. Its detailed route did not repeat run 15's: sign-off on it (all
checks but drc and lvs, since no GDS had been written yet) read setup
+23.1 ps at SS and hold +6.2 ps at FF, against run 15's +25.3 and +5.4 ps,
within the record's 2%. The trials below start from this database.

Route of the ECO
================

The ECO is now two stages: the edit (``flow/eco_white_level.tcl``, which
writes ``6_0_edit.odb`` with the 212 touched nets unrouted and newly
guided) and the route (``flow/eco_route.tcl``). Every attempt below ran at
eight threads on the same edited database.

Attempt 3: the router's incremental mode, clearing the neighbourhood
--------------------------------------------------------------------

Only the nets without wires were routed, every other wire kept in the
router, 20 passes an attempt. Where violations were left, the nets named
there and every net with a pin on a cell near them were to lose their
wires, the margin growing 0, 2, 5 and 10 um.

- Pass 0 left 703 violations, pass 1 35, and pass 2 stopped on DRT-1231 at
  ``u_window/window[767]$_DFF_P_/SE``, the same untouched pin as on run
  13's database.
- The nets within 2 um of that one cell were 180. With them cleared, the
  route reached 35 violations in its fourth pass and kept 35 through pass
  20.
- The 35 violation boxes grown by 5 um held 6,926 nets. The attempt was
  stopped there: no margin leaves room in a goal of 300.

Attempt 3b, the same with only the named nets cleared (1 net after the
stop, then the 31 nets that the 35 violations name), kept 35 violations
through 20 passes each time and was stopped. Those 35 were 13 shorts, 12
end-of-line keep-outs, 4 metal spacings, 3 cut spacings and 3 end-of-line
spacings, many between two nets that existed before the change (for
example ``scan_link_4_4_29779`` against ``u_requant/value_next[48]``), and
4 of them against VDD.

Attempt 4: the untouched wires held
-----------------------------------

As the ECO notes of ``signoff help closing`` describe, the wires that the
change did not touch are held: each net keeps its shapes as special wiring
(1,289,556 shapes on 79,651 nets), its wire and guides are set aside, and
the router routes only the 212 touched nets against them. The notes do
this from the DEF, since from the database the router crashed; it did so
here too (signal 11 in ``dbITerm::setAccessPoint`` as it wrote access
points back), until the pins of the held nets had their stored access
points cleared. The stages were then:

============================================ ========== ===============
Step                                         Violations Nets routed
============================================ ========== ===============
Held route, 10 passes (335, 13, 12, 8, 8, 5)  5          212 touched
Held wires and guides back, ``pin_access``    --         --
Incremental route of the 5 held nets named    0          5 more
Repair round (2 hold buffers)                 0          4 more
============================================ ========== ===============

The 5 violations of the held route were shorts on M2 between a touched net
and a held one next to its pin (for example ``u_parser/eco_0259`` against
``u_mac_array/_0581_``), which the held route did not remove in 10 passes,
nor a scratch run of it in 45 (5 to 8 left). Releasing those 5 nets while
the rest stayed held stopped the router on guides not connected to their
pins (DRT-0218), most likely because their pins had lost their access
points, and so did a second try with ``pin_access`` run first; with every
wire back and the access points
computed again, the incremental route of the 5 nets ended with 0
violations in four passes (36, 10, 9, 0). The route stage took 18 minutes.

The repair round of the frozen flow then found no setup miss and two hold
misses at FF (+3.4 ps before), added two hold buffers, routed its 4 nets
incrementally to 0 violations, and read +13.5 ps setup at SS and +6.2 ps
hold at FF by the flow's extraction.

Port clock report
=================

The edit script now creates a module instance for each level of the
patched RTL that the frozen database lacks (``u_residual/u_white_clamp``
and ``u_residual/u_white_gate``, named as synthesis names their modules)
and puts the new cells in it. On the trial's final views the port clock
report gave PORT CLOCK DONE at SS (216 port registers, -23.6 to +28.0 ps)
and FF (-13.8 to +18.3 ps), with no SPEF pin left unfound.

Release run
===========

Run 16 is ``make signoff THREADS=8`` in a fresh clone with ``build/``
absent, started at 20:42 UTC from commit ``ae2f04c``. That commit's route
stage stopped on DRT-0218 in the trials, so the clone was moved forward
once, at 21:56 UTC, to commit ``007c58f``, which changes only
``flow/eco_route.tcl``; the frozen database was then in its repair rounds,
and the ECO stages had not started. Nothing was started by hand. The run
ended at 23:34 UTC (2 h 52 min) with exit status 0.

Frozen database (16), ``signoff run signoff/dre.toml``::

   SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup slack SS +24.1 ps, TT +103.1 ps, FF +138.5 ps (func)
   hold slack  SS +12.9 ps, TT +10.5 ps, FF +6.2 ps
   clock slew 50.6 ps, power 50.19 mW (25.01 mW of macros), IR drop 1.58% (11.0 mV)
   79,382 placed cells, 11,366 um2; drc 0 (31,063 stock markers not judged)

Own checks on the frozen views: XCHECK PASS (twice), SCAN PASS, VT SHARE
PASS (SLVT 24.88% of 79,382 cells), PORT CLOCK DONE at SS (216 port
registers, -24.3 to +28.4 ps) and FF (-14.3 to +18.4 ps), FLOORPLAN CHECK
PASS.

ECO (16E): the held route named 5 held nets (among them the clock net
``clknet_4_11__leaf_u_mac_array/g_column[2].product_clk``), and their
incremental route ended with 0 violations; the route stage took 19
minutes. The repair round added 1 hold buffer and routed 2 nets. The
instance report (``runs/r10_eco_instances.txt``, written by
``flow/eco_final.tcl``) lists 166 added, 42 removed, 0 resized, 0 moved
and 13 reconnected instances. ``signoff run signoff/dre_eco.toml``::

   SIGNOFF PASS dre_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   cells_added 166 (goal at most 180), nets_rerouted 266 (goal at most 300)
   setup slack SS +12.5 ps, TT +103.3 ps, FF +138.8 ps (func)
   hold slack  SS +8.8 ps, TT +7.6 ps, FF +5.2 ps
   clock slew 50.6 ps, power 50.17 mW, IR drop 1.58% (11.0 mV)
   79,506 placed cells, 11,378 um2; drc 0 (31,060 stock markers not judged)

Own checks on the ECO's views: XCHECK PASS (twice), SCAN PASS, VT SHARE
PASS (SLVT 24.92% of 79,506 cells), PORT CLOCK DONE at SS (216 port registers, -24.2 to +28.3 ps) and FF
(-14.2 to +18.4 ps), FLOORPLAN CHECK PASS.

The ECO's Liberty views were written with no SPEF pin left unfound
(no STA-1648 in the three hand-off logs).

The frozen database of run 16 differs from the first rebuild on the same
machine at the same commit and thread count: the held route held 79,652
nets on run 16's database against 79,651 on the first rebuild's, and
named other nets. Both ECOs signed off; the trial on the first rebuild
read nets_rerouted 285 and setup +14.7 ps. The cause, found after this
run, is a tie in the tree stage's ``optimize_mirroring``
(``r11_release_rerun.rst``).

.. image:: img/r10_eco_route.png
   :width: 100%

Open
====

* Run 16 moved its clone forward once before the ECO stages. The
  uninterrupted ``make signoff`` was run afterwards as run 17
  (``r11_release_rerun.rst``) and signed off both databases.
* nets_rerouted is 266 against the goal of 300: the incremental route of
  the named nets and the repair round moved about 50 nets beyond the 212
  touched and 5 named ones.
