=====================================================
Six-lane top: outline, placement and global route
=====================================================

The six-lane top (release 1.3) was taken from synthesis to global route in
ten runs at 1.0 GHz on the updated kit, with the kit-update lane in all six
places. Each run below changed what the one before showed to be the cause of
its overflow or its misses. Runs L6-1 to L6-3, L6-5, L6-6 and L6-8 failed
global routing; L6-4, L6-7, L6-9 and L6-10 passed it, and L6-7's detailed
routing did not converge. L6-4, L6-9 and L6-10 were routed with no router
violation and miss setup; L6-10 is the best routed database.
The figures are the flow's own (``make -f tools/lanes6.mk``), on estimated
wires, and the crossing counts are those of ``scripts/crossings.py`` on the
placed DEF of each run.

1 Trial synthesis and outline
=============================

Synthesis of release 1.1's RTL at six lanes gave 52,653 cells with the six
lane instances, 19,029 registers and 9,315 um2 of standard cells in the
spine, against 7,298 um2 at eight lanes (1,024 queue and output flip-flops
of the spill rotator, 6,144 of the return rotator's lane buffers). The
outline takes three lane columns at the eight-lane pitch, 343.44 um. The
first run took a spine of 75.60 um, which holds the spine's cells at about
57% of its rows after the eight-lane growth of 1.54 from synthesis; the
third run took the ceiling of 77.76 um (die 343.44 x 263.52 um, 90,503 um2)
because every horizontal track was needed.

The north edge holds 2,106 scratchpad pins spread evenly over the free M7
tracks, at a mean pitch of 0.161 um and one track at the least.

2 Runs
======

Table 1 lists the runs. Overflow is the global router's count of tracks over
the capacity that the layer adjustment leaves.

===== ======================================== ============== ========================== =================
Run   Change                                   Placed setup   Global route               Crossings 0|1, 1|2
===== ======================================== ============== ========================== =================
L6-1  spine 75.60 um, placement free           +67.1 ps       failed: 14,672             2,916, 3,425
                                                              tracks over at the first
                                                              pass, 101,641 at the last
L6-2  each lane's rotator registers in a band  -102.6 ps      failed: 380,470            6,528, 6,273
      under its lane (density 0.60)                           tracks over, 33.2% of the
                                                              die above capacity
L6-3  spine 77.76 um, placement free, middle   not read       failed: 3,183              2,503, 3,241
      region at density 0.70, M4 and M6                       at the first pass, 204,371
      adjustment 0.10                                         after the flow's repair
L6-4  as L6-3, no repair after global route    not read       passed: 3,183 tracks over  2,503, 3,241
                                                              on 2,791 gcell edges, all
                                                              with free tracks
L6-5  as L6-4, each lane's rotator registers   not read       failed: 223,413; 399,460   3,986, 4,065
      and each group's port registers in a                    with a spine of 73.44 um
      band (density 0.65), the aim of the
      spine's flip-flops at 520 ps
L6-6  as L6-5, logic cells join a band by      not read       failed: 73,303; 124,564    3,862, 4,589
      their loads or drivers, one pass                        with a spine of 73.44 um
L6-7  as L6-6, in passes until none joins,     +7.4 ps        passed: 6,725 tracks over, 3,999, 3,408
      wide inputs from outside the bands not                  1 gcell edge short; at
      counted                                                 73.44 um failed: 9,922
L6-8  as L6-7, wide inputs counted             +42.9 ps       failed: 83,324             4,130, 4,981
L6-9  as L6-7, control units left to           +24.4 ps       passed: 1,977 tracks over, 2,983, 2,300
      placement (no middle region)                            1 gcell edge short
L6-9e as L6-9, bands at density 0.55           -140.6 ps      passed: 3,553 tracks over  not counted
L6-10 as L6-9, bands lifted before the         +56.7 ps       passed: 3,113 tracks over  2,909, 2,272
      placement repair
===== ======================================== ============== ========================== =================

L6-1 left the lower half of the spine almost empty of horizontal wires. The
overflow lay between y = 140 and 168 um and x = 80 and 260 um, where the
ingress, skid and output registers under the north pins and the rotators'
queues, which the placer gathered under those registers, met the buses
between the columns. The placed DEF showed the whole spill rotator in
column 0 and all six return buffers in column 2, so every lane's data
crossed the spine.

L6-2 held each lane's queue and return buffer registers in a band along the
spine's edge under its lane. The horizontal overflow then spread over the
spine's whole height, but the crossings doubled (6,528 and 6,273 nets):
the select logic, which synthesis split into AND-OR gates, and the port
registers drifted away from both ends. At the cut x = 119.7 um the router
asked for 4,638 tracks where 2,537 were left, and the setup repair had to
buffer the long return paths (worst placed path 102.6 ps short, into
``gen_output[0].output_data``). Bands of registers alone are not enough.

L6-3 went back to free placement, took the spine to its ceiling and let M4
and M6 keep 10% of their tracks for pin access in place of 25%, because the
buses run long and straight on them. The first pass left 3,183 tracks over
the adjusted capacity, all with free tracks. The flow's repair after global
routing then buffered 37,035 nets with 44,171 buffers: it took 23,264 nets
into or over the lanes to need sharper edges, which no limit of the
specification asks for, and 11,709 nets to sit too near their limits for
what routing may add. Only 42 slew violations were real. The buffers sit in
the spine and took the overflow to 204,371 tracks.

L6-4 leaves that repair out (``SKIP_INCREMENTAL_REPAIR``): slew and timing
are repaired once on the routed and extracted top, as at eight lanes. Global
routing passed in its first pass, and detailed routing ended with no
violation. The repair on the extracted routes kept 13 of 17 rounds' worth of
changes and stopped at a setup slack of -104.7 ps (total -6,310.6 ps) with
hold at +3.1 ps, and left 41 pins past their slew or load limit (90 when
it began), the worst by 71%.

L6-4 is the best routed database of the derivative. The flow's routed
report, one corner a session on its own extraction, reads worse than the
repair's own figure, because the worst paths end at output ports:

::

  corner slow constraints ckb_top_func.sdc
  setup wns   -608.5 ps  tns   -14780.2 ps
  corner fast constraints ckb_top_func.sdc
  hold  wns      2.3 ps  tns       0.0 ps
  corner slow constraints ckb_top_shift.sdc
  hold  wns     -3.9 ps  tns     -25.9 ps
  sp_ret_data[125] (output)   1064.65 1673.10 -608.45 (VIOLATED)
  sp_ret_data[877] (output)   1064.65 1393.36 -328.71 (VIOLATED)
  core flip-flops, spine and lanes:  501.2 to  587.1 ps, skew  86.0 ps

The return output registers stand far from their pins, which the
placement's crossing count also shows, and without the repair after global
routing nothing buffered those wires before they were routed. The next run
must hold each group's port registers under its pins by region; that run
was not made. The core flip-flops reach up to 587.1 ps, inside the 595 ps
limit but outside the plan's window of 460 to 560 ps.

L6-5 held each lane's rotator registers (spill queue and return FIFO, 1,646
flip-flops) in a band under the lane, as L6-2 did, and each group's ingress,
skid and return output registers (515) in a band under its pins, below the
north lanes' bands (``TOP_LANE_REGION_DENSITY``,
``TOP_GROUP_REGION_DENSITY``). The spine's flip-flops were aimed at 520 ps
instead of 555 ps, since L6-4 put the lane clock pins at 359 to 365 ps and
the core flip-flops up to 587.1 ps. With both ends of every select held, the
placer took the selects' logic to the median of its inputs, the middle
column, which the control units' region (0.70, now 89 um wide, because the
bands took its height) had nearly filled; the outer columns' spine stood
half empty. A spine of 73.44 um, tried beside it for the spine density,
failed worse.

L6-6 let a logic cell join a band when all the cells that its outputs drive,
or all the cells that drive its inputs, are in that band, grown from the
registers through a work list that skips wide nets. Cells whose turn came
before a neighbour on a wide net had joined stayed free. 1,876 nets driven
from the return rotator crossed 1|2 eastward, against 864 return signals in
the RTL count, which points at the FIFOs' read selects.

L6-7 grows the bands in passes over every free logic cell until none joins
(7 passes; 2,123 logic cells left free), and does not count a wide input
net that no band drives, such as a select's decoded control, so a select's
first gates, which synthesis shares between destinations, stand at their
data's source. Global routing passed with 6,725 tracks over and placed
setup was +7.4 ps, but detailed routing stopped after 17 passes at 1,373
violations (678 shorts and 417 spacing faults at the 15th pass, on M2 and
M4 mostly), between x = 120 and 180 um and y = 130 and 160 um: the control
units' region at 0.70, 115 um wide, spanned the whole middle column, through
which every bus between the outer columns passes, and the bands of lanes 2
and 3 and groups 3 and 4 filled the rest of its height. The flow's repair
on the extracted routes did not start on a route that far from closing.

L6-8 counted every input net, so the shared first gates stayed free. The
placer took them to the middle column and global routing failed (83,324),
which confirms L6-7's rule.

L6-9 leaves the control units to placement (``TOP_MIDDLE_REGION = 0``);
the bands are those of L6-7. The allocator spread at the placement density
over the spine's free rows, the middle column was no longer the densest, and
the placed crossings fell to 2,983 and 2,300, the nearest of any run to the
RTL count. Global routing passed with 1,977 tracks over, the fewest of any
run, and placed setup was +24.4 ps. L6-9e, the same with the bands at 0.55,
passed global routing with 3,553 over but placed setup fell to -140.6 ps
(its paths were not read), so it was not taken further.

L6-9 was routed with no router violation, but its routed report read setup
-575.0 ps at SS (total -770,367.7 ps) and hold -8.9 ps at SS and -3.8 ps in
shift mode at FF. Its worst path ran from a return FIFO's write pointer in
lane 0's band through the beat's readiness logic to ``gen_output[1]``, and
its buffers went back and forth across the middle column (x = 190, 176,
154, 188 and 140 um): the placement repair's buffers, which belong to no
band, were legalized outside the bands that their wires pass. The estimate
on global-route parasitics (a timing session on the global-route database,
outside the flow) read -274.4 ps, against +37.0 ps after the clock tree on
placement estimates. Its lane clock pins came at 295 to 366 ps, lanes 2
and 3 70 ps after the others, and the core flip-flops at 437.5 to 563.2 ps.

L6-10 lifts the bands once global placement has placed their members
(``PRE_RESIZE_TCL``), so the repair's buffers and detailed placement work
without them. On global-route parasitics setup read -191.6 ps (total
-106,814 ps). Two more trials were judged there and dropped: the flow's
repair after global routing (``SKIP_INCREMENTAL_REPAIR = 0``) inserted
51,237 buffers in 42,210 nets and took the overflow to 68,401, and a setup
margin of 150 ps after the clock tree read -161.0 ps but a total of
-140,989 ps with 4,674 tracks over. L6-10 was routed with no router
violation and no antenna fault. The flow's repair on the extracted routes
read -86.9 ps (total -11,399 ps) and hold -18.9 ps and kept none of its 12
rounds; the shift-mode hold repair that follows met hold. The routed
report, one corner a session on the final database, gave the following
figures.

::

  corner slow constraints ckb_top_func.sdc
  setup wns   -369.4 ps  tns  -347827.4 ps
  hold  wns      2.3 ps  tns        0.0 ps
  corner fast constraints ckb_top_func.sdc
  setup wns     31.9 ps  tns        0.0 ps
  hold  wns      3.1 ps  tns        0.0 ps
  corner slow constraints ckb_top_shift.sdc
  hold  wns     10.7 ps  tns        0.0 ps
  corner fast constraints ckb_top_shift.sdc
  hold  wns      3.1 ps  tns        0.0 ps
  spine flip-flops  18933  arrival  490.4 to  539.4 ps
  control flip-flops   95  arrival  600.7 to  602.4 ps
  lane clock pins 317.3 to 322.3 ps, lane flip-flops 459.3 to 518.9 ps

The clock tree meets the plan's window: lane clock pins at 317.3 to
322.3 ps, within 315 to 345 ps, and the core flip-flops at 459.3 to
539.4 ps. The worst paths are the rotators' selects: the spill rotator's
queue entries of lanes 0 and 4 (-369.4 ps, from the skid count through the
select control to 384 entry bits of each lane), the return output
registers of groups 0 and 7 (-323.9 ps) and one return output port
(``sp_ret_data[939]``, -310.8 ps). Each path crosses up to two column
boundaries and its control fans out to every bit of a lane or a group. On
placement estimates these paths met timing (+56.7 ps), so no repair before
routing worked on them; the routed wires read 300 to 400 ps slower. The
spine holds 13,699 um2 of cells, 53.1% of its rows.

3 Crossings against the tracks
==============================

Counted from the RTL's selects with the selects where the plan puts them,
2,142 signals cross the boundary between columns 0 and 1 and 2,238 that
between columns 1 and 2, against 2,105 and 2,043 free horizontal tracks on
M4 and M6 in the spine of 77.76 and 75.60 um (the spine's M6 straps and the
rails' via stacks taken off) and 2,411 free M6 tracks over the two lane
rows. Selecting the second entries of the return path before the east
boundary removes 256 crossings there. Every placement crossed more than the
RTL count, because the placer does not keep the selects and the port
registers where the plan puts them (Table 1).

5 Eight lanes against six
=========================

The eight-lane block of release 1.1 (run TC1, signed off) and the
six-lane derivative (run L6-12, the closing ECO on L6-10, signed off; see
"Six-lane top: closing ECO") compare as in the following table. Both
figures of each row are sign-off's run records, with the worst path as
sign-off names it.

=============================== ========================= =================================
Item                            Eight lanes, TC1          Six lanes, L6-12
=============================== ========================= =================================
die                             460.08 x 233.28 um,       343.44 x 263.52 um, 90,503.3 um2
                                107,327.5 um2             (84.3%)
spine cells over the spine's    11,252.2 um2, 54.2%       13,729 um2, 53.2%
rows
cells, synthesized              38,141                    52,647
wire length                     754,169 um                1,534,900 um
setup, function mode, SS        +87.6 ps                  +13.1 ps, ``sp_ret_ready`` to a
                                                          return output clock gate enable
hold, FF                        +7.9 ps                   +1.9 ps
power as run, TT                319.7 mW                  254.8 mW
power at the specification's    204.3 mW                  168.2 mW
SRAM figures alone
static drop, top                1.97% VDD, 2.02% VSS      1.87% VDD, 2.04% VSS
=============================== ========================= =================================

The derivative saves 16% of the area and 18% of the power with the
specification's SRAM figures, but its spine carries the rotators, whose
selects cross the column boundaries: twice the wire length, about twice
the spine's combinational power, and setup that the flow's routed database
missed by 324.8 ps and that a closing ECO of threshold swaps, repeater
chains taken out and repair on the extracted routes closed.

6 Not done
==========

Setup at SS was missed on every routed database of the flow. Three
different attempts at the cause each reached routing: L6-4 (free
placement, -608.5 ps at the return outputs, whose registers stood far from
their pins), L6-9 (port registers, rotators and selects in bands, -575.0 ps
through buffers pushed out of the bands) and L6-10 (bands lifted before the
repair, -369.4 ps at the rotators' selects, on the flow's extraction). The
closing ECO on L6-10 (run L6-12) met it. Not tried: a repair after global
routing limited to timing (the flow's buffered 42,210 nets), a pipeline
register on the crossing (the fetch latency has no cycle to spare, plan
Section 13.8), or selects split before each boundary in the RTL (plan
Section 13.4). The spine density stays below 55% because the spine is at
the height that the crossings need; a spine of 73.44 um failed global
routing in L6-5 and L6-7.
