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

Run 21 is the release run of release 1.2: one ``make signoff THREADS=8``
in a fresh clone with ``build/`` absent, started at commit ``7eb51be``. The
clone was moved forward once, to commit ``195da6e``, during the tree stage:
that commit adds only the rows of ``signoff/pending`` and a draft of this
record, which no build stage reads, and it was in place before the first
sign-off run began. Its figures against release 1.1 (run 17) and run 19 are
given in the following table.

==================================== =============== =============== =============== ===============
Figure                               Run 17          Run 19          Run 21          Run 21E (ECO)
==================================== =============== =============== =============== ===============
Sign-off                             PASS            FAIL            OPEN (power)    OPEN (power)
clock_power_mw (goal 4.5)            6.43            4.27            4.28            4.28
power_mw (goal 48.0)                 50.19           48.05           48.06           48.05
placed_cells (goal 74,000 / 74,200)  79,381          73,810          73,765          73,888
Setup at SS                          +23.1 ps        -11.1 ps        +8.6 ps         +8.8 ps
Hold at SS, TT and FF                --, --, +6.2 ps --, --, +5.8 ps +11.3, +8.9,    +9.2, +9.8,
                                                                     +5.2 ps         +5.6 ps
Clock slew at TT                     50.6 ps         53.2 ps         51.8 ps         51.8 ps
Port skew (sign-off, worst mode)     96.2 ps         122.3 ps        116.0 ps        115.7 ps
Cell area                            11,365 um2      10,790 um2      10,787 um2      10,799 um2
Static IR drop, VDD and VSS          --              --              1.49%, 1.19%    1.49%, 1.19%
Routed wire length (sign-off)        435,013 um      442,881 um      442,928 um      446,969 um
==================================== =============== =============== =============== ===============

The tree holds 1,412 clock buffers (955 ``BUFx4``, 441 ``BUFx6f``, 16
``BUFx12`` at the SRAM taps) and 131 clock gates. 992 nets drive registers,
10.6 sinks each on average, and 7 to 13 buffers and gates stand between the
port and a register (release 1.1: 1,474 ``BUFx12``, 684 dummy loads, 7 to
10). The ``BUFx4`` are the 941 leaves that the tree stage downsized, the
port register taps and the routed repair's buffers.

Setup at SS gave 14.5 ps of release 1.1's margin away, on the same path
class as release 1.1's second-worst path: the ``BUFx4`` leaves delay every
register by about 16 ps at SS, the port budgets follow the mean, and the
``m_axis_tready`` paths into ``u_stream_out/out_data`` end behind a gated
branch. That margin bought 2.15 mW of clock power and 5,616 placed cells.
Hold at FF is 1.0 ps below release 1.1's.

The port skew figure is sign-off's worst over both modes, from the shift
mode (limit 250 ps). In the function mode the port registers lie within
27.4 ps of the register mean at SS (limit 47.15 ps) on the ECO database.
The frozen database holds 2,511 delay cells, 1,033 of them feeding only
scan inputs (release 1.1: 7,451 and 6,284), and 102 lockup latches. The ECO
added 165 cells (at most 180), removed 42 spares and rerouted 274 nets (at
most 300).

Own checks on both databases of run 21: four-state reset (xcheck), scan
shift through all 8 chains with their 102 latches, SLVT share (26.39% and
26.44%), port clock report (frozen -29.9 to +19.1 ps at SS around a mean of
377.5 ps, -17.2 to +8.6 ps at FF around 210.0 ps; ECO -27.4 to +18.8 ps at
SS) and the hand-off checks (six standalone SDCs within 0.0 ps of sign-off
in every port group, the three Liberty models within 0.0 ps of flat timing,
and the bad SDC and bad model cases failing as they must) pass. The
floorplan and scan check failed in the run on ``scan_lockup_4_52``: the
routed repair had buffered the QN net of ``u_line_buffer/read_address[0]``,
which also drives functional loads, and left the latch behind that buffer,
where the check wanted D on the QN net itself. The check now follows
non-inverting buffers back from D (commit ``a04b292``, with a correct latch
behind a buffer that must pass and one behind an inverter that must fail),
and on run 21's frozen final database it passes (8 chains, 102 latches).
Run 21's ``make signoff`` therefore exited with an error, from that own
check alone.

The routed frozen database of run 21 is shown below.

.. image:: img/r13_route.png

The five worst setup paths at SS and hold paths at FF of run 21's frozen
database, with the cells of their data paths, are:

========================================================= ============================================= ========= ==============================================
Start                                                     End                                           Slack     Data path
========================================================= ============================================= ========= ==============================================
``m_axis_tready``                                         ``u_stream_out/out_data[29]``                 +8.6 ps   BUFx3 OR2x6 BUFx12f OA211x2 AOI21x1
``m_axis_tready``                                         ``u_stream_out/out_data[27]``                 +8.7 ps   as above
``m_axis_tready``                                         ``u_stream_out/out_data[32]``                 +8.9 ps   as above
``m_axis_tready``                                         ``u_stream_out/out_data[33]``                 +9.4 ps   as above
``m_axis_tready``                                         ``u_stream_out/out_data[2]``                  +9.5 ps   as above
``u_stream_out/reset`` (hold, FF)                         ``u_stream_out/m_axis_tvalid``                +5.2 ps   SDFHx1 OA21x2
``u_requant/g_stage_5[2].stored[6]``                      ``u_line_buffer/u_lbuf_l4_r3/u_macro``        +6.1 ps   SDFHx1 HB2xp67 INVx4
``u_weight_store/u_wbank1/read_data[49]``                 ``u_mac_array/lane_weight[49]``               +7.2 ps   SDFHx1 INVx2 AO21x1
``u_weight_store/u_wbank1/read_data[54]``                 ``u_mac_array/lane_weight[54]``               +7.6 ps   SDFHx1 INVx2 AO21x2
``u_weight_store/u_wbank1/read_data[53]``                 ``u_mac_array/lane_weight[53]``               +7.7 ps   SDFHx1 INVx2 AO21x2
========================================================= ============================================= ========= ==============================================

The five worst setup paths at SS of run 21E are the same ``m_axis_tready``
paths (+8.8, +8.9, +9.0, +9.5 and +9.6 ps, same cells). Its five worst
hold paths at FF are:

========================================================= ============================================= ========= ==============================================
Start                                                     End                                           Slack     Data path
========================================================= ============================================= ========= ==============================================
``u_stream_out/reset``                                    ``u_stream_out/m_axis_tvalid``                +5.6 ps   SDFHx1 OA21x2
``reset_unit[0]``                                         ``u_mac_array/g_operand[4].luma``             +6.0 ps   SDFHx1, direct
``u_mac_array/g_column[4].g_lane[2].u_mac/product[17]``   ``u_weight_store/bank_data[26]``              +7.3 ps   SDFHx1, direct
``u_requant/g_stage_5[2].stored[6]``                      ``u_line_buffer/u_lbuf_l4_r3/u_macro``        +7.4 ps   SDFHx1 HB2xp67 INVx4
``s_axis_tdata[7]``                                       ``u_stream_in/head[7]``                       +7.8 ps   HB2xp67 BUFx2 AO21x1
========================================================= ============================================= ========= ==============================================

5 Repeatability
===============

Commit ``7eb51be`` was built three times at 8 threads on this machine: run
21, a second fresh clone running ``make eco``, and the working build from
its unchanged placement (whose stages up to placement are those of release
1.1, repeated exactly before). The comparison is given in the following
table.

========================= ====================== ===========================================
Database                  Builds equal           Note
========================= ====================== ===========================================
``4_1_cts.odb``           3 of 3                 also equal to the trial build of the tree
``5_1_grt.odb``           3 of 3
``5_2_route.odb``         3 of 3
Final frozen ``dre.odb``  3 of 3                 netlist equal; GDS and SPEF differ only in
                                                 their date stamps
ECO ``6_1_route.odb``     3 of 3
ECO final ``dre.odb``     2 of 3                 see below
========================= ====================== ===========================================

The working build's ECO repair round was stopped once by the kernel for lack
of memory, with three builds running, and was run again. From identical
inputs (``6_1_route.odb`` and an extraction equal but for its date) it
repaired the same cells, and its detailed route then diverged at track
assignment (33,278 vertical wires against 33,200 in the two clones, 60
violations after the first pass against 57), so its final ECO database
differs. The cause was not found.

``runs/signoff.csv`` was re-recorded (``signoff run --record``, both
configurations) on the second clone's databases, which equal run 21's byte
for byte for the frozen block and the ECO; its figures are run 21's.

6 Open
======

- power_mw misses its goal by 0.062 mW (frozen) and 0.047 mW (ECO); it
  stands in ``signoff/pending`` after three attempts, so both databases
  are SIGNOFF OPEN, not signed off.
- Run 21's ``make signoff`` exited with an error from the floorplan check's
  old latch rule; the corrected check passes on run 21's databases, but no
  uninterrupted ``make signoff`` of the release commit has been run.
- The third ECO build differed from the other two (section 5).
- Setup at SS is 14.5 ps below release 1.1's.
