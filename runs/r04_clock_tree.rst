.. ============================================================================
.. r04_clock_tree.rst    First clock tree and global route
.. ============================================================================

=====================================
R04 First clock tree and global route
=====================================

The clock tree, post-tree repair and global route stages (``flow/cts.tcl``
and ``flow/global_route.tcl`` with ``flow/backend_setup.tcl``) were first
run on the placed database of placement run 3 (476 rows, placed WNS
+11.2 ps at SS, 84,267 cells, synthesis with Booth multipliers), outside the
make flow. This is run 6 of the table. The SRAM clock pins were taken off
``clk`` before the tree and each macro was tapped from the register tree
after it, on the net nearest the macro whose driver arrives closest to
100 ps ahead of the register mean.
Repair ran with the SS and FF corners loaded together.

The macro taps landed as planned. The register mean was 403 ps at SS, and
the 16 taps arrived between 290 and 324 ps, at most 67 um from their macro.

.. code-block:: text

   [INFO FLW-0032] register mean arrival 403 ps, macro target 303 ps
   [INFO FLW-0031] u_weight_store/u_wbank1/u_macro on clknet_leaf_31_clk, arrival 293 ps, 1 um away
   tree built               ss  setup   -184.0  hold   -140.8
   tree built               ff  setup    126.7  hold   -138.9

Cause. The tree left 334 ps of setup skew, between clock gates whose
``CLK`` sits near the root (224 ps) and ungated registers at the far end of
the register tree (530 ps). The worst setup paths ended on clock-gate
enables (``u_sequencer/u_schedule_gate``, ``u_stream_out/u_out_gate``), and
the hold misses were on scan links between registers of different
branches. At the east edge the skid-buffer registers were clocked 50 ps
after the reference register at SS and 70 ps after it at FF, because their
branch runs long M5 wires whose delay does not scale with the corner. Hold
repair at FF then put 220 ps of delay cells on ``m_axis_tready`` into
``m_axis_tvalid``, which broke setup at SS by 34 ps. The same branch
clocks ``u_stream_out/u_out_gate`` 175 ps ahead of the mean, and its enable
from ``m_axis_tready`` missed by 42 ps after global route.

Fix. The tree is now built with ``-balance_levels``. Built alone on the same
placement, it clocked ``m_axis_tvalid`` 4 ps ahead of the FF mean, against
70 ps after it, and cut the setup skew to 260 ps. The clock-gate enable from
``m_axis_tready`` is left for the routed run, since only a later clock at
that gate or a shorter enable cone can mend it.

The figures of the two runs are given in the following table.

============================= ================== ===============================
Figure                        Stock levels       ``-balance_levels`` (tree only)
============================= ================== ===============================
Setup skew                    333.8 ps           259.9 ps
Register mean, SS / FF        403 / 255 ps       403 / 236 ps
``m_axis_tvalid`` clock, FF   325 ps             232 ps
``u_out_gate`` clock, SS      307 ps             337 ps
Setup WNS after repair, SS    -2.4 ps            not repaired
Hold WNS after repair, FF     -8.6 ps            not repaired
Hold buffers                  219                not repaired
============================= ================== ===============================

Global route of the stock tree ran without overflow (M2 at 34% and M3 at
30% of their tracks, 606,563 um of wire), and antenna checking found no
violation. Setup read -86.9 ps at SS on the routed estimate, mostly on
write data into ``u_lbuf_l2_r2``, and repair at global route brought it to
-42.3 ps with 2 paths failing (TNS -142.4 ps), both from ``m_axis_tready``.
Hold at FF was -4.0 ps.

Not checked. The ``-balance_levels`` tree was not repaired or routed on
this placement. The skew at the port registers was not measured with the
project's port-clock script on either tree.
