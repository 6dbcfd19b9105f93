.. ============================================================================
.. r01_array_width.rst    First synthesis and the choice of array width
.. ============================================================================

=====================================
R01 First synthesis and array width
=====================================

The full RTL was synthesized by the ORFS flow of ``flow/config.mk`` (slow
corner libraries, LVT, RVT and SLVT, empty adder map, ``-noabc``, modules
kept) to count cells per module before the array width was fixed. The RTL
was then at commit ``2c8343c`` with ``ARRAY_PIXELS`` = 6, and the P = 5 and
stock adder map runs used copies of it that differ only in that parameter
or that setting. Cell counts include clock gates and exclude the 16 macros.

The counts per module are given in the following table.

======================= ========= ========= ==================
Module                  P = 6     P = 5     P = 6, adder map
======================= ========= ========= ==================
``dre_mac_array``       37,100    31,000    37,100
``dre_requant``         33,940    34,542    30,176
``dre_window``          6,087     5,121     6,087
``dre_line_buffer``     1,830     1,830     1,699
``dre_residual``        1,094     1,094     1,077
``dre_sequencer``       1,013     1,014     871
``dre_parser``          856       856       856
Others                  1,179     1,179     1,181
Total                   81,957    75,989    76,851
Flip-flops              10,596    9,613     10,595
SLVT share              35.6%     35.5%     17.0%
======================= ========= ========= ==================

The MAC array figure is the array module plus its 8 x P ``dre_mac``
instances (723 cells each at either width).

Cause. The design is 1.44 times the plan's 57,000 cells at P = 6. The
requantization unit is more than twice its budget: each of its eight lanes
forms the 25 x 16 product as two 25 x 8 products in one stage, and the
speed mapping turns each lane into about 2,550 cells against the 1,100 that
the plan assumed. The window holds P staging words a row, which removes the
refill wait of Section 5 of the specification, and adds about 1,000 cells
at P = 6. The stock adder map saves only 6% of the cells, so the mapping is
not the main cause.

Decision. The plan sets P to the width from 5 to 8 that comes nearest 50,000
cells, which is P = 5 at 75,989 cells. The workload then measures 34.5 cycles
per output pixel (``test=workload`` at P = 5), inside the limit of 40. Every
testbench run passes at P = 5. The count stays under the locked ceiling of
100,000 cells.

Open. The SLVT share of the synthesized netlist is 35.5%, above the
specification's 32%. The placement stages must bring it under the limit, by
leaving SLVT out of the mapping and using it only where repair needs it.
