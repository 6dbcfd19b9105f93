.. ============================================================================
.. integration.rst    Integration notes for the ISP
.. ============================================================================

======================
DRE integration notes
======================

1 Block
=======

The DRE is one flat hard block, ``dre``, with a single clock ``clk`` at
1.06 GHz. Its input stream comes from the denoise stage on the west edge and
its output stream goes to tone mapping through the ISP's stream crossbar on
the east edge. Clock, reset and scan pins are on the south edge. Supplies
are ``VDD`` and ``VSS``, fed from the block's M9 straps. Signal routing
inside the block uses M1 to M7, so the SoC may route over it on M8 and M9
only where the power grid allows.

2 Hand-off views
================

``make handoff`` builds the views below from the routed database. None of
them is committed. The views of run 9 (RTL of commit ``b8aa56c``) exist but
are not signed off: its whole sign-off run failed on hold at FF, clock
slew, one scan-out register's clock and signal slew, as listed in the
sign-off pending list.

================ ============================================================
View             Content
================ ============================================================
GDS              Layout of the block, streamed with the platform's layer map
LEF              Abstract with pins, obstructions and the M9 supply straps
Liberty          Timing model of the block at SS and at FF, each written in
                 a session of its own
Netlist          Final Verilog netlist with scan and spare cells
SPEF             Parasitics of the final layout
SDC              ``constraints/dre_func.sdc`` and ``dre_shift.sdc``
Pin order        Pins by edge in the order of the layout
================ ============================================================

3 Timing at the boundary
========================

The port budgets are those of the specification, measured from the mean
clock arrival at the block's registers, so the SoC must balance its clock
to that mean, which is 381 ps after the ``clk`` pin at SS in run 9. The
block leaves 490 ps inside for the west inputs, 302 ps for the east outputs
and 443 ps for reset and scan. Every stream output is driven straight from
a register near its edge, and every stream input reaches only the D inputs
of registers, never a clock gate enable. In run 9 the ``scan_out`` pins are
still driven straight from the last flip-flop of their chains, without a
port buffer.

4 Reset and start-up
====================

``rst_n`` is synchronous and acts three cycles after it is sampled. It
needs no synchronizer in the block, so the SoC must deliver it synchronous
to ``clk``. After reset no weight set is active and no geometry is loaded.
Software must send the WEIGHTS and SCALES packets of a set, then a GEOMETRY
packet with the frame start bit, before the first ROW packet. The full
sequence and every field are in *DRE interface*.

5 Test
======

``scan_en`` at 1 shifts 8 chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. The chains have equal length to within one flip-flop and
invert between flip-flops, since SDFH has only an inverted output. Every
clock gate is transparent while ``scan_en`` is 1. The shift mode is timed
at 5.0 ns.

6 Spare cells and the late change
=================================

Two pools of spare cells lie by the parser and by the residual unit. Their
flip-flops are on the scan chains with D tied low, so a late change that
uses them keeps the chain lengths. The programmable white level of the
specification's Section 11 will be made as such a change.
