.. ============================================================================
.. r09_release_rerun.rst    Run 15: one uninterrupted make signoff
.. ============================================================================

======================================================
Run 15: the release run repeated without a stop
======================================================

Purpose
=======

Run 14, the release run of ``r08_release.rst``, stopped once, was moved
forward to later commits and had its sign-off runs started by hand. Run 15
repeats it as the release procedure asks: one ``make signoff THREADS=8`` in
a fresh clone of commit ``72685b2`` with ``build/`` absent, on a machine
with no earlier build, started at 14:12 UTC and ended at 16:57 UTC
(2 h 45 min), with no step by hand.

What ran
========

The one command built the frozen block from RTL to GDS, its hand-off views,
the white level ECO and its views, the sign-off runs of ``dre`` and
``dre_eco`` and the project's own checks on both final databases, in the
order of the ``signoff`` target. It exited with status 1, because the ECO's
sign-off is open and the port clock report fails on the ECO's views, as on
run 14.

Results
=======

Frozen database, ``signoff run signoff/dre.toml`` (run 15)::

   SIGNOFF PASS dre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   setup slack SS +25.3 ps, TT +102.1 ps, FF +139.5 ps (func)
   hold slack  SS +10.9 ps, TT +8.6 ps,  FF +5.4 ps
   clock slew 49.2 ps, port skew 97.1 ps (sign-off's figure), power 50.19 mW, IR drop 1.58% (11.0 mV)

Own checks on the frozen final views: XCHECK PASS (twice), SCAN PASS,
VT SHARE PASS (SLVT 24.88% of 79,390 cells), PORT CLOCK DONE at SS (216
port registers, -23.6 to +27.2 ps) and FF (-13.9 to +17.5 ps), FLOORPLAN
CHECK PASS.

ECO database (15E), ``signoff run signoff/dre_eco.toml``::

   SIGNOFF OPEN dre_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
   cells_added 175 (goal at most 180), nets_rerouted 29,940 (goal at most 300)
   setup slack SS +15.0 ps; hold SS +25.5 ps, TT +15.6 ps, FF +5.1 ps
   clock slew 47.8 ps, power 50.18 mW, IR drop 1.575%

Own checks on the ECO's final views: XCHECK PASS (twice), SCAN PASS,
VT SHARE PASS (SLVT 24.92% of 79,523 cells), FLOORPLAN CHECK PASS, PORT
CLOCK FAIL ("2 clock tree drivers have no parasitics in .../eco/final/dre.spef,
first u_residual/white_clock_buffer/Y").

Every figure of run 15 equals run 14's (``r08_release.rst``), the detailed
route included: the same commit's flow at eight threads gave the same
databases on a fresh machine. Run 14 and run 13 had differed in the
detailed route; the cause of that difference is still not known.

Cause of the port clock failure
===============================

Found after run 15 and not yet in the flow. The ECO creates its copied
gates under instance paths one level below a unit
(``u_residual/u_white_clamp/...``, ``u_residual/u_white_gate/u_icg``), but
the frozen database has no module instance ``u_white_clamp`` or
``u_white_gate``. OpenROAD's ``read_spef`` walks an instance path through
module instances, so it does not find those cells (STA-1648), and the nets
that reach them, among them the new gate's clock net, get no parasitics.
A small case on run 15's floorplan database showed this: a SPEF pin on
``u_residual/u_white_clamp/eco_1`` was not found, and was found once a
module instance ``u_white_clamp`` had been created under ``u_residual``
and the cell added to it. The fix in the ECO's edit script (create the
missing module instances, and put the new cells in them) has not been run
on a full ECO yet.

Open
====

* ``dre_eco`` is not signed off: ``nets_rerouted`` 29,940 against 300
  (``signoff/pending``).
* The port clock report fails on the ECO's views (cause above).
