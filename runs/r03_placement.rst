.. ============================================================================
.. r03_placement.rst    Placement runs to the 5% goal
.. ============================================================================

=============================
R03 Placement to the 5% goal
=============================

Four placements were made at SS (0.63 V, 100 C) with scan flip-flops, clock
gates, 5% OCV and 28 ps of setup uncertainty, on ideal clocks. The goal
before routing is a worst slack no worse than -47 ps (5% of the period).

Run 1 (RTL at P = 6, ``-noabc``, ABC target 943 ps) missed by 244 ps. The
requantization multipliers and adders were mapped as ripple chains of about
30 levels, since ABC aimed at the full period without knowing clock to
output, setup, uncertainty and derate. The SE pins also missed setup by up
to 114 ps, because the flow's SDC timed ``scan_en`` at 943 ps.

Run 2 (P = 5, adder trees, ABC target 760 ps, and ``scan_en`` given five
cycles in the flow's SDC only) reached -95 ps. Its worst paths all crossed
the lane word select and the 25 x 8 multiply of the requantization unit
(R02), which the RTL then registered and split.

Run 3 met timing (+11.2 ps) but its outline of 476 rows gave 51.5%
utilization, which the floorplan check refused. Run 4 recomputed the outline
from the synthesized area and met both.

.. code-block:: text

   WNS (ps)     18.2
   TNS (ps)     0.0
    18.2  15  u_requant/x_2[2]$_DFF_P_/QN -> u_parser/state[0]$_DFF_P_/D
              u_requant > u_residual > u_line_buffer > top > u_parser
   M2   710426  244137  34.36%  0 / 0 / 0
   M3   955525  291156  30.47%  0 / 0 / 0

The runs are compared in the following table.

===== ================= ========== ========== ========== ======== ===========
Run   Change            GPL WNS    WNS        TNS        Overflow SLVT share
===== ================= ========== ========== ========== ======== ===========
1     First RTL         -352 ps    -243.6 ps  -221.7 ns  0        28.9%
2     P = 5, mapping    -183 ps    -95.3 ps   -11.5 ns   0        29.1%
3     Requant pipeline  +19.5 ps   +11.2 ps   0          0        23.3%
4     Outline 469 rows  +38.0 ps   +18.2 ps   0          0        23.5%
===== ================= ========== ========== ========== ======== ===========

Run 4 has 83,780 placed cells with 11,532 um2 of cell area in a core of
253.26 x 126.63 um. Global routing of the placed design has no overflow, and
its only hot spot is the bus band under the line-buffer macros, as planned.

.. image:: img/r03_place.png

.. image:: img/r03_congestion.png

Run 4 was synthesized with Booth encoding. Booth encoding was then left
out, since it made every 8 x 10 multiplier 38% larger and 28 ps slower on
the synthesized netlist, so the following runs start from about 10,000
fewer cells. The worst path of run 4 crosses the die from the
requantization unit to the parser, and the clock tree has not been built,
so the hold check at FF has not been made.

Run 5 is ``make ci`` on a clean clone of commit ``7d5d658``, synthesized
without Booth encoding (69,524 cells) and placed in the recomputed outline
of 454 rows. Its placed worst slack is +24.4 ps with no negative TNS, the
floorplan check passes at 53.04%, the SLVT share is 27.76% of 69,635 placed
cells, and ``signoff run --early`` passes its five checks. Global routing
was not run in that run.
