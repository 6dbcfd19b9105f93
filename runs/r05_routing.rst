.. ============================================================================
.. r05_routing.rst    First routed runs and GDS
.. ============================================================================

=============================
R05 First routed runs and GDS
=============================

Runs 7 to 9 of the table took the placed design through the clock tree,
global and detailed routing, fill, extraction, GDS and the hand-off views
with ``make cts global-route route final gds handoff``. Run 7 was a trial on
the placement of commit ``76e8546`` (RTL of ``4fa153b``), made with two
threads. Runs 8 and 9 are the RTL of commit ``b8aa56c``, whose skid buffers
keep the ports off the clock gate enables, placed with eight threads at
+53.6 ps (SS, ideal clock). Run 9 reuses run 8's placement.

Cause 1. In run 7 the clock gate of the output skid buffer was clocked
175 ps ahead of the register mean, so ``m_axis_tready`` into its enable
missed setup by 11.2 ps after extraction. The gate enables at both edges
now come from the skid buffers' own registers (commit ``b8aa56c``).

Cause 2. Hold repair after the tree put an HB4 delay cell on the output of a
requantization register that also feeds a setup-critical branch, and that
branch lost 167 ps at SS. Hold repair now uses HB1 and HB2 only, and a
second round after legalization repairs what the legalizer cost.

.. code-block:: text

   u_requant/g_stage_2[7].sum[13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   167.1  673.5 v u_requant/hold7783/Y (HB4xp67_ASAP7_75t_R)
   ...
   -25.5   slack (VIOLATED)

Cause 3. ``-balance_levels`` is obsolete in this OpenROAD (CTS-0132) and
did nothing, so it was dropped. In run 8 the tree builder gave the ungated
registers a tree of their own, balanced against the clock gates by five
delay buffers at its root, and its east branch runs long M5 wires. The four
east-edge port registers were clocked 98 ps after the register mean, and
``m_axis_tready`` into ``m_axis_tlast`` could not meet setup at SS and hold
at FF at once (-17.1 ps at FF after repair).

Fix. The tree stage now hangs each register on a port path, or the clock
gate ahead of it, on a free tree net with a sink nearby, directly or through
one new BUFx4, whichever the arrivals at the nearest sink predict is closest
to the mean at SS and FF. In run 9 the four east-edge registers came to
-12 ps (SS) and -8 ps (FF) from the mean, and five west-edge ones from
21 ps to 6 ps.

.. code-block:: text

   [INFO FLW-0034] u_stream_out/m_axis_tlast$_SDFFE_PP0P_ (...) 96 ps off the mean, 30 ps predicted on port_clkbuf_5_net through a new buffer
   [INFO FLW-0036] u_stream_out/m_axis_tlast$_SDFFE_PP0P_ offset from the mean (ps): ss -12 ff -8

The figures of the three runs are given in the following table, at SS for
setup and FF for hold, with 5% OCV. The routed figures are from the
flow's own extraction (OpenRCX) in the final stage.

=============================== ============== ============== ==============
Figure                          Run 7          Run 8          Run 9
=============================== ============== ============== ==============
Setup after the tree            -25.5 ps       +8.7 ps        +8.7 ps
Hold at FF after the tree       -7.6 ps        -17.1 ps       +8.1 ps
Hold buffers, tree stage        216            not kept       332
Setup after global route        -24.3 ps       -8.7 ps        -15.5 ps
Global route overflow           0              0              0
Detailed route                  0 violations   0 violations   0 violations
Setup, extracted                -9.0 ps        -9.8 ps        -10.1 ps
Hold at FF, extracted           +2.4 ps        -20.3 ps       -20.4 ps
Setup TNS, extracted            -63.8 ps       -36.9 ps       -131.2 ps
=============================== ============== ============== ==============

Run 9's routed misses are of two kinds. The ten worst setup paths run from
``m_axis_tready`` into ``u_stream_out/out_data``, whose registers sit behind
the output data gate and are clocked at 321.7 ps against 420.8 ps at the
reference register. The port-register step did not take that gate, so the
search for the units behind a port needs mending. The hold misses at FF run
from parser registers into the line-buffer write registers, between clock
gate branches 76 ps apart.

A timing repair on the routed database (``make eco``, stages
``eco_repair`` and ``eco_route``) was tried on run 8's and run 9's routes.
Loaded from the routed database, the global router holds partial routes:
the repair stopped on them (RSZ-0074) or crashed in
``GlobalRouter::addDirtyNet``. After a fresh global route the repair ran,
buffered 13 scan ports and brought the estimates to -1.9 ps and +5.3 ps,
but the detailed router then took up every net again (1.67 million
violations in its first pass) and was stopped. The final views of run 9 are
therefore taken from the routed database without that repair.

Global routing of run 9 had no overflow on any layer, with 549,138 um of
wire, so no congestion picture was kept for it.

.. code-block:: text

   M2              651558        216846           33.28%             0 /  0 /  0
   M3              884069        267349           30.24%             0 /  0 /  0
   Total          3974611        733034           18.44%             0 /  0 /  0

Run 9's tree stage ran with four threads and every other stage with eight,
so ``make`` at its default of eight threads repeats run 9 up to its tree
stage. Detailed routing took 29 minutes with eight threads (run 9), and the GDS
was streamed with the platform's layer map. The picture is run 9.

.. image:: img/r05_route.png

Run 9 was signed off whole with ``signoff run signoff/dre.toml -j 8
--record`` (24 checks passed). Its verdict was SIGNOFF FAIL on rtl, slack,
clocks and electrical, and its figures are in ``signoff.csv``.

.. code-block:: text

   FAIL  slack   hold/func/FF: -0.020377 ns (at least 0), u_parser/input_write_column[5]$_SDFFE_PP0P_/QN to u_line_buffer/input_address[5]$_DFF_P_/D; 21 of 22293 endpoints miss
   FAIL  clocks  port_skew/func/SS/clk: 0.072669 ns (at most 0.04715), u_residual/spare_sdfhx1_0/CLK at 0.4534, mean 0.3807
   FAIL  clocks  slew/func/TT: 68.02 ps (at most 60); 10 of 10427 pins over
   FAIL  electrical  slew/func/SS: 79 pins over; worst u_line_buffer/_2797_/A1 0.4805 ns (at most 0.32)
   FAIL  electrical  port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  rtl     registers: 1775 of 10606 registers' next states differ from the RTL

Setup passed at +4.1 ps, so sign-off's extraction reads 14 ps better than
the flow's. The rtl failure comes through 172 registers that synthesis
merged with equal ones (the unit reset copies, column gate enables,
operand copies and row selects) or named after its module
(``u_sequencer.fetch_slot``). They are now listed under ``[[retimed]]``,
and the rtl check then passes alone on the same netlist.

Run 10 tried two of the fixes on run 9's placement and was stopped
without a result. With the scan ports buffered before the tree, the tree
came out differently, the east-edge registers landed 57 to 70 ps after the
mean in spite of the port-register step, and setup after the tree repair
read -13.3 ps, so that change was taken back. Started again from run 9's
tree, with the scan ports buffered and slew and hold (25 ps margin)
repaired at global route, it read -71.8 ps of setup on the global routes,
and hold repair was still on 6,680 endpoints after ten minutes. The flow
is left as it was for run 9.

Not done. No ECO route completed. Repair_design on extracted parasitics
stopped with EST-0104 and was left out, so post-route slew is not repaired.
Run 7 was signed off whole outside the project's tree as a trial; its
results led to the supply fix for the dont_touch spares and the scan port
buffers, and are not recorded.
