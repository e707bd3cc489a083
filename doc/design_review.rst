========================
Dalian-CKB design review
========================

The implementation plan was reviewed before design work, from the statement
of work and the plan alone. Each finding below was shown with a failing
case. A second set of cases, S1 to S5, came from a later reading of the plan
and the requirements, without runs.
The plan was corrected where a case held. The test or run named in the last
column covers the finding, and its result is the one recorded in the runs
record and the testbench log of the commit that the README names.

1 Findings of the plan review
=============================

The findings of the first review are listed in the following table. Test
names are the testbench's runs (``+test=NAME``).

==== ============================================ ======== ============================================ ==================================
ID   Failing case                                 Severity Fix or reason for none                       Test or run
==== ============================================ ======== ============================================ ==================================
R1   a slot-busy tile pushed on the stack held    high     push only after the slot check; a no-space   ``errors``, ``space`` (pass)
     every lane's space, and its pop would read            tile is pushed, stores what fits and is
     another tile's entry                                  freed at completion; pops by length in words
R2   the core reset never reached the control     high     divider held only after two control edges in ``resets``, ``checks-reset`` (pass)
     domain, and gated registers missed reset              reset; clock gates open in reset
R3   no control phase at the boundary, so AXI     high     ``ctrl_phase`` output with a 450 ps budget   ``resets``, ``registers`` (pass)
     transfers could lose a core cycle                     against ``clk``
R4   spine flip-flops at 330 ps against lanes at  high     one window for every core flip-flop,         ``checks-insertion-top`` (pass,
     560 ps broke the 100 ps skew limit                    tightened by S4                              475.8 to 541.6 ps, skew 65.8 ps)
R5   six or seven lanes missed the locked 1024    high     goals per lane from ``FIGURE lanes``;        ``workload`` (pass at 8 lanes);
     bits a cycle, and short tiles crowded lane 0          start lane rule, replaced by S5              six-lane build (pass, see S5)
R6   pops and tile starts raced to the lanes      high     one ordered write stream a lane              ``release`` (pass)
R7   a length in groups hid gaps between          medium   length in words; the unpacker stops below 76 ``workload`` (pass, 1024 bits
     back-to-back fetches                                  bits and starts the next tile at once        a cycle each way)
R8   writes starved under a concurrent fetch      medium   single-word writes, oldest first, as banks   ``concurrent`` (pass after the
                                                           come free; an unneeded read yields to the    fix; 952 bits a cycle before)
                                                           oldest write's bank
R9   the lane outline missed 52% utilization      medium   1.25 times the synthesized area, corrected   ``checks-utilization`` (pass,
                                                           once from the first routed lane              52.1%)
R10  the IR-drop split did not follow the power   medium   0.5% in a lane, 2.5% in the top; bank pairs  sign-off ``ir`` (lane pass,
     density                                               apart                                        0.21%; top pass, 2.02%)
R11  cell limits allow 1.5 times the ceiling      medium   not adopted: every count is an estimate, the sign-off ``size`` check
                                                           limit stops a runaway netlist
==== ============================================ ======== ============================================ ==================================

2 Cases of the second reading
=============================

The cases of the second reading are listed in the following table.

==== ============================================ ======== ============================================ ==================================
ID   Failing case                                 Severity Fix or reason for none                       Test or run
==== ============================================ ======== ============================================ ==================================
S1   a tile pushed while pops were still due      high     a first beat is taken only with no pop       ``release`` (pass); protocol
     kept freed space trapped beneath it                   issued and the top tile not marked free      models C1 and C2
S2   a no-space or freed tile still counted as    high     a tile marked free is not resident; hits are ``errors`` (pass)
     resident, and fetching it hung the return             decided in request order
     port
S3   a divider that powered up held left the      high     after the core reset ends, the control       ``resets`` in four states,
     control domain unreset                                domain stays in reset for two more control   ``checks-reset`` (pass)
                                                           edges, counted by core flip-flops; the core
                                                           clock passes to the control domain while the
                                                           divider is held
S4   a lane tree using the whole 100 ps left no   medium   lane tree 150 to 210 ps, lane pins 315 to    lane clock report (pass, 150 to
     skew for the top                                      345 ps                                       176 ps); ``checks-insertion-top``
                                                                                                        (pass, skew 65.8 ps)
S5   slot-based rotation with six lanes           medium   a tile starts on the lane after the last     ``make -f tools/sim.mk sim-lanes6``
     overloaded two lanes                                  group of the previous stored tile; below     (pass, 768 bits a cycle, 128 a
                                                           eight lanes a pop's first return credit      lane; 765 before the credit fix)
                                                           leaves in the next cycle (C3)
==== ============================================ ======== ============================================ ==================================

3 Findings of closure
=====================

The first full pass left the faults below, each found in a run and listed
in the following table. The runs are those of the runs record.

==== ============================================ ======== ============================================ ==================================
ID   Failing case                                 Severity Fix or reason for none                       Test or run
==== ============================================ ======== ============================================ ==================================
C1   synthesis merged the reset synchronizers'    medium   the bypass is an inverter and an AO22 kit    sign-off ``crossings`` (pass, 5 of
     test bypass into OA222 gates, so function             cell in ``ckb_reset_sync``, kept through     5; both resets as reset crossings)
     mode's reset crossing was listed as scheme            synthesis; the bypass is listed as other
     other and not proved (run T7)                         for shift mode alone
C2   the rebuilt top tree reached the lane clock  low      the root's aim raised from 530 to 555 ps,    top routed clock report and
     pins at 299 to 315 ps, below their 315 to             because routing takes about 30 ps off the    ``checks-insertion-top`` (pass,
     345 ps budget, and the earliest lane                  placement estimate                           pins 327.5 to 338.4 ps, core
     flip-flop at 455.6 ps (run T8)                                                                     475.8 to 541.6 ps)
C3   the six-lane return rotator held each        medium   a pop's first credit leaves in the next      ``sim-lanes6`` (pass, 768 bits a
     credit one cycle, so the credit loop took 7           cycle and only a pair's second waits; the    cycle); eight-lane netlist
     cycles against 8 credits and lanes that ran           rotator is built below eight lanes only      byte-identical and proved equal
     ahead stalled: 765 bits a cycle                                                                    (run T9)
==== ============================================ ======== ============================================ ==================================

4 Findings of the payload clear review
======================================

The return payload clear of release 1.1 (datasheet, Sections 5 and 8.2) was
reviewed against the plan, the datasheet and the return aligner's RTL before
it was built. Each finding below was shown with a failing case, and the plan was
corrected before the patch was written. The tests are those of the release
1.1 bench (``make -f tools/clear_tb.mk clear-tb-sim``) and of its sign-off
configuration ``ckb_top_clear``.

==== ============================================ ======== ============================================ ==================================
ID   Failing case                                 Severity Fix or reason for none                       Test or run
==== ============================================ ======== ============================================ ==================================
E1   a last beat under back-pressure with an      high     the 13 flip-flops without a clock gate take  ``+test=clear`` (pass; fails on
     empty answer queue lost its tag and last              the load-or-reset select, with the zero on   ``ckb_top_clear_bad_held_last``),
     flag while ``sp_ret_valid`` stayed high,              the new value, so a waiting beat keeps its   payload check in every run
     or kept them at the port after the transfer           whole payload
E2   a reset landing on a stalled beat with the   medium   the beat-ready term that picks beat or 0 is  ``+test=clear`` (pass; fails on
     next beat ready showed that beat's data and           qualified by the aligner's reset at the      ``ckb_top_clear_bad_reset_beat``)
     tag for one cycle with valid low                      root of its tree
L1   an idle output register was clocked in       low      the data gates open only when the register   ``+test=clear``, ECO record (gate
     every cycle to reload 0                               is free and holds or has a beat, and in      enables proved equal to the
                                                           reset                                        patched RTL)
L2   the four-state reset check left the payload  low      the payload outputs must read 0 after the    ``checks-reset-clear`` (RTL) and
     out, and the datasheet said a reset clears            minimum reset from release 1.1 on            ``checks-reset-netlist-clear``
     no payload                                                                                         (routed netlist), both pass; the
                                                                                                        release 1.0 RTL fails
L3   the rule could not hold in shift mode, where low      the rule is stated for function mode; shift  datasheet Sections 5 and 8.2
     the payload flip-flops form scan chains               is followed by a reset, as in release 1.0
==== ============================================ ======== ============================================ ==================================

The review also found that the plan's Section 8 still describes
``sp_ret_ready`` as registered ahead of a skid buffer. The project's plan and
RTL use it unregistered at the output register's load term, and agree with
each other, so no change followed.

5 Findings of the 1.1 GHz grade review
======================================

The 1.1 GHz speed grade of release 1.2 (plan, Section 12) was reviewed
against the statement of work and the plan before it was built, for faults
in its budgets, at its limits and at mode changes. The review recomputed the
grade's clocks, budgets and headroom, and found the clock crossings, the
shift clock and hold independent of the period and the static drop within
both shares. Two findings were shown with a failing case, and the plan and
the grade's locked limits were corrected before the build. The lesser
points follow them in the table. The checks and runs named in the last
column are those of the grade's runs record, which gives their results.

==== ============================================ ======== ============================================ ==================================
ID   Failing case                                 Severity Fix or reason for none                       Test or run
==== ============================================ ======== ============================================ ==================================
F1   the plan scaled the scratchpad budget to     medium   the outside budgets stay at 450 and 1,000 ps sign-off port budgets in the whole
     409 ps and AXI4-Lite to 909 ps, though the            in the grade's locked limits and             run of ``ckb_top_fast`` (run FT);
     neighbours keep their trees and wiring;               constraints; port paths are read first and   ``sp_ret_ready`` enable paths and
     ``sp_ret_ready`` to the eight output clock            restructured within their cycle where        ``sp_done_ready`` before and after
     gate enables, about -3 ps at 909 ps against           placement and SLVT do not close them         in ``runs/fast/table15.rst``
     450 ps, passed only against 409 ps
F2   ``fetch_count`` to ``slot_state`` reads      medium   the record gives every path on both          ``make checks-fast``
     +87.6 ps in sign-off but +77.6 ps on the              extractions; the allocator path must gain at (``checks-timing-top`` with
     flow's parasitics, so at 909 ps it misses by          least 33 ps, its flat miss plus the top's    ``VARIANT=fast``); both
     about 13 ps flat, not 3, and a fix of 10 ps           20 ps repair margin                          extractions of the allocator path
     passes ``ckb_top_fast`` but fails the flat                                                         and the unpacker header loop in
     check                                                                                              ``runs/fast/table15.rst``
L4   the payload D inputs (+99.2 ps) and the      low      both are read first with the ready paths     ``runs/fast/table15.rst``;
     qualified beat-ready tree (+105.5 ps) fall            (plan, Section 12.6)                         ``checks-timing-top`` with
     to about +8 and +15 ps at 909 ps, under the                                                        ``VARIANT=fast``
     20 ps repair margin
L5   the frozen lane outline leaves 78 um2 under  low      cells bounded at 3,030 um2 (3,011 um2 in     ``checks-utilization`` with
     54% above the kit-update lane's 2,952 um2 of          sign-off, without taps); the lane's repair   ``VARIANT=fast``; sign-off goal
     cells                                                 takes SLVT before upsizing                   ``cell_area_um2`` of
                                                           (``REPAIR_VT_FIRST`` in                      ``ckb_lane_fast``
                                                           ``flow/fast/lane.mk``, read by
                                                           ``flow/lane/post_cts.tcl``); a lane that
                                                           cannot fit is reported and the outline is
                                                           not grown (plan, Section 12.5)
L6   the 1.0 GHz port-register skew bar (50 ps)   low      both stated in the plan (Section 12.3); the  sign-off ``clocks`` of
     and reset max delay (1,000 ps) misstate the           reset inputs take ``set_max_delay 909`` in   ``ckb_top_fast`` with its own skew
     checks at 909 ps, where they are 45 ps (5%            the grade's function mode constraints        bar, the limits locked in
     of the period) and 909 ps (one core period)                                                        ``ckb_top_fast.limits.toml``;
                                                                                                        ``set_max_delay 909`` in
                                                                                                        ``ckb_top_fast_func.sdc``
==== ============================================ ======== ============================================ ==================================

6 Findings of the six-lane derivative review
============================================

The six-lane derivative of release 1.3 (plan, Section 13) was reviewed
against the statement of work and the plan before it was built, for faults
in ordinary operation, at its limits and against its budgets. The review
recomputed the outline, the north edge's pin pitch, the 28 scan ports, the
lane clock pins against the core window, the SRAM power and the cell
ceiling, and found them right. Three findings were shown with a failing
case, and the plan was corrected. The derivative's locked limits were
written after the corrections and did not change for them. The lesser
points follow the findings in the table. The runs named in the last column
are those of the runs record, and the derivative's own in ``runs/lanes6/``.

==== ============================================ ======== ============================================ ==================================
ID   Failing case                                 Severity Fix or reason for none                       Test or run
==== ============================================ ======== ============================================ ==================================
G1   a start lane of (slot mod 6), as the plan's  high     none in the design: the datasheet (Section   ``workload`` at six lanes in
     striping first had it, put two groups a beat          4.1) and the RTL start a tile on the lane    ``make lanes6-sim`` and in
     on lanes 0 and 1 for one-beat tiles on slots          after the previous tile's last group, lane 0 sign-off's bench of
     0, 6 and 12 (512 bits a cycle), and gave              after a reset or a clear (S5), which the     ``ckb_top_lanes6`` (pass, spill
     766.5 to 767.7 bits a cycle in a cycle model          same model puts at 768.0 to 768.3 each way;  770 and fetch 768 bits a cycle, no
     of the rotator queues for 200 tiles of 1 to           the plan's text was corrected (plan, Section fetch cycle lost); goals of 128 a
     64 beats on consecutive slots, against                13.1)                                        lane and 768 each way locked
     exactly 768
G2   the start lane holds groups 0 and 6 of the   high     the six-lane pipeline is traced from the RTL ``LATENCY`` lines of ``stalls`` at
     first beat and extracts one group a cycle,            and the worst case measured (plan, Section   six lanes (worst 12 cycles, three
     so the first beat leaves a cycle later than           13.8): the third read pair is issued right   fetches with both groups at 132
     at eight lanes; with both groups at 132 bits          behind the second and adds no cycle, so the  bits); ``make lanes6-latency``
     they span five words, and a third read pair           worst case is 12 cycles and the return       (pass, 12 cycles at start lanes 0,
     could move the second group to 13 cycles              rotator is not patched; no register may be   2 and 4; ``lanes6-latency-bad``
     against the specification's 12                        added on the return path                     fails at 13 with one more return
                                                                                                        register)
G3   the plan counted at most 768 bits each way   medium   the count is taken from the RTL's selects,   ``scripts/crossings.py`` (2,142
     across a column boundary; with the return             with and without splitting them before a     signals at 0|1 and 2,238 at 1|2
     selects at the output registers under the             boundary; the tracks in the spine, the M6    against 2,105 free spine tracks);
     pins and the second-entry buses counted, the          over the lane rows and the M7 that reaches   run L6-10, with the rotators, port
     boundary between columns 1 and 2 carries              it are written in the plan (Section 13.4)    registers and selects in bands,
     about 1,024 spill and 1,124 return signals,           before the outline is fixed; the spine is    crossed 2,909 and 2,272 and routed
     72 to 76% of the spine's 2,835 horizontal M4          taken at its ceiling and the 85% area bound  with no violation; sign-off goal
     and M6 tracks before straps, where the                stands; the crossing selects missed setup    ``die_area_um2`` of
     eight-lane spine carried none                         by 324.8 ps at sign-off on the flow's        ``ckb_top_lanes6``; the closing
                                                           routed database (L6-10), and a closing ECO   ECO, runs L6-12 and L6-13, SIGNOFF PASS
                                                           on it met it (+13.1 ps, L6-12)
L7   the fetch pipeline table of the plan's       low      none: that table numbers its rows from the   ``LATENCY`` lines of ``stalls`` at
     Section 2.2 lists ten cycles where the bench          input register, one less than the            eight lanes (11 cycles) and at six
     measures 11 at eight lanes                            datasheet's count, and shows the path with   lanes (worst 12)
                                                           no 132-bit group; a 132-bit group in the
                                                           first beat adds the eleventh cycle; the
                                                           six-lane table (plan, Section 13.8) counts
                                                           as the datasheet does
L8   the spill and return rotators are built only low      their coverage and mutants are judged on the sign-off ``coverage`` (99.6% of
     below eight lanes, so the eight-lane                  six-lane RTL; the bench is locked, so each   lines, 99.5% of branches) and
     sign-off never judged their coverage or               survivor is listed in the runs record with   ``mutants`` (27 of 30 caught) of
     mutants                                               what it changes at the ports; the odd start  ``ckb_top_lanes6``; the rotators'
                                                           lanes, which six lanes never reach, leave    one survivor holds a lane output
                                                           the return rotator's last-lane wrap          clock gate open and changes
                                                           uncovered                                    nothing at the ports
==== ============================================ ======== ============================================ ==================================
