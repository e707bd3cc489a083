=====================================================
Queue depths and request order in the three products
=====================================================

Release 1.4 mends three faults of the top's RTL that every product shares.
The mends are one patch on the release copy of the RTL
(``eco/queue_order_rtl.patch``, after the payload clear), and each product's
top is laid out again from it. The lane partition is unchanged.

1 Faults and mends
==================

The faults were found with the bench cases that the workload and protocol
runs now hold, on the release copy of the RTL before the patch. Their
causes and mends are given in the following table.

=============================== ===================================== =====================================
Fault                           Cause                                 Mend
=============================== ===================================== =====================================
back-to-back short tiles stall  a tile holds one of four status       16 status, pending-slot and report
the spill port                  entries from its first beat to its    entries a lane; ``spill_hold`` and
                                status, about 12 cycles for a         ``first_allow`` then never stop a
                                one-beat tile                         run of one-beat tiles at eight lanes
one-beat hits leave the return  an answer holds one of eight          16 answer entries
port idle one cycle in nine     entries from its hit check to its
                                beat's output register, about nine
                                cycles
a request can hit a tile whose  the hit check reads the slot table    a flag on each queued request, set
first beat came after it        when the request reaches the head     when a first beat is admitted to its
                                of the queue, at any time after it    slot, forces a miss at the hit check
                                was taken
=============================== ===================================== =====================================

The workload run gained runs of 32 back-to-back tiles of 1, 2, 3, 4 and 8
beats, each spilled and then fetched in spill order and in reverse, with a
rate check on each, and the protocol run two cases of a queued request
against a later tile of its tag (a queued releasing fetch behind held
answers, and a fetch queued behind a ``FREE`` of its tile). The rates of
the new workload runs before and after the patch, in the simulator, are
given in the following table (bits a cycle; the 8-beat runs were already
at the target before).

============================ ============ ============ ============ ============
Run                          8 lanes,     8 lanes,     6 lanes,     6 lanes,
                             before       after        before       after
============================ ============ ============ ============ ============
1-beat spill                 390          1,024        315          819
2-beat spill                 579          1,024        512          780
3-beat spill                 792          1,024        697          780
4-beat spill                 885          1,024        762          780
8-beat spill                 1,024        1,024        771          771
1-beat fetch, spill order    936          1,024        780          780
============================ ============ ============ ============ ============

The figures before the patch are from the release copy with the payload
clear alone, run again for this record. At eight lanes fetches of tiles of
2 beats and more ran at 1,024 before the patch as well, and at both lane
counts the reverse order gave the rates of the spill order. Before the
patch the releasing fetch of the protocol case hit the tile of tag 0x355
that was spilled after it, and the tile was lost::

    MISMATCH protocol record 246 cycle 3466: miss of tag 355 returned error 0 last 0 data not zero
    MISMATCH protocol record 244 cycle 3527: miss of tag 355 returned error 0 last 0 data not zero

(eight and six lanes). After the patch both protocol cases miss as the
datasheet, Section 5, requires. At six lanes the fetch checks pass before
the patch as well, so they guard the rate there but do not show the fault.

Sign-off's top draw on the patched RTL first left mutant 0 alive, which
holds bit 4 of lane 2's report count in the allocator at 1, so completion
no longer waits for lane 2. The protocol run's last case, a 64-beat tile
whose group 2 codes at full width so that lane 2 alone runs out of space
and reports last, catches it::

    MISMATCH protocol record 465 cycle 7324: status tag 7c2 code 0, expected tag 7c2 code 2

The draw then catches 27 of 30 and 20 of 20. At six lanes the wide group
rotates over every lane, so the mutant survived the six-lane draw until the
case placed its wide groups on lane 2 in the last three beats of a 41-beat
tile::

    MISMATCH protocol record 461 cycle 7494: status tag 001 code 0, expected tag 001 code 2

The six-lane draw then catches 27 of 30 and 19 of 20.

2 The 1.0 GHz top laid out again
================================

Release 1.1's top was a functional ECO of the kit-update top. The queue
patch adds about 3,800 cells to the spine (41,942 synthesized on the
updated kit, against 38,139 for release 1.1's RTL, 552 of them
flip-flops), too many for an ECO on the routed spine, so the top was laid
out anew (``make -f tools/clear_top.mk clear-top``): the
base top's flow settings on the updated kit, with the kit-update lane in
all eight places. Release 1.1's ECO scripts stay in the tree
(``tools/clear_eco.mk``) and run at commit 0101782.

The first run (C1) let the floorplan size the spine from the synthesized
area. It grew one row pair, to 49.68 um, and the die to 460.080 x 235.440 um,
which breaks the frozen outline. Its routed spine flip-flops spread from
524.9 to 583.6 ps, 101.5 ps of core skew against the limit of 100 ps. The
spine height is now held at the kit-update top's 47.52 um
(``TOP_SPINE_HEIGHT``), which gives the kit-update outline, pins and bump
grid; the spine's rows are then 37.4% full of synthesized cells.

On the second run (C2, setup +90.2 ps and hold +8.7 ps in the flow) the
project's flat timing missed hold at FF by 0.07 and 0.03 ps on two spill
data inputs (``u_spill_ingress.in_data[678]`` and
``[313]``). Flat timing takes the port reference at the mean clock arrival
of the whole hierarchy, which at FF reads hold from the scratchpad inputs
about 18 ps worse than the top's own session. The last repair now takes the
scratchpad inputs with 24 ps more hold margin (``TOP_INPUT_HOLD_MARGIN``),
and the constraint's own value is restored after it.

The figures of the routed top of the third run (C3) are given in the
following table, from the flow's routed report on its own extraction, with
the lanes' timing views, and the flat insertion from ``checks-clear``.

=============================== ===================================
Figure                          Run C3
=============================== ===================================
setup, function mode, SS        +90.9 ps
hold, function mode, FF         +8.7 ps
core insertion, SS, lane views  476.5 to 543.4 ps, skew 66.9 ps
core insertion, SS, flat        483.4 to 541.1 ps, skew 57.7 ps
router violations               0
cells, synthesized              41,942 (18,408 flip-flops, 609 clock
                                gates, SLVT 1.8%)
=============================== ===================================

A whole sign-off run of C3 was started once before the protocol run's lane
2 case was committed. Its bench read the case files while they were being
written, and its rebuilt check found no design description in the build
folder, since ``make clear-design-check`` had not been run, so it was
stopped and run again after both.

3 The 1.1 GHz grade
===================

The grade's top was laid out anew in the same way (run FT3), from the
grade's flow settings with the spine held at 47.52 um, around the grade's
lane of run FL1. The flow's own reading misses setup by 3.4 ps (9.8 ps in
all) on ``sp_ret_ready`` to the eight output clock gates' enables. Their
gates stand near x = 290 um and each gated subtree is about 200 ps deep, so
the enable must settle early. Sign-off's reading of the same database is
+11.4 ps, and flat timing gives +14.8 ps, so no ECO was made.

4 The six-lane derivative
=========================

The six-lane top was laid out again with release 1.3's flow settings (run
L6-14). It routed with no violation, but missed setup at SS by 542.8 ps
(TNS -1,014,578 ps) and hold at FF by 8.9 ps, and its core skew rose to
95.8 ps, against 73.2 ps on release 1.3's top. The worst path runs from
the return aligner's answer read index to a group's output register::

    Startpoint: u_return_aligner.answer_read_index[0]$_DFFE_PP_
    Endpoint: u_return_aligner.gen_output[6].output_data[9]$_DFF_P_
     587.2  587.2   clock network delay (propagated)
                    ...
                   2012.7   data arrival time
     488.4 1488.4   clock network delay (propagated)
                   -542.8   slack (VIOLATED)

The closing ECO's stages were run as scripted, after a fix to its slew step,
which stopped on a port named in the slew report. Their readings are given
in the following table.

====== ======================================= ========== ============ ========
Stage  Change                                  Setup WNS  TNS          Hold
====== ======================================= ========== ============ ========
L6-14  routed database, the flow's report      -542.8 ps  -1,014,578   -8.9 ps
1      threshold swap, 9,280 cells             -416.1 ps  -613,369     -6.0 ps
2      piled-up chains out, 63 repeaters       -416.1 ps  -613,369
3      route and repair                        -200.2 ps  -430,084     +1.4 ps
4      threshold swap, 1,018 cells             -200.2 ps  -418,389     +1.4 ps
5      repair once more, seven rounds          -111.6 ps  -227,519     +3.1 ps
====== ======================================= ========== ============ ========

Sign-off's slack check on the stage 5 database (written to DEF outside the
flow, ``--only slack,electrical``) gave::

    fail setup/func/SS: -0.097553 ns (at least 0), u_return_aligner.answer_read_index[1]$_DFFE_PP_/QN to u_return_aligner.gen_output[6].output_data[9]$_DFF_P_/D; 3490 of 40767 endpoints miss, by 144.2 ns in all
    fail output_setup/func/SS: -0.053878 ns (at least 0), u_return_aligner.gen_output[7].output_data[10]$_DFF_P_/QN to sp_ret_data[906]; 2 of 1120 endpoints miss, by 0.09885 ns in all
    fail hold/func/FF: -0.005117 ns (at least 0), sp_spill_data[615] to u_spill_ingress.in_data[615]$_DFF_P_/D; 140 of 40763 endpoints miss, by 0.2464 ns in all

The electrical check passed. On the worst path the read index's register is
clocked at 583 ps and the output register at about 488 ps, and 490 ps of
the path is the head decode and its fan-out to the 36 groups' registers,
with a further 340 ps in 14 repeaters on one wire across the die. Stage
5's repair gained little after its second round (-119.8 ps, then -111.6 ps
over five more). The sixth stage, which calibrates the port delays to flat
timing, stopped on a path inside the top::

    Error: eco_ports.tcl, 36 port budgets: setup from sp_ret_ready to u_return_aligner.gen_output[1].u_gate.u_icg/ENA (func slow) misses by -80.38 ps, a kind this stage cannot move

So ``make lanes6`` writes no final database, and release 1.4 has no whole
sign-off run, hand-off or own checks at six lanes. The 16-entry answer
queue adds a level to the head decode, and the six-lane return path
already closed release 1.3 with 0.5 ps to spare in flat timing.

Whether a clock skew ECO, which launches the late registers earlier, could
close the top was read on stage 5's database by the launch-layer report
(``make -f tools/lanes6.mk lanes6-launch-layers``, at commit fc22343). It
groups the start registers of the worst path to each end that misses into
families (every bit of an index, every entry of a queue), takes every
register of those families out of timing and reads the misses again, layer
by layer. Beside each family it gives the worst slack into its data pins,
ports included, which bounds how much earlier it can be launched. On the
stage's own extraction (SS rules of the kit update, setup in function
mode, register to register; slacks in ps) it gave:

===== ====== ======= ==================================== ====== ======
Layer Ends   Worst   Families with the most ends (ends)   Out    In
===== ====== ======= ==================================== ====== ======
1     3,719  -111.6  allocator's top slot (1,600)         -106.3 -102.8
                     answer read index (692)              -110.7 +82.5
                     fetch queue read index (601)         -111.6 +434.0
                     spill rotator pointer (347)          -108.4 +51.1
2     1,758  -99.5   answer write index (650)             -76.0  +286.7
                     fetch queue tags (593)               -99.5  +203.1
                     answer hit flags (326)               -71.5  -84.2
                     return rotator read pointers (166)   -95.4  -56.6
3     755    -75.7   fetch input tag (600)                -75.7  +244.3
4     562    -54.8   free command's tag (554)             -54.8  +616.6
5     1      -0.6    return rotator phase (1)             -0.6   +185.9
===== ====== ======= ==================================== ====== ======

A clock skew ECO cannot close the top. Launching every register of layer 1
earlier would leave layer 2 at -99.5 ps, and the allocator's top slot
misses by 102.8 ps on its way in as well as by 106.3 ps on its way out: the
loop from the top slot through the slot state read and the pop back to the
next top slot misses within itself, so no clock arrival moves it. The
answer hit flags and the return rotator's read pointers also miss on both
sides, the read pointers on the port path from ``sp_ret_ready``. On the
worst path of that loop (-87.2 ps in sign-off's parasitics, read in a
timing session of the router) 378 ps of the 942 ps are repeaters on the
two wires between the top slot, at x = 210 to 223 um, and the slot state
read, at x = 89 to 114 um. The allocator had spread over the whole width:
its slot state table at x = 53 to 137 um and its slot stack at 226 to
310 um.

A trial (L6-16, ``TOP_MIDDLE_REGION = 1`` in ``flow/lanes6/top.mk``, not
kept) put the control units back in a region at the middle of the spine
for global placement only, at the spine's region density of 0.55 (94.1 to
249.3 um), lifted with the bands before the repair. It was
judged at global route and dropped: setup -360.4 ps (total -456,565 ps)
against L6-14's -244.0 ps (total -265,984 ps) on global-route parasitics,
and 10,025 tracks over against 1,619, with 15.7% of the die over what
detailed routing can fill. Its worst path ran from the ingress's skid
count to lane 5's spill entries, which the region had pushed east of it.
Closing the six-lane top therefore needs the allocator's top-slot loop,
the answer queue's head and the return rotator's pointer updates shortened
in the RTL, or a floorplan that holds each of them together; neither was
tried.

5 Sign-off runs
===============

The whole sign-off runs, each with ``--record``, are given in the
following table.

============== ====== ================ ======== ======== ======== ============== ==========
Configuration  Run    Verdict          Setup    Hold     Power    Static drop    Mutants
============== ====== ================ ======== ======== ======== ============== ==========
ckb_lane_eco   E2     PASS, 29 groups  +113.7   +8.0 ps  35.37 mW 0.21%          26/30,
                                       ps                                        17/20
ckb_lane_fast  FL2    PASS, 29 groups  +76.3 ps +8.6 ps  38.84 mW 0.23%          26/30,
                                                                                 17/20
ckb_top_fast   FT3    PASS, 31 groups  +11.4 ps +8.2 ps  327.7 mW 2.04%, 2.09%   27/30,
                                                                                 20/20
ckb_top_clear  C3     PASS, 31 groups  +97.1 ps +8.3 ps  297.8 mW 1.85%, 1.90%   27/30,
                                                                                 20/20
============== ====== ================ ======== ======== ======== ============== ==========
