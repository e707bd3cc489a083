=====================================
Six-lane top: the rotated selects
=====================================

Release 1.6 meets setup and hold on the six-lane top at 1.0 GHz. One patch
on the release copy of the RTL (``eco/rotated_selects_rtl.patch``, after the
pop wait) changes only logic that a top with fewer lanes than groups
builds, so the eight-lane products keep their netlists and layouts. The
six-lane top was then laid out again with release 1.5's flow settings (runs
L6-19 to L6-21) and closed in timing by its closing ECO (run L6-22), whose
sign-off run failed the clock check alone, on one register's clock slew.

1 Cause
=======

On release 1.5's closing ECO (L6-18) the misses came in families that
share a start register and fan out across the spine. The launch-layer
report (``make -f tools/lanes6.mk lanes6-launch-layers`` on its fifth
stage, SS, register to register) gave the following first layer, slacks in
ps.

=========================================== ===== ======= =====
Start family                                Ends  Worst   Into
=========================================== ===== ======= =====
spill ingress skid count                    2,032 -169.4  +91.2
return aligner answer read index            895   -183.7  +16.2
allocator fetch queue read index            596   -172.1  +294.2
return rotator write pointers               40    -172.3  +113.0
allocator top slot                          24    -95.8   -64.5
=========================================== ===== ======= =====

Each start drives a select whose control reaches every bit of a lane or a
group. The answer read index chose the head answer's hit and start lane out
of 16 entries, and those chose the groups of all six lanes for the output
registers; the skid count chose every head data bit for the spill
rotator's entries from one register in the middle of the spine. On the
worst path of L6-18, 500 ps of the 1.09 ns were repeaters on the two wires
between the answer queue, the rotator's selects and the output register,
and every worst path lost 70 to 90 ps more to the clock, since the start
registers came at 560 to 580 ps and the wide registers at 480 to 500 ps.

2 Change
========

Each item of the patch keeps every port's value in every cycle and moves a
late decision or a decode off a wide select:

- the spill rotator's entries load their data and fields under their clock
  gates, through a select that only the write index and the lane's second
  group decide, so the issue decision reaches the entry's gate alone;
- the return aligner keeps the head answer's valid, hit and start lane in
  registers, loaded with the entry that is the head in the next cycle, in
  place of the 16-entry read;
- each return FIFO of the rotator keeps whether it holds one group and two
  in registers, loaded from the next cycle's fill;
- each group column of the spill ingress selects its head data by its own
  registered copies of the head's source and skid index, which the group
  bands of ``flow/top/spine_regions.tcl`` place with the column.

The 1.0 GHz top synthesizes to the same netlist byte for byte. Laid out
again from its floorplan with the new RTL and flow, the 1.0 GHz top (as
C5) and the grade's lane and top (as FL3 and FT4) gave the same DEF,
netlist, parasitics and bumps, and the same GDS but for its dates.

The six-lane bench passes all twelve runs with the same figures (spill 770
and fetch 768 bits a cycle over the workload run, every rate of the
workload records unchanged), the fetch latency stays at 12 cycles at worst
(``lanes6-latency``), and ``lanes6-latency-bad`` still fails the copy with
one more register stage on the lane returns, whose patch now also delays
the FIFOs' fill registers. ``make lockstep`` drives the release copy
without the patch and the six-lane copy with it from one constrained-random
stimulus and compares every output in every cycle: 16 seeds of 50,000
cycles agree, and the two faults of ``tests/cases`` (the head valid without
the push into the head, a column's skid index without the pop) fail every
seed. The patch's claim covers ports only: in reset cycles the spill
rotator's entries load through their open gates with the new select, which
differs from the old one's inside the rotator with ``wr_valid`` low.

3 Trials at global route
========================

Each trial was judged on the flow's global-route report, on estimated
parasitics, as given in the following table.

====== ========================================= ========== ========== ==========
Run    Change                                    Setup WNS  TNS        Overflow
====== ========================================= ========== ========== ==========
L6-17  release 1.5                               -298.6 ps  -360,243   1,748
L6-19  spill entries, aligner head, FIFO fill    -260.9 ps  -292,073   5,628
L6-20  L6-19 with the column selects and a slot  failed                44,720
       table region at 0.60, 155.0 to 188.5 um
L6-21  L6-19 with the column selects             -174.7 ps  -62,839    3,882
====== ========================================= ========== ========== ==========

L6-19 took the answer read index off the worst paths (+176.9 ps), but the
skid count's select still ran from x = 144 um to group 0's band at 35 um
and the data from there to the rotator's select at 162 um and on to lane
1's band at 9 um (-260.9 ps). Its fetch hit check ran from the fetch queue
at 232 um to the slot table's read at 52 um and back to 253 um
(-214.7 ps). L6-20 held the slot table's 2,304 registers and clock gates in
a region at the middle of the spine for global placement. The region spanned
the whole height between the bands, every bus between the outer columns
had to pass over it, and global routing stopped on 44,720 tracks over, up
to 216% near (167.6, 171.0) um, so the region was dropped. L6-21, the
column selects without the region, is the layout that was taken on. Its
worst paths at global route were the registered head hit into the output
registers (324 ends, -174.7 ps), the column skid index into the spill
entries (-105.5 ps), the core reset into the output registers (-99.2 ps)
and the fetch queue into the answer queue's start lanes (-90.8 ps). The
same run with three threads, the flow's count, gave the same figures as
the trial's four.

4 Route and closing ECO
=======================

L6-21 was routed with no router violation and no antenna fault. The
router's first reading after detailed routing was -60.4 ps (total
-11,529 ps), against -174.0 ps (total -129,141 ps) for L6-17, and its
repair on the extracted routes ended at -2.9 ps. The flow's routed report
on the kit update's SS rules read -498.7 ps (total -98,249 ps), the worst
being the output ``sp_ret_data[932]`` behind 25 repeaters from group 7's
register, and hold +3.7 ps. The closing ECO's stages gave the following
readings, each the stage's own session.

===== ======================================== ========== ========== ========
Stage Change                                   Setup WNS  TNS        Hold
===== ======================================== ========== ========== ========
L6-21 routed database, the flow's report       -498.7 ps  -98,249    +3.7 ps
1     threshold swap, 4,876 cells              -359.8 ps  -33,374    +3.1 ps
2     piled-up chains out, 245 repeaters
3     route and repair, 10 ps margin           +1.5 ps    0          +3.1 ps
4     threshold swap, no cell                  +6.2 ps    0          +3.1 ps
5     repair once more, one round kept         +8.7 ps    0          +3.1 ps
6     port paths, none under its flat target
===== ======================================== ========== ========== ========

The first pass of the ECO had no setup margin in its repairs. Its stages 3
and 5 ended at +0.6 ps, and sign-off's slack check on its final database
read -1.2 ps at SS on one endpoint, from ``sp_ret_ready`` through the
output load gate to group 7's output clock gate enable, 113 um away; every
other item of the slack and electrical checks passed. A margin of 10 ps in
stage 5 alone changed nothing, since both of its rounds were undone for too
little gain. With the margin in stages 3 and 5 (``ECO_REPAIR_SETUP`` in
``tools/lanes6.mk``), the final database above gave, in sign-off's slack
and electrical checks (``--only slack,electrical``, a folder of its own)::

  figures: period_ns=1 setup_slack_ns=0.013569 hold_slack_ns=0.002533

with every item passed: setup +13.6 ps at SS, output setup +71.3 ps, hold
+2.5 ps at FF, and the worst slew 271.6 ps against 320 ps.

5 Sign-off
==========

The whole sign-off run of L6-22 (``signoff run signoff/ckb_top_lanes6.toml
--record``, at commit d5ed579) passed 30 groups and failed the clock check
alone::

  fail slew/func/TT: 62.421 ps (at most 60), u_clock_reset.u_divider.divider_state$_DFF_P_/CLK; 1 of 19614 pins over

The tree had hung the divider register and the core clock gate on a trunk
output 111.5 um away, the fault that the 1.0 GHz top's first layout of
release 1.5 had shown (run C4). The six-lane settings now take that top's
divider reach of 80 um (``TOP_DIVIDER_REACH``). The layout run again with
it (L6-23) hung both on a leaf 24.0 um away, with the control domain
3.3 ps before the spine's mean, and read -174.3 ps (total -77,195 ps) at
global route with 3,206 tracks over.

L6-23's flow repair after routing kept none of its 14 rounds, since most
of its cells did not route or the rest lost more than they won, so the
routed report read -368.7 ps (total -402,639 ps) against L6-21's -498.7 ps
(total -98,249 ps), and hold -0.8 ps. Its closing ECO (L6-24) gave the
readings of the following table, and was stopped after stage 5, which was
still losing little more than 10 ps a round.

===== ======================================== ========== ========== ========
Stage Change                                   Setup WNS  TNS        Hold
===== ======================================== ========== ========== ========
L6-23 routed database, the flow's report       -368.7 ps  -402,639   -0.8 ps
1     threshold swap, 13,413 cells             -247.7 ps  -164,256   -1.2 ps
2     piled-up chains out, 3 repeaters
3     route and repair, 10 ps margin           -89.5 ps   -47,877    -1.2 ps
4     threshold swap, 531 cells                -79.1 ps   -46,390    -1.2 ps
5     repair once more, four rounds            -66.8 ps   -37,144    -1.1 ps
===== ======================================== ========== ========== ========

So L6-22 stays the best routed database, and the settings were set back to
its own (commit f6b4aea). The divider's clock slew stands in
``signoff/pending`` with its figure. L6-22's whole sign-off run gave the
following figures, beside release 1.3's signed-off top.

=============================== ===================== =====================
Figure                          L6-13 (release 1.3)   L6-22 (release 1.6)
=============================== ===================== =====================
verdict                         PASS, 31 groups       FAIL, 30 groups
                                                      passed, clocks failed
setup, function mode, SS        +13.4 ps              +13.6 ps
output setup, SS                +66.8 ps              +71.3 ps
hold, FF                        +1.9 ps               +2.5 ps
port register skew, SS          23.4 ps               20.6 ps
static drop                     1.87% VDD, 2.04% VSS  1.75% VDD, 1.91% VSS
power as run, TT                254.83 mW             232.85 mW
cell area                       13,761.8 um2          14,411.0 um2
wire length                     1,535,350 um          1,561,120 um
cells synthesized               52,647                56,043
=============================== ===================== =====================

``checks-lanes6`` on L6-22 passes all eight checks: flat setup +8.2 ps and
hold +2.9 ps in both modes at SS and FF, core insertion 463.9 to 541.4 ps
(skew 77.4 ps), control 546.7 to 548.5 ps, SLVT 9.1% of 200,038 cells, 28
scan chains shifted, the four-state reset with the payload, and the
floorplan, pins, layers and spine density (56.1% of the spine's band, 57.7%
of its rows, within 55 to 65%). ``make handoff-lanes6``
at commit d5ed579 wrote 23 files with the manifest ``commit d5ed579 clean``
and read every plain constraint back in 12 sessions at SS, TT and FF, all
passing.

6 Not done
==========

- The clock check of L6-22 fails on the divider's slew at TT, so the
  six-lane top is not signed off, and its release bars were not run.
- L6-19 to L6-24 were built in a second checkout's build folder. ``make
  lanes6`` in the project's build folder at commit f6b4aea then gave
  L6-22 again: the same netlist and parasitics, byte for byte, and the same
  GDS but for its dates as the hand-off of d5ed579, and the same ECO
  reports. No sign-off run was made on that rebuild.
- Only one form of the divider fix was tried. On L6-22 the divider
  register and the core clock gate were placed at x = 20 um, and their
  clock net runs 193.3 um from a BUFx16f trunk buffer at (112.2, 128.0) um
  that also drives three tree buffers near it; the flow's TT extraction
  reads 62.0 ps at both pins, 26.7 ps at the driver. A buffer on the
  divider's branch by ECO, which keeps the tree, was not tried. It would
  delay the control domain, which L6-22's tree set 20.1 ps before the
  spine's mean.
