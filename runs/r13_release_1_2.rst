.. ============================================================================
.. r13_release_1_2.rst    Runs 19 to 21: third attempt and release 1.2
.. ============================================================================

==============================================
R13 Power attempts and release 1.2
==============================================

1 Run 19, the second attempt, signed off
========================================

Run 19 (``BUFx4`` leaves, commit ``9ab2d91``) was built from an empty
``build/`` in a fresh clone at 8 threads, and its frozen database was signed
off whole (``signoff run signoff/dre.toml``). Its figures are given in the
following table, beside run 18.

==================================== =============== ===============
Figure                               Run 18          Run 19
==================================== =============== ===============
Sign-off                             FAIL (goals)    FAIL (slack, goals)
clock_power_mw (goal 4.5)            4.63            4.27
power_mw (goal 48.0)                 48.37           48.05
placed_cells (goal 74,000)           73,304          73,810
Setup at SS                          +19.1 ps        -11.1 ps
Hold at FF                           +7.4 ps         +5.8 ps
Clock slew at TT                     51.7 ps         53.2 ps
Port skew (sign-off)                 103.5 ps        122.3 ps
Cell area                            10,797 um2      10,790 um2
Routed wire length (sign-off)        444,222 um      442,881 um
==================================== =============== ===============

The ``BUFx6f`` and ``BUFx4`` tree buffers drew 3.91 mW on the workload,
against 4.24 mW for the ``BUFx6f`` of run 18. The five worst setup paths at
SS were all ``m_axis_tready`` to ``u_stream_out/out_data`` (-11.1, -10.7,
-8.7, -8.0 and -7.7 ps; stages ``BUFx2 OR2x4 BUFx6f OA211x2 AOI21x1``). The
flow's own extraction had read the same path at +19.9 ps.

2 Cause of the setup miss
=========================

The port budgets of the constraints name a reference register, the one
nearest the mean clock arrival (``at_mean_arrival``), and the choice is made
when the constraints are read. Every routing stage read them right after
the database, before any parasitics, so the choice rested on clock
arrivals without wires. In run 19's final stage that register's late
arrival at SS was 374.2 ps, where sign-off, choosing on its own extraction,
took one at 405.2 ps. The routing stages thus repaired the ``m_axis_tready``
paths against a budget 31 ps longer than sign-off's, and left the input
buffer at ``BUFx2`` and the fan-out buffer at ``BUFx6f`` (run 18 had them at
``BUFx6f`` and ``BUFx12f``, 50 ps faster on that path).

The routing stages (global route, the repair rounds, the final stage and
the ECO rounds) now read the constraints once their parasitics are loaded
(``read_constraints`` in ``flow/backend_setup.tcl``), and only once a
session, since a second read redefines the clock and deletes the input
delays that name a reference pin. The tree stage reads them again only after
the tree has its final buffers and port register hook-ups.

3 Third attempt at the power goals
==================================

Run 19 missed power_mw by 0.054 mW. The remaining ``BUFx6f`` of the tree
were mostly inner stages: 338 of them drive up to 16 fF (two to eight
buffers inside a gated branch), at 0.52 mW of internal power, 1.5 uW each,
where a ``BUFx4`` leaf reads 0.6 uW. Two trials took them to ``BUFx4``, both
from run 19's placement, and both were stopped at the tree stage or at
global route, since hold repair did not close:

=============================================== ============= ============== ===============
Trial                                           Buffers on    Hold at FF     Global route
                                                ``BUFx4``     after repair   (SS setup, FF hold)
=============================================== ============= ============== ===============
Run 19: leaves downsized after the tree         941           +14.4 ps       +6.1, +15.0 ps
Run 20: every stage to 16 fF downsized after it 1,282         -6.0 ps (a)    -0.7, -5.3 ps
Run 20c: a tree built of ``BUFx4`` alone, the   1,289         -4.3 ps        -25.5, -4.4 ps
stages over 16 fF or 70 ps back to ``BUFx6f``                                (before repair)
=============================================== ============= ============== ===============

(a) -5.8 ps when repeated with the reference register taken after sizing.

In both trials the worst hold path was ``m_axis_tready`` to
``u_stream_out/out_data[23]``, whose register sat about 30 ps after the
reference register at FF while another register of the same gated branch
sat on the mean: stages of one branch that stay ``BUFx6f`` beside others that
become ``BUFx4`` pull its sinks apart, and the hold repair can't delay a port
path whose setup is already tight. Run 20 first took the reference register
on the bare tree, which the tree stage now does only after sizing (section
2); repeated with that fix, and in run 20c, hold was missed all the same.

The release therefore keeps run 19's tree with the reference fixes
(commit ``7eb51be``), and power_mw stays open in ``signoff/pending`` at its
best figure, unless the release run meets it.

4 Release run 21
================

RELEASE-RUN-PLACEHOLDER

5 Open
======

OPEN-PLACEHOLDER
