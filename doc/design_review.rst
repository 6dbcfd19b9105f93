.. ============================================================================
.. design_review.rst    Plan review findings and their coverage
.. ============================================================================

======================
DRE plan review
======================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan was fixed before the RTL was written. A second reading of the
plan added the cases S1 to S3. The covering test is a run of the
self-checking testbench (``+test=NAME``), an assertion in the RTL or a step
of the flow.

The findings are listed in the following table.

==== ======== ======================================== ============================================== ==========================================
ID   Severity Failing case                             Fix                                            Covered by
==== ======== ======================================== ============================================== ==========================================
R1   high     Input rows 6 to 9 of a stripe overwrite  Input row r is written only after the          ``test=stripes``: two-stripe frame with
              luma rows 2 to 5 before L1 reads them,   schedule of row r-2 has finished, from the     no input gaps, every output row compared
              so output rows 0 to 5 are wrong          first row of a stripe                          with the model
R2   high     Reset with the input idle never clocks   Every clock gate of a group that holds reset   ``test=reset``: reset after a swap with
              the gated active-set flag, so the old    registers has its enable ORed with the reset   the input idle, then GEOMETRY and ROW give
              set stays active                                                                        no output. Gate-level runs from random
                                                                                                      and all-ones starts (sign-off gatesim)
R3   high     The kit's regfile view charges 1.35 pJ   Sign-off reads a build-time copy of each       Sign-off power and IR on the routed
              an edge, so macro power reads 88 mW      macro view with the kit's timing and no        design
              instead of the stated 25 mW              power or leakage
R4   high     Software that writes the white level     A white level of 0 selects 1023                The frozen design's stimulus on the ECO
              field as 0 would blank the image after                                                  netlist
              the change
R5   medium   Six lanes draining one channel a cycle   Eight requantization lanes, one per output     ``test=workload``: random weights, every
              cannot form line-buffer words within a   channel, drain one column a cycle              pixel compared with the model
              9-cycle L1 group
R6   medium   Pad pixels of the last ROW beat land on  No unit writes a column at or past the width   ``test=workload``: nonzero pad pixels.
              columns 0 to 3 through the 7-bit         of what it writes                              RTL assertion on every line-buffer write
              address                                                                                 address
R7   medium   A new white level clamps the previous    The white level is held with the pending       Two stripes at 1023 then 600 with a long
              stripe's last rows                       geometry                                       output stall, on the ECO netlist
R8   medium   ECO flip-flops outside the scan chains   Spare SDFH pools stitched into the chains      Scan shift simulation of the ECO netlist
R9   medium   The core sized from synthesized area     Utilization counted on the floorplan           Floorplan check on the floorplan database
              reads 55.8% after the scan swap and taps database after the swap and taps
R10  medium   Requantization budget too small for its  Requantization budgeted at 16,000 cells, P     First synthesis counted per module
              shadow, word registers and multipliers   set from the first synthesis
R11  low      Window refill wait missing from the      Cycle table restated with the wait. The RTL    ``test=workload`` prints the figure
              cycle table                              removes it with staging words
R12  low      Throughput over N rows counted N rows    Measured between first beats of rows at least  ``test=workload``: two stripe heights
              for N - 1 row periods                    8 apart                                        agree within 1%
S1   medium   The input row write and an L1 or         The write waits one cycle when it meets a      Regfile model returns X on such a
              residual read meet on one luma or skip   read of the same word                          collision. RTL assertion. Every run
              word in one cycle
S2   medium   A long output stall holds the last L4    A schedule is finished only when the           ``test=stall``: stalls of 5,000 to 9,000
              group while the next input row           residual unit has read its last skip pixel     cycles at the end of a schedule
              overwrites its skip pixels
S3   medium   WEIGHTS behind a frame-start GEOMETRY    The parser accepts no beat after a GEOMETRY    ``test=frames``: a partial WEIGHTS packet
              write the set about to become active     until it has taken effect and any swap is      right behind a frame-start GEOMETRY while
                                                       done                                           the previous stripe drains
==== ======== ======================================== ============================================== ==========================================

2 Status
========

The state of each covering test is given in the following table. The
results are from the whole sign-off runs of the handed-over frozen and
white level databases, runs 28 and 28E (RTL of commit ``a23b215``, record
R19, sections 6 and 7), whose bench runs the function cases on the RTL,
and from the project's own checks on their final views.
``runs/signoff.csv`` holds the figures of runs 28, 28E and 28M. A test
that has not run yet says so.

==== ===================================================================
ID   Result
==== ===================================================================
R1   ``test=stripes`` passes
R2   ``test=reset`` and ``test=resets`` pass, and sign-off gatesim passes
     every run on the synthesized and final netlists from three random
     starts and from all ones (22 of 22, run 28)
R3   Sign-off power reads 47.46 mW (frozen) and 47.45 mW (ECO) with the
     stated macro power, and static IR drop passes on both rails at
     1.62% (VDD) and 1.20% (VSS) on both (runs 28 and 28E)
R4   The 11 frozen cases (field 0) pass unchanged on the patched RTL
     (sign-off bench) and on the ECO's synthesized and final netlists
     from three random starts and from all ones (sign-off gatesim, 24 of
     24 with ``test=white``, run 28E)
R5   ``test=workload`` passes
R6   ``test=workload`` passes, and the RTL assertion never fires
R7   ``test=white`` passes on the patched RTL (finding E1) and on the
     ECO's synthesized and final netlists (sign-off gatesim, run 28E)
R8   Spare pools with SDFH are on the chains, and the scan shift
     simulation passes through all 8 chains and their 111 lockup latches
     on the final netlists of both databases (runs 28 and 28E)
R9   Floorplan check passes at 53.07% on the frozen netlist and on run
     28's final database
R10  Counted in run record R01. Requantization is 28,176 cells, over the
     new budget too (Section 12 of the specification)
R11  ``test=workload`` measures 34.53 cycles a pixel at P = 5, against
     34.6 in the cycle table
R12  ``test=workload`` passes, the two stripe heights agree within 1%
S1   Every run passes with the X-returning regfile model, and the RTL
     assertion never fires
S2   ``test=stall`` passes
S3   ``test=frames`` passes
==== ===================================================================

3 Late change
=============

The white level change was reviewed against the plan, the specification
and the frozen RTL and flow in the same way, before its patch and script
were written. Its findings are listed in the following table.

==== ======== ======================================== ============================================== ==========================================
ID   Severity Failing case                             Fix                                            Covered by
==== ======== ======================================== ============================================== ==========================================
E1   high     Loaded with the other pending GEOMETRY   u_parser.pending_white is loaded with the      test=white of the ECO bench: a stripe at
              fields, a level of 600 clamps the last   pending geometry, and u_residual.white_level   1023 whose last row is held by a
              output rows of a stripe at 1023 that are only at the stripe start, which waits for      3,000-cycle output stall, with a GEOMETRY
              still in the array or held by            output_idle. Both reset to 0 (read as 1023)    at 600 right behind its last ROW
              m_axis_tready
E2   high     The spare pools (16 SDFH, 2 clock gates, The change is built from cells of a fresh      ECO script and its instance report. Sign-
              14 gates a pool) can't build the 10-bit  synthesis of the patched RTL, matched by       off equiv against the resynthesized
              compare, select and zero decode (about   register names, with spare flip-flops where    patched RTL
              62 gates), and the field crosses the die they serve and repeaters on the crossing nets
              from west to east
E3   medium   A spare clock gate has SE tied low and   SE is connected to scan_en, the gate is placed Sign-off clock slew and port skew, and the
              hangs on no tree                         among its flip-flops and hung on the register  scan shift simulation, on the ECO's final
                                                       tree, and no port register is used             views
E4   high     After a fresh global route the detailed  The ECO round keeps every other net's wires    Rerouted net count and router violations
              router took up every net of the routed   (incremental global route, unchanged cells     of the timing repair round and of the
              database again                           locked, wires destroyed only on changed nets)  white level ECO
E5   medium   A patch to the RTL alone leaves the      One patch each for the RTL, the model with its make eco-cases, and the bench of
              model, the case generator, the cases and generator, the testbench and the documents,    signoff/dre_eco.toml (12 of 12 runs)
              the interface specification at the       applied to a copy by make eco-src
              frozen clamp, and no case writes a
              nonzero field
==== ======== ======================================== ============================================== ==========================================

The state of each covering test of the late change is given in the
following table.

==== ===================================================================
ID   Result
==== ===================================================================
E1   ``test=white`` passes on the patched RTL (12 of 12 runs), and the
     sign-off gatesim runs every bench run on the ECO's final netlist
     (run 14E, and again run 28E: 24 of 24 runs pass from three random
     starts and from all ones)
E2   The ECO script takes 144 cells from the patched synthesis and
     reuses 21 spares under the new register names. Sign-off equiv of
     the final netlist against the resynthesized patched RTL passes
     (run 14E; run 28E with 173 cells added, 42 removed and 2 resized)
E3   The spare gate's SE is on ``scan_en``, and the gate hangs on a
     register leaf net through a buffer, 6.3 ps from the register mean
     by the script's measure. Sign-off clocks (slew and port skew) and
     the scan shift through 8 chains pass on the ECO (run 14E: clock
     slew 47.8 ps at TT, port skew 27.6 ps at SS; run 28E: 54.6 ps and
     25.4 ps)
E4   The incremental round rerouted only changed nets with 0
     violations in the frozen flow's repair rounds (62 nets in run 12, 82
     and 6 in run 13, 94 and 4 in run 14) and in the ECO on run 9. On
     run 13's database and again on run 16's, the router's incremental
     route of the ECO kept 35 violations through every pass, and routing
     every net again along its old guide rerouted 29,940 nets (run 14E).
     The ECO's route stage now holds every untouched wire as special
     wiring while it routes the 212 touched nets, then routes the 5
     held nets that the 5 remaining violations name incrementally, to 0
     violations. Run 16E: nets_rerouted 266 against the goal of 300,
     sign-off routing and drc pass (``runs/r10_held_eco_route.rst``);
     run 17E: 285, with the same checks passing
     (``runs/r11_release_rerun.rst``); run 21E: 274
     (``runs/r13_release_1_2.rst``); runs 22E and 25E: 297
     (``runs/r14_release_1_3.rst``, ``runs/r17_release_1_4.rst``); run
     28E: 289 (record R19, section 7)
E5   ``make eco-cases`` passes, and so does the bench of
     ``signoff/dre_eco.toml`` (12 of 12 runs)
==== ===================================================================

4 Clock and scan recovery
=========================

The plan to size the clock tree for its load, stitch the scan chains in
tree order, make the rebuild repeat and hand over standalone SDCs was read
against the requirements, the released scripts and a clean rebuild of
release 1.1 before the work began. Its findings are listed in the following
table.

==== ======== ======================================== ============================================== ==========================================
ID   Severity Failing case                             Fix                                            Covered by
==== ======== ======================================== ============================================== ==========================================
C1   high     An allowance of latches in the frozen    The ``[[allow]]`` of ``scan_lockup_*``         The ECO's whole sign-off run (structure),
              configuration alone leaves the ECO's,    latches, with its reason, stands in both       and the structure check seen to fail once
              which includes only the locked limits,   ``signoff/dre.toml`` and                       without the allowance
              failing on the same lockup latches       ``signoff/dre_eco.toml``
C2   high     The tree stage's optimize_mirroring      The step is taken out of the tree stage        Three rebuilds at eight threads with
              sorts nets of equal HPWL in pointer                                                     byte-identical tree, route and final
              order, so that no thread count makes                                                    databases, frozen and ECO
              the rebuild repeat
C3   high     A lockup latch clocked from the          ``DLLx1`` clocked from the launching leaf and  Sign-off hold in shift and function at FF,
              capturing leaf, or a ``DHLx`` on the     placed beside it                               and the own latch check seen to fail on a
              launching one, is transparent between                                                   latch on the capturing leaf and on a
              the edges and fails hold once the                                                       ``DHLx``
              leaves are about 35 ps apart at FF
C4   high     The port budgets count from the          One standalone SDC for each mode and corner,   ``make handoff`` reads each SDC back
              reference register's arrival, which      with the reference register's late arrival     against sign-off's port-group slacks
              differs by corner, and a source latency  under -max and its early arrival under -min    within 5 ps, then the Liberty model's
              moves launch and capture alike                                                          against the flat netlist's
C5   medium   The routed slew repair gives every       The routed repair judges 55 ps at TT, 5 ps     The count of buffers that the routed
              clock pin group over 55 ps at SS a       under sign-off's limit at its corner, with a   rounds add, sign-off clock slew and the
              BUFx12, which undoes a leaf sized for    BUFx4, and the BUFx6f leaf meets 55 ps at SS   own port clock report
              TT and moves its sinks a stage later     at full load. The tree holds no inverter, and
                                                       a lockup latch moves with its flip-flop
==== ======== ======================================== ============================================== ==========================================

The state of each covering test is given in the following table, from
the handed-over frozen and white level databases, runs 28 and 28E (record
R19), where a row names no other run.

==== ===================================================================
ID   Result
==== ===================================================================
C1   Both configurations hold the allowance, and the structure check
     passes on runs 28 and 28E (111 latches listed). Without it the check
     failed on run 18 (98 latches not listed)
C2   The step is out of the tree stage, and it was shown to leave no
     wire gain after the next legalization. Two more builds of release
     1.2 still differed from the first routed repair round on, in two
     clock nets whose pins the round had sorted by handle address; with
     that fixed (release 1.3), three builds at eight threads gave
     byte-identical ``4_1_cts.odb``, ``5_2_route.odb`` and final frozen
     databases, and three ECO builds byte-identical final ECO
     databases (``runs/r14_release_1_3.rst``)
C3   Sign-off hold passes in both modes at every corner on runs 28 and
     28E (worst +5.6 and +5.7 ps, at FF). The own latch check passes on
     both (since commit ``a04b292``, which lets D sit behind buffers of
     the launching QN net) and fails on the planted latch on the
     capturing leaf, on the ``DHLx`` and on one behind an inverter
C4   On run 28 the six SDCs read back with every port group at 0.0 ps
     from sign-off's and on run 28E within 0.1 ps, and the corrected
     models of both at 0.0 ps from flat timing; the bad SDC and the bad model fail. The model is
     corrected at the operating point that the check uses, so the check
     is not independent of the correction
C5   Sign-off clock slew reads 54.6 ps at TT on runs 28 and 28E, and the
     own port clock report passes at SS and FF on both (run 18's routed
     rounds added 6 ``BUFx4`` over 21 clock pins)
==== ===================================================================

5 Metal-only start of frame change
==================================

The plan to mark the start of a frame on ``m_axis_tuser`` with spare cells
and metal alone, on the white level ECO's routed database (Section 11.2 of
the specification), was read against the requirements, the released RTL,
cases, ECO scripts and run records before the work began. Its findings
are listed in the following table.

==== ======== ======================================== ============================================== ==========================================
ID   Severity Failing case                             Fix                                            Covered by
==== ======== ======================================== ============================================== ==========================================
M1   high     The committed cases expect TUSER on      The patched generator writes this level's      The bench, coverage and mutants of
              every stripe, so the changed RTL fails   cases into ``tests/cases/metal/``, read under  ``signoff/dre_metal.toml`` (12 runs), with
              stripes, frames, malformed and the       ``+metal``, and the new scenarios go into      ``make cases`` and ``make eco-cases``
              random cases. Regenerating them breaks   existing runs                                  still passing byte for byte
              the frozen and white level case checks,
              and new runs exceed the bench's limit of
              twelve
M2   high     A route that releases held nets or falls The route holds every untouched wire and has   nets_rerouted under the ``[frozen]``
              back to a full route reroutes about 50   no fallback. A violation is cleared by         table of the metal level's sign-off, with
              or 30,000 nets beyond the touched ones,  routing the touched nets again; a held signal  the touched nets listed in the record
              against a goal of 40                     net that shorts a touched net, or that a
                                                       later violation pairs with one, is released
                                                       and routed again (at most twelve), and
                                                       otherwise the stage fails
M3   high     Clocking the flag from the gated         The flag stays on its spare's own leaf, held   Hold in shift and function at FF in the
              geometry clock moves its clock pin and   by a spare AO22 whose select is the geometry   metal level's sign-off, and the scan shift
              both of its scan hops, at a hold margin  clock gate's enable                            simulation of its final netlist
              of about 6 ps that no metal change can
              restore
M4   medium   After a reset no set is active, so a     After the reset the case sends a complete set, ``test=reset`` of the metal bench. The
              stripe without the frame start bit       a frame start stripe (TUSER 1) and a stripe    flag's reset value itself cannot reach a
              outputs nothing and TUSER is never       without the bit (TUSER 0)                      port, which the interface specification
              compared                                                                                states, and the four-state reset
                                                                                                      simulation covers it
M5   medium   An ``SDFHx1`` QN rises in about 334 ps   A spare ``INVx2`` drives the long net, and     Signal slew in the metal level's sign-off
              into the 22 fF of the net of about       the flop's QN wire goes only to that inverter  (electrical check)
              120 um to the residual pool, over the    and its scan successor
              320 ps limit
==== ======== ======================================== ============================================== ==========================================

The state of each covering test is given in the following table, from
the handed-over start of frame database, run 28M (record R19, section 7),
and the function runs of its sign-off run.

==== ===================================================================
ID   Result
==== ===================================================================
M1   The bench of the metal level passes 12 of 12 runs, coverage is 100%
     of lines and branches and mutants 28 of 30 (17 of 20 in control
     logic, the same survivors as the white level). ``make cases`` and
     ``make eco-cases`` pass byte for byte, and ``make metal-cases``
     regenerates the level's cases exactly
M2   nets_rerouted is 27 against the goal of 40: the 24 touched nets and
     three held nets released in the route's first two attempts, after a
     short of a touched net against a held wire at a pin's way in, which
     no blockage could cure; the third attempt ended with 0 violations.
     In run 24M, with no held net released, corner spacing against held
     wires, which the router does not judge on special wiring, had failed
     the first whole sign-off run (10 violations)
M3   The flag keeps its spare's clock pin. Hold passes in both modes at
     every corner (+5.9 ps at FF), the new paths through the flag keep
     82.3 ps of hold at FF in the flow's timing, and the scan shift
     simulation passes through all 8 chains of the final netlist
M4   ``test=reset`` of the metal bench resets in mid-stripe, then sends a
     complete set, a frame start stripe (TUSER 1) and a stripe without the
     bit (TUSER 0), and passes. The four-state reset simulation passes on
     the final netlist
M5   The pool's flops lie about 90 um from its gates, so no inverter sits
     beside the flag. The QN wire goes to one inverter, and signal slew
     passes; the worst of the database is 287.8 ps at SS, on a line
     buffer pin, so the flag's wire is below it (in run 24M it was the
     worst, 305.5 ps at its far end)
==== ===================================================================

6 Derivative in a 3:2 slot
===========================

The plan for the derivative in the 3:2 slot (Section 13 of the
specification) was read against the requirements, the released flow
scripts, the floorplan check and the release run records before the work
began. Its findings are listed in the following table.

==== ======== ======================================== ============================================== ==========================================
ID   Severity Failing case                             Fix                                            Covered by
==== ======== ======================================== ============================================== ==========================================
D1   high     The tap keep-outs leave about 17,100     The level has its own target density and       The placement and global-route runs of
              um2 of rows for about 10,460 um2 of      padding, derived from its placeable rows, and  the derivative in the run table (density,
              cells. The released target of 0.60 with  each floorplan is judged at global route       overflow, congestion map, slack), and its
              one site of padding a side needs about   before any detailed route                      placement in the release run
              0.73 there, so the placer falls back to
              uniform density with no room for
              routability
D2   medium   The pin stage takes the row's bottom     Pin regions, density, padding, keep-outs,      The floorplan check passes the derivative
              from the lowest regfile by master, which grid pitches and the floorplan check's         and fails a bad input of it, and the
              in the slot is a south-edge regfile, so  outline, aspect ratio, utilization and macro   frozen floorplan and placement rebuild
              the stream pin spans are empty. The      table are settings of the level. The row is    byte for byte with the released settings
              floorplan check wants 53%, 2:1 and the   found by instance name (``u_lbuf_*``)
              seven released pairs
D3   medium   A skip write stage lets the write of a   ``u_luma`` and ``u_skip`` become a facing      The start of frame level's bench on the
              column land in the same cycle as a skip  pair west of the weight banks with the single  derivative's netlist (gate-level
              read of it requested a cycle later,      write stage in their channel. No stage is      simulation in its sign-off) and
              which the same-cycle interlock does not  added and the RTL does not change              equivalence with the patched sources
              see
D4   medium   Two detailed routes at 20 to 25 GB each  The peak memory of one build is measured, and  The release run of the four levels, with
              exceed the machine's 48 GB, and the four ``make signoff`` runs the derivative beside    its time, schedule and peak memory in its
              levels one after another take about 6.5  the released chain so that no two stages       record, and the released databases equal
              hours                                    whose peaks do not fit together overlap        to release 1.4's
D5   low      The plan's placed-cell goal of 74,500    74,200, the ECO configurations' figure, since  The goals check of the derivative's
              was not the released one                 the white level and start of frame logic add   sign-off run
                                                       about 200 cells
==== ======== ======================================== ============================================== ==========================================

The state of each covering test is given in the following table, from the
derivative's runs 26a, 26b and 26 (``runs/r18_compact_derivative.rst``) and
its build of the repaired RTL with the same settings, run 29C (record R19,
section 7.3). The release run of the four levels has not been made yet.

==== ===================================================================
ID   Result
==== ===================================================================
D1   The placer counts 76.5% of the free core as movable area with the
     released padding. Density 0.82 with one site of padding (runs 26a
     and 26) and 0.72 without padding (run 26b) each routed globally with
     0 overflow. Run 26a routed to 0 violations, and the sign-off runs of
     runs 26 and 29C read 0 router violations, with DRC and LVS passing
D2   The floorplan check passes run 26's placed and final databases (die
     194.40 x 129.60 um, 3:2, 65.57%, eight facing pairs, pins, chains and
     layers) and run 29C's final database (65.55%), and fails the
     bad case in every planted fault. With the released settings the
     frozen, white level and start of frame databases rebuild byte for
     byte (record R18, section 7)
D3   No RTL changes and no stage is added. In runs 26 and 29C the start
     of frame level's bench passes every run, gate-level simulation of the
     final netlist passes 24 of 24 items, and equivalence with the patched
     sources passes
D4   Peaks measured: 16.5 GB in the routed repair rounds, 13.2 GB in
     detailed route, and 18.3 GB on the machine for a whole sign-off run
     with a CI run beside it. ``make signoff`` runs
     the two chains side by side. Not yet shown in a release run
D5   The goal is 74,200 placed cells. Run 26 has 73,424 and run 29C
     73,598, and the goals check passes on both (run 29C: power 46.81 mW,
     clock power 3.93 mW)
==== ===================================================================
