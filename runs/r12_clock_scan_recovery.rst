.. ============================================================================
.. r12_clock_scan_recovery.rst    Run 18: clock tree and scan chain recovery
.. ============================================================================

==========================================
R12 Clock tree and scan chain recovery
==========================================

1 Cause
=======

Release 1.1 (run 17) built the whole tree from ``BUFx12`` (1,474 clock
buffers) with 684 dummy-load inverters, and stitched the scan chains by
placement before the tree existed. Hold repair then padded every chain hop
between distant leaves at FF: 7,451 delay cells, 6,284 of them feeding only
scan inputs. Sign-off gave 6.43 mW of clock power, 50.19 mW in all and
79,381 placed cells.

2 Fix
=====

The tree takes ``BUFx6f`` as root and cluster buffer, clusters of 20 sinks
within 40 um, and no dummy loads. Once the tree is built, ``flow/scan_order.tcl``
stitches the chains again by leaf and arrival, with a ``DLLx1`` lockup latch
on each hop to a later clock, before any hold repair. ``optimize_mirroring``
leaves the tree stage. The routed clock slew repair judges 55 ps at TT with a
``BUFx4``. Port register moves refuse hook-ups over 75 ps of clock slew at SS,
and the white level ECO holds the touched nets that feed held cells out of
its electrical repair, where the resizer had stopped with RSZ-3006.

Trials at placement on the same placed database, at TT with the default
activity, are given in the following table.

======================================== ============== ========== ===========
Tree                                     Clock buffers  Clock mW   Worst slew
======================================== ============== ========== ===========
BUFx12 alone, 10 sinks in 30 um          1,459          8.97       115 ps
BUFx6f levels and leaves, dummy loads    1,385          6.40       91 ps
BUFx6f, no dummy loads (run 18)          1,381          5.94       99 ps
As run 18, leaves to 16 fF on BUFx4      1,381          5.34       117 ps
======================================== ============== ========== ===========

The worst slews are registers hung on trunk nets, which the routed repair
buffers. ``optimize_mirroring`` on the run 18 tree took HPWL from 380,970 to
375,062 um, and the next detailed placement, as in the global route stage,
set it back to exactly 380,970 um, so leaving it out costs no wire.

3 Run 18
========

Run 18 is the first build of the new tree and chains in the working
checkout, from the unchanged placement of release 1.1, with the ECO and both
whole sign-off runs. Its figures against run 17 are given in the following
table.

==================================== =============== =============== ===============
Figure                               Run 17          Run 18          Run 18E (ECO)
==================================== =============== =============== ===============
Sign-off                             PASS            FAIL (goals)    FAIL (goals)
clock_power_mw (goal 4.5)            6.43            4.63            4.64
power_mw (goal 48.0)                 50.19           48.37           48.36
placed_cells (goal 74,000 / 74,200)  79,381          73,304          passed
Setup at SS                          +23.1 ps        +19.1 ps        +11.7 ps
Hold (worst corner)                  +6.2 ps         +7.4 ps         +3.8 ps
Clock slew at TT                     50.6 ps         51.7 ps         --
Register skew at SS                  151.4 ps        173.5 ps        --
Port skew (sign-off)                 96.2 ps         103.5 ps        --
Delay cells / on scan inputs only    7,451 / 6,284   2,021 / 1,015   --
Lockup latches                       0               98              98
Scan link length                     17.1 mm         30.7 mm         --
Routed wire length (sign-off)        435,013 um      444,222 um      448,270 um
==================================== =============== =============== ===============

The tree has 1,382 ``BUFx6f``, 16 ``BUFx12`` at the SRAM taps and 15
``BUFx4`` (port taps and the routed repair's 6), 976 leaf nets of 10.8 sinks
on average, and 7 to 14 buffers between the port and a register (7 to 10 in
run 17). Every other sign-off check passed on both databases: 27 and 28
checks, with lvs, drc, equiv, gatesim, slack, clocks and electrical among
them. The ECO added 145 cells (at most 180) and touched 209 nets for its
route. Setup at SS lost 4 ps against run 17, on the same path class
(``m_axis_tready`` to ``u_stream_out/out_data``, +19.6 ps) and a
requantization path (+19.1 ps). The cause of the loss was not traced
further.

The routed frozen database of run 18 is shown below.

.. image:: img/r12_route.png

The five worst setup paths at SS and hold paths at FF of run 18 are:

==================================================== ====================================================== =========
Start                                                End                                                    Slack
==================================================== ====================================================== =========
``u_requant/value_0[96]``                            ``u_requant/g_stage_1[4].stored[23]``                  +19.1 ps
``m_axis_tready``                                    ``u_stream_out/out_data[29]``                          +19.6 ps
``m_axis_tready``                                    ``u_stream_out/out_data[27]``                          +19.8 ps
``m_axis_tready``                                    ``u_stream_out/out_data[32]``                          +19.9 ps
``m_axis_tready``                                    ``u_stream_out/out_data[33]``                          +20.3 ps
``u_requant/x_3[2]`` (hold, FF)                      ``u_line_buffer/u_lbuf_l4_r2/read_data[58]``           +7.4 ps
``u_mac_array/g_column[2].g_lane[4].u_mac/product[0]`` ``u_line_buffer/u_lbuf_l3_r3/read_data[16]``         +8.8 ps
``u_requant/row_write_enable[8]``                    ``u_line_buffer/u_lbuf_l4_r0/u_macro``                 +9.0 ps
``u_line_buffer/u_luma/read_taken``                  ``u_line_buffer/u_luma/u_capture_gate/u_icg``          +10.2 ps
``u_weight_store/bank_select``                       ``u_requant/value_0[163]``                             +10.2 ps
==================================================== ====================================================== =========

Own checks on run 18: floorplan and scan check pass (8 chains of 1,303 or
1,304 flip-flops, 98 latches on the way, every latch on its launching
flip-flop's leaf), SLVT 26.50%, port clock -34.5 to +10.6 ps at SS and
-17.4 to +9.2 ps at FF after the report was taught the latches' active edge
(it first failed at FF, since its own mean counted their rising edge). The
scan shift and four-state simulations of run 18's netlists were not run.

Without the latch allowance, sign-off's structure check fails on run 18
("98 latches not listed under [[allow]]"), and with it both configurations
pass it.

4 Run 19, the second attempt
============================

The ``BUFx6f`` leaves drew 1.57 mW of internal power on the workload. In the
second attempt every leaf of up to 16 fF takes a ``BUFx4``, unless a pin then
reads over 70 ps at SS. On the run 18 placement 941 leaves took it and none
was restored; the tree stage ended at +5.3 ps setup and +11.6 ps hold at FF
with 102 latches, and global route at +6.1 ps and +15.0 ps with no overflow.
That build was stopped at global route, so its sign-off figures are not
known.

5 Open
======

The clock power and total power goals are missed by 0.14 and 0.37 mW in run
18, and the second attempt has not been signed off. The hand-off checks and
the rebuild's repeatability (three builds with equal databases) have not run
on the new tree, and release 1.2 is not made.
