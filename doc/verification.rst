.. ============================================================================
.. verification.rst    DRE testbench, model and functional results
.. ============================================================================

=====================
DRE verification
=====================

1 Reference model and cases
===========================

The reference model (``model/dre_model.py``) follows the arithmetic and
packet rules of *DRE interface* bit for bit. It works at transaction level:
it takes the accepted input beats and the resets, and returns the output
beats with their TLAST and TUSER. ``model/gen_cases.py`` first checks the
model against hand-computed requantization values (rounding of negative
values, saturation, ReLU, a shift of 0), an identity network that must give
twice the luma, the clamps at 0 and 1023, and a whole-stripe form of the
model. It then writes every case from a fixed seed into ``tests/cases/`` as
input lines (beats, idle cycles, waits and resets) and expected output
beats. ``make cases`` regenerates them and fails if any committed case
differs.

2 Testbench
===========

The testbench (``tb/dre_tb.sv``) reads one case and drives the input stream
with the gaps that the case asks for, and ``m_axis_tready`` with random and
scripted stalls seeded by ``+seed``. It checks the following:

- every output beat (tdata, tlast, tuser), in order, against the model
- the AXI4-Stream hold rule on the output, under which ``m_axis_tvalid``
  may fall from edge n of a reset on, and which is not applied from the
  start of a scan shift to the end of the reset after it
- after each valid GEOMETRY, that no input beat is accepted before the
  previous stripe's output has left
- the reset rule of the interface at every reset, power-up included, in
  every run. ``s_axis_tready`` and ``m_axis_tvalid`` must be 0 after every
  edge from n to m + 2, and a beat offered as the reset ends must be
  transferred at edge m + 4
- output before a mid-traffic reset as an in-order prefix of the model's
- 3,000 quiet cycles at the end with no further output
- two watchdogs, on total cycles and on cycles without a transfer

The RTL adds assertions of its own: no line-buffer write address reaches the
width of what it writes, and the input row write never meets a read of the
same luma or skip word in one cycle. They are held off from the first cycle
of a scan shift until a reset has acted.

The runs are listed in the following table.

=================== =========================================================
Run                 Content
=================== =========================================================
``workload``        Two full-width stripes of 19 and 28 rows at full rate
                    with a random set and nonzero pad pixels. Prints
                    ``FIGURE cycles_per_pixel`` and requires both stripe
                    heights to agree within 1%
``stall``           Random output gaps and stalls of 5,000 to 9,000 cycles
                    at row starts and at the end of a schedule
``gaps``            Random input gaps inside packets, a 2,500-cycle gap in
                    a ROW, extreme requantization words
``stripes``         A two-stripe frame with no input gaps (every row
                    compared), two minimum stripes of one beat and 9 rows,
                    and a stripe of 26 columns whose rows hold back their
                    last beat 16 to 39 cycles, so that in one row the write
                    of the last column waits for an L1 read of that column
``frames``          A set written during a stripe, frame start with and
                    without a new set, a partial WEIGHTS packet right behind
                    a frame-start GEOMETRY, a short SCALES, L4 ReLU
``reset``           Reset in mid-traffic, reset while an output beat waits,
                    reset after a swap with the input idle, then the reset
                    phases
``resets``          Ten resets swept across one row's schedule, one inside
                    SCALES and one while a GEOMETRY waits on a stalled
                    output, then the reset phases
``malformed``       Rows before configuration, unknown tags, overlong and
                    short packets, invalid geometries, ``H_in`` = 16383
``random_a``, ``b`` Random packets, widths 1 to 20, short and long rows,
                    random resets
``random_c``        As above with 40% gaps on both streams
=================== =========================================================

The reset phases follow the case's own traffic and its 3,000 quiet cycles in
``reset`` and ``resets``. After a reset of 1 to 4 cycles they replay the
case's last set and frame start stripe, each time cut by a planned reset,
and the output of each cut stripe is compared as an in-order prefix. The
whole stripe is replayed and compared once more after the last reset. A
run fails when a planned reset does not meet its trigger within 20,000
cycles, or when a reset planned on a waiting output beat finds none. The
phases are listed in the following table.

=============== ==============================================================
Phase           Content
=============== ==============================================================
Port            Five resets with ten WEIGHTS and SCALES sets offered behind
                the rows and no random gaps. ``rst_n`` is low for 2 to 5
                cycles while an output beat waits and an input beat is
                taken, for 2 to 5 cycles while output beats leave back to
                back, for one cycle 750 to 1,000 cycles after the output
                hold starts, and as 0, 1, 0 with ``rst_n`` low again at
                m + 1 and at m + 2 or m + 3
Scan            40 shifts of 300 cycles with random ``scan_in``, ``rst_n``
                high and ``s_axis_tvalid`` and ``m_axis_tready`` at 0, each
                followed after 0 to 3 cycles by a reset of 1 to 4 cycles.
                Thirty start 0 to 479 cycles after the GEOMETRY is taken,
                16 cycles apart, and ten anywhere in the stripe
=============== ==============================================================

3 Results
=========

The results of ``signoff run signoff/dre.toml --only
lock,design,bench,coverage,mutants`` at commit ``ecabe35`` (P = 5, the
frozen RTL with the reset repair of the stream ports and this testbench)
are given in the following table. The same figures came out of the whole
sign-off run of run 27, and of commit ``b8aa56c`` with the testbench before
the port rule and the reset phases.

=============== ==============================================================
Check           Result
=============== ==============================================================
bench           11 of 11 runs pass, 34.53 cycles per output pixel
coverage        100% of lines, 100% of branches
mutants         Pass. 28 of 30 over all modules and 17 of 20 in control
                logic caught
=============== ==============================================================

The five surviving mutants are listed in the following table. Each one only
changes power or logic whose effect no output can show, so no test can
catch it. They are kept as listed misses, and the design is left as it is.

===== ============================================ =============================================
No.   Mutant                                       Why no output changes
===== ============================================ =============================================
11    Active weight bank enabled in every cycle    Its extra reads are never used, and the active
                                                   bank is never written
20    Window fetch continues past the layer width  The extra columns feed only output columns past
                                                   the width, which are never written
98    Window reset held off                        Its three-stage fill pipeline empties during
                                                   the three cycles of the reset itself
101   Every requantization lane active in L4       Only lane 0 is written in L4
111   Pass end decoded outside the drain state     Its conditions are true only in that state
===== ============================================ =============================================

The RTL checks are held off from a scan shift until a reset has acted, but
not from power-up. A Verilator run of the RTL from a random start (seed
12) fails the requantization lane check at time 0 in every run, before the
first reset has acted. The RTL runs of sign-off pass, and the gate-level
runs carry no RTL checks. It is a listed weakness of the checks, not of the
design.

The netlist checks of the whole sign-off run of run 13 and the project's
own scripts on its final netlist are given in the following table.

=============================== ==============================================
Check                           Result (run 13)
=============================== ==============================================
gatesim                         22 of 22 runs pass on the synthesized and
                                final netlists, from three random starts
                                and from all ones
equiv                           Final netlist equal to the synthesized one
                                with ``scan_en`` low
rtl                             Passes with the merged groups listed under
                                ``[[retimed]]``, where 1,367 of 33,966
                                points rest on random cycles
Scan shift (own)                8 chains of 1,303 or 1,304 flip-flops traced
                                and shifted, pass
Four-state reset (own, Icarus)  No control output unknown after reset on the
                                final netlist, pass
=============================== ==============================================

The rtl check pairs the copies of a register that synthesis merged only
among the registers listed under ``[[retimed]]``, so each merged group is
listed whole with its kept flip-flop. The 1,367 points behind them (mostly
the products and accumulators of array columns 1 to 4) rest on random
cycles, and four bits (``u_requant.g_stage_3[2].stored[41:40]`` and
``g_stage_3[4].stored[41:40]`` in run 13) never changed in those cycles, so
the proof is not complete. The RTL keeps one
reset copy for each unit and one select copy for each column to keep the
fan-out local, and synthesis merges them all.

The white level change is verified on its patched RTL through
``signoff/dre_eco.toml``. The bench's twelfth run, ``test=white``, drives
levels of 0, 1, 600 and 1023, a stripe at 1023 whose last row is held by a
3,000-cycle output stall with the next GEOMETRY at 600 right behind its
last ROW, a reset between a GEOMETRY header and its application, and an
access in the first cycle after reset. Its other eleven runs are the frozen
cases with the field at 0. All twelve pass, coverage is 100% of lines and
branches, and mutants score 28 of 30 and 17 of 20 in control logic.

A second draw of mutants (``--seed 2``) left survivors in frozen logic on
both RTLs. The draw on the patched RTL takes the row end change twice (No.
30 among all modules and No. 109 in control logic), and the draw on the
frozen RTL once (No. 29). The held-back last beats of ``stripes`` were added
for it, because no earlier run made the write of a row's last column wait.
They add about 16,000 cycles to that run, and all runs of the seed 2 draw on
the frozen RTL took 5.0 s of simulation together, against 3.9 s before.
The scores of ``signoff run --only lock,design,bench,coverage,mutants``
before the change (commit ``74ea7d3``) and after it (commit ``4c09351``)
are given in the following table, as caught among all modules and in
control logic.

=============== ============ ====================== ======================
Draw            RTL          Before                 After
=============== ============ ====================== ======================
Default         Frozen       28 of 30, 17 of 20     28 of 30, 17 of 20
Seed 2          Frozen       28 of 30, 17 of 20     29 of 30, 17 of 20
Seed 2          Patched      28 of 30, 16 of 20     29 of 30, 17 of 20
=============== ============ ====================== ======================

The survivors of the second draw are listed in the following table. The row
end change is now caught. The other four change nothing that an output can
show, for the reasons given, so they are kept as listed misses.

===== ============================================ =============================================
No.   Mutant                                       Result
===== ============================================ =============================================
29    Row end decoded from the column alone        Caught by ``stripes``. The row ends while the
                                                   write of its last column waits, so that column
                                                   keeps an older row's luma
6     Bit 7 of channel 3 forced into the fifth     The channel byte is used only in L2 and L3,
      pixel column's L2 and L3 operand             where every byte that reaches a written pixel
                                                   is an activation of 0 to 127. Columns past the
                                                   layer width feed only pixels that are never
                                                   written
96    Lane words loaded in every cycle but the     Every extra load takes the words already held.
      one after a layer change                     The new layer's words arrive one cycle later,
                                                   and the first column of a pass needs them
                                                   P + 14 cycles after that at the earliest
99    Window fetch started for the schedules of    Those schedules run no layer. The fetched
      rows 0 and 1                                 columns reach only the staging registers, which
                                                   the first L1 pass fills again before its first
                                                   tap. The fetch starts the cycle after a row is
                                                   written, so the next row writes each column
                                                   one cycle after its read at the earliest, and
                                                   never waits
104   ``packet_more`` loaded in every cycle, not   It is read only while a GEOMETRY waits for its
      only from a header                           stripe end or bank swap. The input register
                                                   then still holds that GEOMETRY header, because
                                                   ``s_axis_tready`` falls right after it and the
                                                   register loads only while ready or its skid
                                                   entry is set. Only ``scan_en`` at 1 opens that
                                                   register's clock gate otherwise
===== ============================================ =============================================

The start of frame change is verified on its patched RTL through
``signoff/dre_metal.toml``, whose twelve runs read the level's own cases in
``tests/cases/metal/`` (``+metal``). The patched model sets TUSER only on a
stripe whose valid GEOMETRY had the frame start bit. The new scenarios sit
in existing runs: ``stripes`` sends a frame of three stripes with the bit on
the first alone, ``frames`` a frame start GEOMETRY with no complete next set
(TUSER 1 without a swap), ``malformed`` an invalid frame start GEOMETRY
followed by a valid one without the bit (TUSER 0), and ``reset`` a reset in
mid-stripe followed by a complete set, a frame start stripe and a stripe
without the bit. All twelve runs pass, coverage is 100% of lines and
branches, and mutants score 28 of 30 and 17 of 20 in control logic, with
the survivors of the white level. The default draw takes no mutant of the
new logic. Of such mutants tried by hand, the old rule, a flag stuck at 1,
a flag never cleared and a flag loaded at the header or only at a swap are
each caught by several runs. A flag whose reset is lost or whose load omits
``pending_valid`` passes every run. Neither can be seen at a port, because
every output after a reset or after an invalid GEOMETRY follows a valid
frame start GEOMETRY, which loads the flag. The RTL loads the flag as 0 at
an invalid GEOMETRY, where the model keeps it, and no output shows the
difference for the same reason.

