.. ============================================================================
.. interface.rst    DRE ports, packets, registers and ordering rules
.. ============================================================================

=====================
DRE interface
=====================

1 Overview
==========

The detail restoration engine (DRE) takes configuration and luma rows on one
64-bit AXI4-Stream input and returns restored luma, six pixels a beat, on one
64-bit AXI4-Stream output. All ports are synchronous to the rising edge of
``clk``. There is no register bus, so every piece of software state arrives as
a packet on the input stream and is described here by the packet that sets it.

The network is a fixed four-layer 3x3 convolution on the luma plane (1 to 8,
8 to 8, 8 to 8 and 8 to 1 channels). Its arithmetic is defined exactly in
Section 6, and the reference model follows that section bit for bit.

2 Ports
=======

The ports are listed in the following table. Budgets are the external input
and output delays against the clock.

===================== ===== ===== ====== ====================================
Port                  Dir   Width Edge   Function
===================== ===== ===== ====== ====================================
``clk``               in    1     south  Functional and scan shift clock
``rst_n``             in    1     south  Synchronous reset, active low
``scan_en``           in    1     south  Scan shift enable, 0 in function
``scan_in``           in    8     south  Scan chain inputs
``scan_out``          out   8     south  Scan chain outputs
``s_axis_tdata``      in    64    west   Input beat
``s_axis_tvalid``     in    1     west   Input beat valid
``s_axis_tlast``      in    1     west   Last beat of a packet
``s_axis_tready``     out   1     west   Input beat accepted
``m_axis_tdata``      out   64    east   Six restored pixels
``m_axis_tvalid``     out   1     east   Output beat valid
``m_axis_tlast``      out   1     east   Last beat of an output row
``m_axis_tuser``      out   1     east   First beat of a stripe
``m_axis_tready``     in    1     east   Output beat accepted
===================== ===== ===== ====== ====================================

A beat is transferred at a rising edge of ``clk`` at which both TVALID and
TREADY are high. Both streams keep the AXI4-Stream rules: once the DRE raises
``m_axis_tvalid`` it holds it, and holds ``m_axis_tdata``, ``m_axis_tlast``
and ``m_axis_tuser`` unchanged, until the beat is transferred or a reset
drops it (Section 9). The DRE may lower ``s_axis_tready`` at any time, and
never depends on ``s_axis_tvalid`` to raise it.

``scan_en`` must be 0 in functional operation. With ``scan_en`` at 1 every
flip-flop of the block shifts, ``scan_in[i]`` feeding chain ``i`` and chain
``i`` driving ``scan_out[i]``. The chains invert between flip-flops, so a
pattern must be computed for the chain and not only shifted. ``scan_out`` is
driven low in the RTL and carries the chains only in the netlist. After a
shift the registers hold scan data, and the block must be reset before
functional use.

3 Input packets
===============

3.1 Header
----------

Every packet starts with a header beat. Bits 63:56 of the header hold the
tag, and the packet ends with the beat that has ``s_axis_tlast`` set, which
may be the header itself. The tags are given in the following table.

======== ======== ============================================================
Tag      Name     Payload
======== ======== ============================================================
``0x01`` GEOMETRY None. Ends the current stripe and sets the next one
``0x02`` SCALES   Up to 25 requantization words of the next set
``0x03`` WEIGHTS  Weight words of the next set from a start address
``0x04`` ROW      One input row of luma
======== ======== ============================================================

A packet with any other tag is consumed up to its TLAST beat and has no
effect. A packet's beats after the ones that its type uses are consumed and
dropped up to TLAST. After a reset the first beat accepted is taken as a
header, whatever came before it. Bits of a header or payload word that this
section does not assign to a field are ignored.

3.2 GEOMETRY
------------

The GEOMETRY header fields are listed in the following table. Bits that are
not listed should be written as 0.

========= ============== =====================================================
Bits      Field          Meaning
========= ============== =====================================================
63:56     tag            ``0x01``
49:40     white level    Reserved. Software writes 0, and the design ignores it
32        frame start    The stripe is the first of a frame
29:16     input rows     Rows of the stripe, ``H_in``, valid from 9 to 16383
4:0       output width   Output beats a row, ``N``, valid from 1 to 20
========= ============== =====================================================

The output width is ``W_out = 6 N`` pixels and the input width is
``W_in = W_out + 8`` columns, so the widest stripe has 128 input and 120
output columns. A stripe gives ``H_in - 8`` output rows.

A GEOMETRY packet acts on its header beat and ends the current stripe. The
DRE finishes every output row
of that stripe whose nine input rows have all arrived, and the new geometry
takes effect once the last beat of those rows has been transferred on the
output stream. Until then, and until the bank swap of Section 3.3 is done, the
DRE accepts no further input beat. Any beats of the GEOMETRY packet after its
header are then dropped up to TLAST. A stripe that ends early simply gives
fewer output rows. Rows of the stripe that have not arrived are never
computed.

A GEOMETRY packet with an output width outside 1 to 20, or with fewer than 9
input rows, also ends the current stripe but loads no geometry, and its frame
start bit is ignored. Like a valid one, it holds the input until the last
output beat of the ending stripe has left. Every ROW packet is then dropped
until a valid GEOMETRY packet has taken effect.

3.3 Weight sets and bank swap
-----------------------------

Two banks each hold one set of 162 weight words and 25 requantization words.
The active set is the one that the layers read. The next set is the one that
WEIGHTS and SCALES packets write, and those packets never change the active
set. A write changes only the words it carries, so the next set starts from
whatever its bank already holds, which after a swap is the previously active
set.

A SCALES packet completes the next set when its TLAST beat is accepted, if it
carried at least 25 payload words. Writes to a set that is already complete
are allowed and keep it complete.

When a valid GEOMETRY with the frame start bit takes effect and the next set
is complete, the banks swap: the next set becomes the active set, the 25
requantization words are copied from it into registers, and the other bank
becomes the next set, not complete. Without a complete next set a frame start
keeps the active set. A GEOMETRY without the frame start bit never swaps.

No set is active after reset. While no set is active every ROW packet is
dropped.

3.4 SCALES
----------

Payload word ``k`` (``k`` from 0) of a SCALES packet is requantization word
``k`` of the next set. Words beyond 25 are dropped. Word 0 to 7 serve the
output channels 0 to 7 of L1, words 8 to 15 those of L2, words 16 to 23 those
of L3, and word 24 the single output channel of L4. The fields of a
requantization word are given in the following table.

======= ============ =========================================================
Bits    Field        Meaning
======= ============ =========================================================
48      relu         L4 only: apply ReLU to the residual. Ignored in L1 to L3
44:40   shift        Right shift ``s``, 0 to 31, with rounding
39:24   multiplier   Unsigned multiplier ``m``
23:0    bias         Signed bias ``b``, two's complement
======= ============ =========================================================

3.5 WEIGHTS
-----------

Bits 7:0 of the WEIGHTS header hold the start address ``a``. Payload word
``k`` is written to weight address ``a + k`` of the next set. Words whose
address is 162 or more are dropped. A weight word holds eight signed INT8
weights, byte ``j`` in bits ``8j+7:8j``. The address map is given in the
following table, where ``t = 3 ky + kx`` is the tap, ``ky`` the kernel row
counted from the top and ``kx`` the kernel column counted from the left.

========== ===================== ===========================================
Address    Word                  Byte ``j``
========== ===================== ===========================================
0 to 8     L1 tap ``t``          Weight of output channel ``j``
9 to 80    L2 ``9 + 9 ci + t``   Weight of input channel ``ci`` to output ``j``
81 to 152  L3 ``81 + 9 ci + t``  Weight of input channel ``ci`` to output ``j``
153 to 161 L4 ``153 + t``        Weight of input channel ``j``
========== ===================== ===========================================

3.6 ROW
-------

A ROW packet carries one input row of ``W_in`` luma pixels in
``ceil(W_in / 6)`` payload beats. Pixel ``k`` of a beat, ``k`` from 0 to 5,
is in bits ``10k+9:10k`` and is column ``6j + k`` of the row, where ``j`` is
the beat's index in the payload. Bits 63:60 and pixels at column ``W_in`` or
beyond are ignored.

The rows of a stripe are numbered from 0 in order of arrival. A ROW whose
TLAST comes before its last payload beat is completed with zero pixels. Beats
after the last payload beat are dropped up to TLAST. A ROW is dropped whole
when no geometry is loaded, when no set is active, or when the stripe has
already received ``H_in`` rows.

4 Output stream
===============

Output row ``y`` of a stripe holds ``W_out`` restored pixels in ``N`` beats.
Pixel ``k`` of beat ``j`` is column ``6j + k`` of the row, in bits
``10k+9:10k``. Bits 63:60 are 0. ``m_axis_tlast`` is set on the last beat of
every output row, and ``m_axis_tuser`` on the first beat of output row 0 of
every stripe. Rows leave in order. A beat leaves as soon as its six pixels
are computed, and every output row that is started is finished, also when
its stripe is ended early by a GEOMETRY packet. A reset cuts the output row
in progress, without its TLAST.

5 Processing order
==================

Layers run depth first. When input row ``r`` of a stripe has been written,
the DRE runs the schedule of row ``r``: L1 row ``r-2``, L2 row ``r-4``, L3
row ``r-6`` and L4 row ``r-8``, each where its row number is not negative.
L4 row ``r-8`` gives output row ``r-8``. A later layer starts only after the
earlier layer of the same schedule has written its whole row.

Input row ``r`` is written only after the schedule of row ``r-2`` is
finished. A schedule is finished when its L4 row, if it has one, has been
added to the skip luma, so every luma and skip pixel that it reads has been
read. This holds from the first rows of a stripe. The luma memory takes one
column a cycle, so a ROW payload beat also holds the input for about six
cycles while its pixels are written.

The luma and skip memories are never written and read at the same word in
the same cycle. Where the input row's write meets a read of the same column,
the write waits one cycle.

For stripes of ``N = 20``, with both streams at full rate, the sustained
throughput is at most 40 cycles per output pixel. The built array, five
pixels across, gives 34.5 in the workload run of the testbench. Every
narrower stripe takes more cycles a pixel, up to 71.2 at ``N = 1``, and a
stripe of ``N`` up to 5 takes more than 40 (``scripts/throughput.py``, on
the same workload). Throughput is measured between the first beats of two
output rows at least 8 rows apart in a steady stripe, divided by the pixels
of the rows between them.

6 Arithmetic
============

Let ``A0[y][x]`` be the 10-bit unsigned luma of input row ``y``, column
``x``, of a stripe. Layer ``l``, from 1 to 4, gives
``A_l[y][x][o]`` for ``0 <= y < H_in - 2l`` and ``0 <= x < W_in - 2l``. Its
accumulator is the exact sum

``acc = sum over ky, kx in 0..2 and input channel ci of A_{l-1}[y+ky][x+kx][ci] * w``

where ``w`` is the weight of Section 3.5 for tap ``t = 3 ky + kx``, input
channel ``ci`` and output channel ``o`` (L1 has the single input channel 0,
L4 the single output channel 0). The sum always fits 24 signed bits.

With the requantization word ``(b, m, s, relu)`` of the output channel:

1. ``p = (acc + b) * m``, exactly.
2. ``r = floor((p + 2^(s-1)) / 2^s)`` for ``s > 0``, and ``r = p`` for
   ``s = 0``.
3. ``r`` is saturated to -128 to 127.
4. L1 to L3 set negative ``r`` to 0. L4 does so only when ``relu`` is 1.

``A_l[y][x][o] = r``, so every activation into L2 to L4 is 0 to 127, and
``A_4`` is the signed residual. Output pixel ``x`` of output row ``y`` is
``A0[y+4][x+4] + A_4[y][x][0]``, saturated to 0 and 1023.

7 Software state
================

The state that packets set is held in the registers below. Each is cleared
by reset, except where the table says otherwise.

======================= ====================== ===============================
Register                Set by                 Reset value
======================= ====================== ===============================
Geometry (N, H_in)      GEOMETRY taking effect None loaded
Pending geometry        GEOMETRY header        None
Row count               ROW written            0
Active set valid        Bank swap              0
Next set complete       SCALES with 25 words   0
Bank select             Bank swap              Bank 0 next, bank 1 active
Requantization words    Bank swap              Not reset (25 x 64 bits)
Weight banks            WEIGHTS, SCALES        Not reset (macro contents)
======================= ====================== ===============================

8 Requests on one resource
==========================

The outcome wherever two requests meet on one resource is given in the
following table.

============================================ =================================
Case                                         Outcome
============================================ =================================
WEIGHTS or SCALES while a stripe runs        Written to the next set. The
                                             active set and the running stripe
                                             are unchanged
GEOMETRY while a stripe runs                 Rows already received finish and
                                             leave first. Input stalls until
                                             they have left and any bank swap
                                             is done (Section 3.2)
Frame start GEOMETRY with a complete set,    The packets behind the GEOMETRY
followed at once by WEIGHTS of a later set   wait until the swap is done, so
                                             they write the other bank
Input row write against an unfinished        The write waits (Section 5)
schedule
Input row write against a luma or skip read  The write waits one cycle
of the same column
``m_axis_tready`` low                        Output holds. Once the output
                                             buffer is full the array stalls,
                                             then the input
Reset in mid-traffic                         See Section 9
============================================ =================================

9 Reset
=======

``rst_n`` is sampled on every rising edge of ``clk``. Let edge ``n`` be the
first that samples it low and edge ``m`` the first that samples it high
again. ``s_axis_tready`` and ``m_axis_tvalid`` are 0 after every edge from
``n`` to ``m + 2``, so no beat is transferred at edges ``n + 1`` to
``m + 3``. A beat offered in that time is not taken, and the beat on the
output is dropped unless it is transferred at edge ``n``. Every control
register holds its reset value after every edge from ``n + 3`` to ``m + 2``.
If ``rst_n`` stays high, ``s_axis_tready`` is 1 after edge ``m + 3``, so a
beat offered in the first cycle after the reset ends is transferred at edge
``m + 4``. ``m_axis_tvalid`` stays 0 until there is output.

A WEIGHTS or SCALES word whose beat is transferred at edge ``n`` may or may
not be written. So may an earlier word whose beat still waits in the input
behind a ROW packet at edge ``n``, because the reset drops the beats that
wait there.

Reset clears the control state (Section 7): packets in progress, the
geometry, the schedule, the output buffer and the set flags. It leaves the
weight banks, the line buffers, the requantization registers and other
datapath registers as they were. Bank 0, the next set after a reset, keeps
its words, so a SCALES packet of 25 words completes it as Section 3.3 gives.
The line buffers and the datapath registers are not visible before they have
been written again. After a reset a set must be completed and a GEOMETRY
with the frame start bit must take effect before any output is given.
