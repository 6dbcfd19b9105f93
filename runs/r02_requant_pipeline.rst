.. ============================================================================
.. r02_requant_pipeline.rst    Requantization paths after the first placement
.. ============================================================================

==============================================
R02 Requantization paths after first placement
==============================================

The first placements of the full design (at P = 6 and then at P = 5, RTL of
commit ``99a6d07``) failed setup at SS inside the requantization unit and
nowhere else by more than a few picoseconds. The placed report of the P = 5
run read as follows.

.. code-block:: text

   WNS (ps)     -95.3
   TNS (ps)     -11470.8
   -95.3  27  u_requant/layer[2]$_DFF_P_/QN -> u_requant/g_stage_2[0].high[31]$_DFF_P_/D
   -92.0  28  u_requant/layer[2]$_DFF_P_/QN -> u_requant/g_stage_2[5].high[32]$_DFF_P_/D

Cause. Every failing path started at the local copy of the pass layer,
which selects the bias, multiplier and shift words of the lane through an
AND-OR of three words (about 440 ps with its buffers at global placement),
and then ran through a 25 x 8 multiply in the same stage. Yosys also mapped
the multi-operand sums of the multiply as ripple chains.

Fix. The lane words are now selected once a pass into a clock-gated
register group, loaded one cycle after the layer changes or a word is
copied in, and at least 20 cycles before the first column of the pass
reaches the bias stage. The 25 x 16 product is built as carry-save rows
(one row a multiplier bit, six levels of three-to-two compression) into a
sum and a carry word, and the next stage does the single 42-bit add. An RTL
assertion checks that the lane words never reload while a column is in the
lanes.

The worst register-to-register slack of the synthesized netlist at SS,
without wires, is given in the following table (flow settings of
``flow/config.mk`` at that time).

=================== ========== ==========
Unit                Before     After
=================== ========== ==========
``u_requant``       -15.4 ps   +230.7 ps
``u_mac_array``     +191.9 ps  +191.9 ps
``u_sequencer``     +199.9 ps  +304.4 ps
``u_parser``        +309.2 ps  +352.9 ps
Cells (total)       86,292     79,629
Cells (requant)     34,815     28,176
=================== ========== ==========

The workload moves from 34.50 to 34.53 cycles per output pixel, since each
pass ends one cycle later. Bench, coverage and mutants pass on the new RTL.
Gate-level simulation and equivalence were not run for this change.
