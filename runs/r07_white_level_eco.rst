.. ============================================================================
.. r07_white_level_eco.rst    White level ECO on the routed database
.. ============================================================================

=============================================
R07 White level ECO on the routed database
=============================================

The white level change is spliced into the frozen routed database by
``flow/eco_white_level.tcl`` with cells from a fresh synthesis of the
patched RTL. The clamp and the register cones are copied in, 20 spare
SDFH and one spare clock gate are renamed after the new registers and the
new gate, and only new cells are legalized, with every start cell locked.
The splice on run 13's database gives the following counts.

.. code-block:: text

   [INFO FLW-0063] 10 new registers in u_parser: {pending_white[0]} ... {pending_white[9]}
   [INFO FLW-0063] 10 new registers in u_residual: {white_level[0]} ... {white_level[9]}
   [INFO FLW-0078] u_white_gate hung on clknet_leaf_23_clk through a buffer, registers 5.7 ps off the mean
   [INFO FLW-0084] changed registers: setup 15.6 ps, hold 57.5 ps
   [INFO FLW-0081] instance report: 144 added, 21 removed, 1 resized, 33 reconnected, 21 spares renamed

1 Route
=======

The splice was first routed incrementally, as in the repair rounds of the
frozen flow: the 210 nets whose pins changed lost their wires and got new
guides, and every other wire was kept. On run 9's database this routed
with 0 violations. On run 13's database it did not converge.

- The first attempt stopped in the router's third pass with DRT-1231 on
  ``u_window/window[767]$_DFF_P_/SE``, a pin of a net that the change did
  not touch and whose access point the start database holds.
- With that net's wire destroyed as well, the route reached 35 violations
  in its fourth pass (774, 70, 47, 35) and kept exactly 35 through all 60
  later passes. An earlier attempt on the same splice ended with the same
  35: 12 shorts, 12 end-of-line keep-outs, 5 metal spacings, 3 cut
  spacings and 3 end-of-line spacings. Some lie on the new nets, others
  between old nets that the router moved around them (for example
  ``clknet_leaf_0_clk_regs`` against ``u_mac_array/_1224_`` on M2).

The cause inside the router was not found, and rerouting only the nets
that the 35 name was not tried. The ECO therefore routes every signal net
again along its old guide, as the ECO notes of ``signoff help closing``
describe for a router that stops on untouched nets. On the same
splice this reached 0 violations (16,232 in the first pass, then 956, 68,
1, 1 and 0), in 55 minutes for the whole ECO at six threads.

A full route moves the clock wires too. The flow's extraction then read
hold at FF -0.6 ps, so one repair round of the frozen flow
(``flow/eco_repair.tcl``) follows on the extracted wires. It buffered two
clock pins over 55 ps, added hold buffers and routed its 10 changed nets
incrementally to 0 violations. A final stage writes the views and an
instance report against the frozen database.

============================ ======== ======== ======== ======== ========
Step (run 13 start, flow's   Setup SS Hold SS  Hold TT  Hold FF  Router
own extraction)                                                  viol.
============================ ======== ======== ======== ======== ========
Splice, before route         +15.6    --       --       --       --
Incremental route            --       --       --       --       35
Full route along the guides  +13.0    +3.0     +1.8     -0.6     0
Repair round                 +13.0    +18.4    +10.5    +1.5     0
============================ ======== ======== ======== ======== ========

The repair round also showed that a second round of the frozen flow gave
its clock buffers the names of the first round's and stopped
(``clock_slew_buffer_0``). New buffers now take the next free number.

2 Instance report
=================

The final stage compares the final database with the frozen one, instance
by instance. On the run 13 trial it lists 170 added (the 144 spliced
cells, the 21 renamed spares under their new names, the repair round's
clock and hold buffers and two repeaters), 42 removed (the 21 spares under
their old names and their 21 tie cells), 18 reconnected (scan inputs of
the chain next to the renamed spares, and two line-buffer gates), and no
start cell resized or moved. Its first lines are as follows.

.. code-block:: text

   White level ECO, final database against the frozen one
   added 170, removed 42, resized 0, moved 0, reconnected 18

   added        clock_slew_buffer_5                          BUFx12_ASAP7_75t_L   122.202  43.740
   added        u_line_buffer/wire15122                      BUFx4f_ASAP7_75t_L   166.698  87.210
   added        u_parser/eco_0790                            INVx1_ASAP7_75t_R    150.336  53.460
   added        u_parser/hold15116                           HB2xp67_ASAP7_75t_R  125.604  49.410
   reconnected  u_parser/pending_frame$_SDFF_PP0_            SDFHx1_ASAP7_75t_L   127.278  53.460  pins SI

3 Sign-off
==========

The trial on run 13's database was signed off whole with
``signoff/dre_eco.toml``. Every check passed but two: the goal of at most
300 rerouted nets (30,393, since every net was routed again) and the
record, which had no row for ``dre_eco`` yet. Setup read +15.0 ps and hold
+1.5 ps at FF, equiv against the resynthesized patched RTL and the
[frozen] table (outline, pins, pin order and placement with the 42 spare
and tie names excepted) passed. The release run made the ECO again on its
own frozen database (run 14E in ``runs/r08_release.rst``), with SIGNOFF
OPEN: every check passes but the goal of 300 rerouted nets (29,940).

The route and the repair were not tried with the cells of the change
spread out, nor with the rerouting of only the nets that the 35
violations name, so the goal of 300 rerouted nets stays open in
``signoff/pending``.
