.. ============================================================================
.. README.rst    Table of layout runs
.. ============================================================================

==========
DRE runs
==========

Every layout run that decided something is listed in the following table,
with its record. Slack is at SS with 5% OCV and 28 ps of setup uncertainty.
A dash means that the run did not reach the stage that gives the figure.
The RTL column gives the commit of the RTL. Run 5 is ``make ci`` on a clean
clone of commit ``7d5d658`` with four threads, without Booth encoding and in
the 454-row outline. Runs 7 to 9 were routed; their slack is the flow's own
extraction, and run 9 was signed off whole (``signoff.csv``), where setup
read +4.1 ps and hold at FF -20.4 ps. Runs 12 and 13 were signed off
whole, and run 13 gives SIGNOFF PASS (setup +24.1 ps, hold at FF +6.2 ps by
sign-off's extraction). The row ECO is the white level ECO on run 13's
database, signed off whole as a trial. Run 14 is the first release run, a clean
``make signoff`` of both databases, and 14E its ECO. Run 15 (and 15E)
repeats it as one uninterrupted ``make signoff`` from a fresh clone of
``72685b2`` on an empty machine, and gave the same figures. Run 16 (and
16E) is the release run of release 1.1 on a replaced machine, with the ECO
routed against the held wires of the untouched nets. Run 17 (and 17E)
repeats it as one uninterrupted ``make signoff`` from a fresh clone of
``d4e98cd``; its frozen database is the first rebuild's of record r10, not
run 16's (record r11). Run 18 (and 18E) is the first build of the BUFx6f
clock tree with tree-ordered scan chains, signed off whole, which fails
only the new power goals, and run 19 its second attempt with BUFx4 leaves,
stopped at global route (record r12). Run 19 was later built whole in a
fresh clone and its frozen database signed off, where setup failed (record
r13). Runs 20 and 20c are the third attempt at the power goal, stopped at
the tree stage and at global route since hold repair did not close, and run
21 (and 21E) is the release run of release 1.2, one ``make signoff`` in a
fresh clone, giving SIGNOFF OPEN on both databases with only the power goal
open (record r13). Run 22 (and 22E) is the release run of release 1.3,
with the power recovery stage and the repeatable routed repair: the last
``make signoff`` of a clone (build 22c) that had built the stages up to
the routed database from an empty ``build/`` at release 1.2's flow, whose
inputs those stages share (record r14). Run 23 (and 23E) repeats release
1.3 as one uninterrupted ``make signoff`` from a fresh clone of the tagged
commit ``6d018c1`` with an empty ``build/``, and gave run 22's databases
byte for byte (record r15). Run 24M is the metal-only start of frame
change on run 23's white level database, signed off whole, after three
builds of the stage and a second route attempt for corner spacing
(record r16). Run 25 (with 25E and 25M) is the release run of release 1.4,
one ``make signoff`` of all three levels from a fresh clone of
``10f1bce`` with an empty ``build/``, and gave run 23's frozen and white
level databases and run 24M's start of frame database byte for byte
(record r17). Runs 26a, 26b and 26 are the derivative in the 3:2 slot
(``dre_compact``): two density settings judged at global route, and the
third setting, with M7 straps at half the pitch, signed off whole, which
fails only the port register clock offset and the missing record row
(record r18). Run 27 (with 27E, 27M and 27C) lays out the four levels
again from the RTL with the stream ports closed in reset, from a fresh
clone with an empty ``build/``: the frozen and white level databases fail
only hold on three output data registers, the start of frame route did not
come clean in three attempts, and the derivative fails one signal slew.
Run 28 is run 27's frozen build continued through the hold branch stage,
whose first sign-off failed only the stale pending row of its slack check
and whose second passes. Runs 28E and 28M are the white level ECO and the
start of frame change built on it, both signed off, and 28C the derivative
continued through the same stage, open on its two listed items. Run 29C
is run 28C's derivative taken through the power recovery again with its
slew bar, open only on its record row. Run 30 is a second build of the
released chain from an empty ``build/``, not signed off, whose stage
databases equal runs 28, 28E and 28M byte for byte (record r19). The cell areas of
runs 9 on are sign-off's, and so is the slack of rows ECO and 14 on.

===== ========= ============ ========== ========== ======== ======== ===== =========== ======
Run   RTL       Stage        WNS        TNS        Hold     Overflow DRC   Cell area   Record
===== ========= ============ ========== ========== ======== ======== ===== =========== ======
1     2c8343c   Placement    -243.6 ps  -221.7 ns  --       0        --    12,576 um2  r03
2     99a6d07   Placement    -95.3 ps   -11.5 ns   --       0        --    12,533 um2  r03
3     4fa153b   Placement    +11.2 ps   0          --       0        --    11,562 um2  r03
4     4fa153b   Placement    +18.2 ps   0          --       0        --    11,532 um2  r03
5     4fa153b   Placement    +24.4 ps   0          --       --       --    10,541 um2  r03
6     4fa153b   Global route -42.3 ps   -0.14 ns   -4.0 ps  0        --    --          r04
7     4fa153b   GDS          -9.0 ps    -0.06 ns   +2.4 ps  0        0     --          r05
8     b8aa56c   Routed       -9.8 ps    -0.04 ns   -20.3 ps 0        0     --          r05
9     b8aa56c   GDS          -10.1 ps   -0.13 ns   -20.4 ps 0        0     11,351 um2  r05
10    b8aa56c   Global route -71.8 ps   -1.60 ns   -13.1 ps 0        --    --          r05
11    b8aa56c   Global route +5.2 ps    0          +15.0 ps 0        --    --          r06
12    b8aa56c   GDS          +9.9 ps    0          +9.5 ps  0        0     11,364 um2  r06
13    b8aa56c   GDS          +12.3 ps   0          +6.2 ps  0        0     11,366 um2  r06
ECO   patch     GDS          +15.0 ps   0          +1.5 ps  0        0     11,379 um2  r07
14    b8aa56c   GDS          +25.3 ps   0          +5.4 ps  0        0     11,366 um2  r08
14E   patch     GDS          +15.0 ps   0          +5.1 ps  0        0     11,380 um2  r08
15    b8aa56c   GDS          +25.3 ps   0          +5.4 ps  0        0     11,366 um2  r09
15E   patch     GDS          +15.0 ps   0          +5.1 ps  0        0     11,380 um2  r09
16    b8aa56c   GDS          +24.1 ps   0          +6.2 ps  0        0     11,366 um2  r10
16E   patch     GDS          +12.5 ps   0          +5.2 ps  0        0     11,378 um2  r10
17    b8aa56c   GDS          +23.1 ps   0          +6.2 ps  0        0     11,365 um2  r11
17E   patch     GDS          +14.7 ps   0          +6.2 ps  0        0     11,378 um2  r11
18    b8aa56c   GDS          +19.1 ps   0          +7.4 ps  0        0     10,797 um2  r12
18E   patch     GDS          +11.7 ps   0          +3.8 ps  0        0     10,810 um2  r12
19    b8aa56c   GDS          -11.1 ps   -0.24 ns   +5.8 ps  0        0     10,790 um2  r13
20    b8aa56c   Global route -0.7 ps    -0.001 ns  -5.3 ps  --       --    --          r13
20c   b8aa56c   Global route -25.5 ps   -0.09 ns   -4.4 ps  --       --    --          r13
21    b8aa56c   GDS          +8.6 ps    0          +5.2 ps  0        0     10,787 um2  r13
21E   patch     GDS          +8.8 ps    0          +5.6 ps  0        0     10,799 um2  r13
22    b8aa56c   GDS          +8.7 ps    0          +6.1 ps  0        0     10,787 um2  r14
22E   patch     GDS          +6.3 ps    0          +5.9 ps  0        0     10,800 um2  r14
23    b8aa56c   GDS          +8.7 ps    0          +6.1 ps  0        0     10,787 um2  r15
23E   patch     GDS          +6.3 ps    0          +5.9 ps  0        0     10,800 um2  r15
24M   patch     GDS          +6.3 ps    0          +5.9 ps  0        0     10,800 um2  r16
25    b8aa56c   GDS          +8.7 ps    0          +6.1 ps  0        0     10,787 um2  r17
25E   patch     GDS          +6.3 ps    0          +5.9 ps  0        0     10,800 um2  r17
25M   patch     GDS          +6.3 ps    0          +5.9 ps  0        0     10,800 um2  r17
26a   patch     Routed       +5.4 ps    0          +8.6 ps  0        0     --          r18
26b   patch     Global route +5.1 ps    0          +8.3 ps  0        --    --          r18
26    patch     GDS          +4.3 ps    0          +5.2 ps  0        0     10,764 um2  r18
27    a23b215   GDS          +7.1 ps    0          -13.8 ps 0        0     10,798 um2  r19
27E   patch     GDS          +7.8 ps    0          -13.5 ps 0        0     10,811 um2  r19
27M   patch     Metal route  --         --         --       --       --    --          r19
27C   patch     GDS          +4.7 ps    0          +5.4 ps  0        0     10,778 um2  r19
28    a23b215   GDS          +7.1 ps    0          +5.6 ps  0        0     10,799 um2  r19
28E   patch     GDS          +7.9 ps    0          +5.7 ps  0        0     10,812 um2  r19
28M   patch     GDS          +7.8 ps    0          +5.9 ps  0        0     10,812 um2  r19
28C   patch     GDS          +4.7 ps    0          +5.4 ps  0        0     10,778 um2  r19
29C   patch     GDS          +4.7 ps    0          +5.4 ps  0        0     10,778 um2  r19
===== ========= ============ ========== ========== ======== ======== ===== =========== ======
