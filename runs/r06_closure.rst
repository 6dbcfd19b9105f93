.. ============================================================================
.. r06_closure.rst    Clock tree, port buffers and routed repair
.. ============================================================================

===============================================
R06 Clock tree, port buffers and routed repair
===============================================

Runs 11 and 12 take the frozen RTL (commit ``b8aa56c``) from run 9's global
placement to GDS with the closure changes below. Both reuse run 9's
synthesis, floorplan and global placement, which the committed scripts
rebuild unchanged, and run every later stage through ``make`` at eight
threads.

Cause 1. Six ``scan_out`` ports met logic without a buffer in run 9. The
placement buffers are added while ``scan_in`` is unloaded and ``scan_out``
is tied, so the chain ends joined their ports directly, and the last
flip-flop of a chain drove both the port and its functional loads. Each
scan port now gets a buffer at its pin when the chains are stitched, ahead
of legalization and the tree (16 buffers).

Cause 2. The tree's leaf clusters held up to 15 sinks over about 40 um, and
the accumulator branches reached 68 ps of clock slew at TT. The tree
builder now clusters at most ten sinks within 30 um.

Cause 3. The port-register step looked registers up by their timing names,
so every register with a bracketed name was skipped, among them the input
data registers and the output data registers behind ``u_out_gate``. It now
maps them through the timer, takes the scan chain ends too, and measures
each move. In run 11 three registers hung through new buffers on one net
came out 60 ps later than predicted, because each new pin lengthened that
net. The step now keeps the best measured of the three best predictions.

.. code-block:: text

   [INFO FLW-0034] u_stream_out/u_out_gate/u_icg (u_stream_out/out_data\[0\]$_DFFE_PP_) 27 ps off the mean, 3 ps predicted and 7 ps measured on u_residual/delaynet_5_clk
   [INFO FLW-0034] u_residual/spare_sdfhx1_0 (u_residual/spare_sdfhx1_0) 51 ps off the mean, 15 ps predicted and 17 ps measured on clknet_2_2_0_clk_regs

Cause 4. In run 11 global route read hold at FF 50.7 ps short, and a clock
gate's clock pin had 362 ps of slew. The SRAM clock pins hung straight on
register leaf nets, and the global routes from those nets to pins on the
far side of a macro slowed every sink of the net, among them
``u_lbuf_l3_r3/u_capture_gate``. Each SRAM now has a BUFx12 of its own
beside its clock pins, on the tree net with a sink within 40 um whose
arrival is nearest the macro target. Global route then read hold at FF
20.3 ps short, and the worst clock gate slew went away.

.. code-block:: text

   run 11  u_line_buffer/u_lbuf_l3_r3/u_capture_gate/u_icg/CLK  320.00  362.27  -42.27 (VIOLATED)
   run 12  [INFO FLW-0031] u_line_buffer/u_lbuf_l2_r2/u_macro through sram_clkbuf_2 on delaynet_24_clk, sink arrival 300 ps, 9 um away

Cause 5. No slew repair ran after the tree, and hold repair at global
route lost its margin when the hold cells were legalized (+10.0 ps became
-9.8 ps in run 9). Slew is now repaired after the tree, and global route
repairs in up to two rounds with a 15 ps hold margin, the second round
taking up what the first round's legalization left.

Cause 6. The routed-database repair of run 9 ran a fresh global route
first, after which the detailed router took up every net. The repair is now
an incremental round (``flow/eco_round.tcl``): the global router enters
incremental mode straight after the database is read, unchanged cells are
locked around legalization, and only nets whose pins changed lose their
wires. On run 9's database a trial that resized one buffer and buffered one
scan port rerouted exactly its 4 nets, with every other net's wire and via
shapes unchanged and 0 violations after the second pass. The router's pin
access and first passes still cover the whole die, so a round costs about
20 minutes at four threads however small the change. The round is now a
stage of the main line (``eco_repair``), and the final views are taken
from it.

Cause 7. On run 12 the same round failed twice, with 1,973,663 violations
in the router's first pass and DRT-0206 at its end, once with the route in
a session of its own and once in the repair's session. Both times the
routed database had been extracted in the repair's session, which the
trial on run 9 had not done (it read run 9's SPEF). Extraction now runs in
a stage of its own (``extract``), and the round reads its SPEF. The first
pass then ended with 496 violations, the third with 0.

.. code-block:: text

   [INFO FLW-0041] 62 nets without wires
       Completing 100% with 1973663 violations.
   [ERROR DRT-0206] checkConnectivity error.

The figures of the two runs are given in the following table, at SS for
setup and FF for hold, with 5% OCV. Extracted figures are the flow's own
(OpenRCX).

=================================== ============== ============== ==============
Figure                              Run 9          Run 11         Run 12
=================================== ============== ============== ==============
Setup after the tree                +8.7 ps        +7.3 ps        +6.4 ps
Hold at FF after the tree           +8.1 ps        +9.6 ps        +10.9 ps
Setup at global route, first        -29.4 ps       -34.1 ps       -20.9 ps
Hold at FF at global route, first   -4.1 ps        -50.7 ps       -20.3 ps
Setup after global route repair     -15.5 ps       +5.2 ps        +6.1 ps
Hold at FF after global route       -9.8 ps        +15.0 ps       +14.3 ps
Global route overflow               0              0              0
Detailed route                      0 violations   stopped        0 violations
Setup, extracted                    -10.1 ps       --             +8.7 ps
Hold at FF, extracted               -20.4 ps       --             +9.5 ps
Slew violations, extracted          79             --             60, then 0
=================================== ============== ============== ==============

Run 11 was stopped in detailed routing once the clock gate slew of cause 4
had shown at global route. Run 12's detailed route took 28.5 minutes at
eight threads and ended with 0 violations. Its extracted timing met setup
and hold at SS, TT and FF before the routed repair, which then buffered the
60 pins over the slew limit (30 buffers in 31 nets) and routed 62 nets
again with 0 violations and 0 antenna violations. The round's own summary
is given below.

.. code-block:: text

   5_3_eco                  ss  setup      9.9  hold     19.4
   5_3_eco                  tt  setup     92.0  hold     13.4
   5_3_eco                  ff  setup    129.7  hold      9.5
   5_3_eco                      slew 0  cap 0  SLVT 24.88%

Global routing of run 12 had no overflow, with M2 at 33.6% and M3 at 30.7%
of their capacity, so no congestion picture was kept. The picture is run
12's final layout.

.. image:: img/r06_route.png

Run 13
======

Run 12 was signed off whole. It passed hold at every corner (+9.1 ps at FF
by sign-off's extraction), port skew, signal slew, the scan port buffers,
rtl and DRC, and failed only the clock slew limit at TT on 16 pins, with
154.5 ps at ``u_residual/spare_sdfhx1_0``. The port-register step had hung
that register, and the output stream registers, straight on a trunk net
(``clknet_2_2_0_clk_regs``), and nine accumulator flip-flops sat at the far
end of one leaf (63.9 ps).

Cause 8. The port-register step judges a move by arrival alone. Run 13
keeps run 12's tree and fixes the pins in the routed round, which now puts
a BUFx12 at each group of register clock pins over 55 ps at the slowest
corner (24 pins behind 5 buffers). Those edits reroute the trunk net, which
the round's own hold repair saw only as a placement estimate, and hold at
FF read +5.2 ps before routing and -5.0 ps after it. A second round on the
extracted wires then added 3 hold cells and routed 6 nets again. The step
in the tree stage should reject moves whose clock slew is high. That was not
done, because it would have meant building the tree again.

.. code-block:: text

   [INFO FLW-0044] 10 clock pins on clknet_4_10__leaf_u_mac_array\/g_column\[1\].accumulator_clk behind clock_slew_buffer_0
   [INFO FLW-0044] 5 clock pins on clknet_2_2_0_clk_regs behind clock_slew_buffer_2
   5_3_eco                  ff  setup    129.7  hold     -5.0
   5_4_eco                  ss  setup     12.3  hold     12.9
   5_4_eco                  tt  setup     92.4  hold     10.5
   5_4_eco                  ff  setup    129.7  hold      6.2
   5_4_eco                      slew 0  cap 0  SLVT 24.88%

The figures of runs 12 and 13 from the flow's extraction are given in the
following table.

=================================== ============== ==============
Figure                              Run 12         Run 13
=================================== ============== ==============
Setup at SS                         +9.9 ps        +12.3 ps
Hold at SS                          +19.4 ps       +12.9 ps
Hold at TT                          +13.4 ps       +10.5 ps
Hold at FF                          +9.5 ps        +6.2 ps
Slew violations                     0              0
Routed rounds, nets routed again    1, 62          2, 82 and 6
=================================== ============== ==============

Run 13 was signed off whole with ``signoff run signoff/dre.toml -j 10
--record`` and an empty pending list. Its verdict is SIGNOFF PASS (28
checks pass, 5 not applicable), with setup +24.1 ps at SS, hold +12.9, +10.5
and +6.2 ps at SS, TT and FF, clock pin slew 50.6 ps at TT, 0 DRC
violations, IR drop 1.58% and 50.2 mW, the last two estimates resting on the
stated macro power. The project's own scripts pass on its final views, and
the port registers lie between -24.3 and +28.4 ps of the register mean at
SS. A first whole run of run 13 was stopped once the clocks check had passed,
because the pending row for clock slew then failed as stale.

Not done. Run 13 was built from run 9's synthesis, floorplan and global
placement by ``make`` at eight threads, but the clean-checkout ``make
signoff`` with ``build/`` empty has not been run on this flow. The tree
stage's port-register step still accepts moves with high clock slew, which
the routed round then buffers.
