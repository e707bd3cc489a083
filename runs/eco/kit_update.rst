==========================================
Kit-update ECO of the routed lane and top
==========================================

The kit update bans the 4-input AOI and OAI cells and the smallest SLVT
flip-flops, and raises M1 to M5 wire capacitance by 8%. It is taken by ECO on
the routed base databases, lane first, with ``make -f tools/eco.mk eco``. The
stages are replacement, legalization with the unchanged cells locked, repair
on the updated estimates, incremental routing with repair on wires extracted
by the updated rules, and fill with the final views. The top is timed with the
ECO lane's views.

1 Replacement
=============

The banned cells found in the base databases are listed in the following
table. No flip-flop is banned in either level, because the flow keeps flops
in LVT.

========================== ======= =======
Banned cell                Lane    Top
========================== ======= =======
``OAI22x1_ASAP7_75t_L``    514     89
``OAI22x1_ASAP7_75t_SL``   1       2
``AOI22x1_ASAP7_75t_L``    1       5
``AOI211x1_ASAP7_75t_L``   0       178
Total                      516     274
========================== ======= =======

The flow's dont-use list bars every ``xp`` cell, so AOI32 and OAI32, which
exist only at that drive, are not targets. An OAI22 becomes an OAI21 whose B
input is an OR2 of one input pair, and an AOI22 becomes an AOI21 with an AND2
in the same place. The pair with less setup slack in the base stays on the
direct inputs. An AOI211 becomes an AOI221 with B1 and B2 on the one B input.
Each replacement keeps the banned cell's name, place and Vt. The equivalence
check proves the ECO netlist of each level equal to the base netlist, register
by register, with the macros and lanes compared at their pins.

2 Placement, repair and routing
===============================

Legalization among the locked cells moved only the replacements, by at most
5.9 um in the lane and 6.8 um at the top. In the lane 39 of them found no free
site within 12 rows of their place.

Repair before routing resized about 2,100 cells of the lane on paths that met
timing, when it was run without a failing end. It now runs only where an
estimate misses the base flow's margin (setup 30 ps and hold 5 ps in the lane,
20 ps and 3 ps at the top), and then on the failing paths alone. Neither level
missed: the estimates read 106.5 ps and 7.4 ps in the lane, and 40.2 ps and
7.8 ps at the top.

The wires of every net that a stage touched are destroyed inside an
incremental global route, and the detailed router wires them again: 1,090
nets in the lane and 1,174 at the top. The router stopped on no untouched net
for a pin without access. On the extracted wires the lane read 107.1 ps of
setup slack and 8.1 ps of hold, and the top 78.2 ps and 8.4 ps. The repair
there, and the top's shift-mode hold session, kept none of their rounds,
because no round gained more than it lost. The top read three pins at or
over a slew or load limit, as its base did, and sign-off's electrical check
passes.

3 Result
========

The figures of the flow's own routed reports are given in the following
table, base against ECO. Setup is function mode at the slow corner and hold is
the worse mode at the fast corner. Area is the netlist's standard-cell area
without taps and fill.

============================ =============== =============== =============== ===============
Figure                       Lane, base      Lane, ECO       Top, base       Top, ECO
============================ =============== =============== =============== ===============
Banned instances             516             0               274             0
Cells added, changed         \-              516, 516        \-              96, 274
Setup WNS, func slow         113.8 ps        106.8 ps        85.3 ps         78.1 ps
Hold WNS, fast               8.3 ps          8.3 ps          8.6 ps          8.5 ps
TNS, setup and hold          0               0               0               0
Cell area                    2,903.6 um2     2,933.7 um2     11,140.2 um2    11,151.0 um2
Utilization (plan's)         52.1 %          52.6 %          \-              \-
Router violations            0               0               0               0
Run time                     \-              30 s            \-              85 s
============================ =============== =============== =============== ===============

The ECO lane's abstract is equal to the base lane's byte for byte, and the
top's pins and lane placements are those of the base.

4 Sign-off
==========

Both ECO configurations were signed off in whole runs with ``--record``
(runs E1 and TE1), against the whole runs of their bases (runs 9 and T9),
with the derived Liberty and extraction rules under ``[[corner]]`` and a
``[frozen]`` table against the base's routed DEF. The figures are given in
the following table.

=================== ============ ============ ============ ============
Figure              Lane, base   Lane, ECO    Top, base    Top, ECO
=================== ============ ============ ============ ============
Verdict             PASS, 28     PASS, 29     PASS, 30     PASS, 31
Setup, every mode   119.5 ps     113.7 ps     91.7 ps      88.2 ps
Hold, every corner  8.1 ps       8.0 ps       7.8 ps       7.9 ps
Static drop         0.21%        0.21%        1.96%, 2.02% 1.97%, 2.02%
Power, workload     37.47 mW     37.57 mW     318.4 mW     319.4 mW
Cell area           2,903.6 um2  2,933.7 um2  11,140 um2   11,151 um2
Wire at SS          21.97 pF     24.02 pF     119.07 pF    123.75 pF
Port skew, SS       15.3 ps      16.3 ps      12.7 ps      12.8 ps
=================== ============ ============ ============ ============

The frozen check read no change of ports, pins, pin order or outline at
either level, and the top's levels check read the ECO lane's own run::

  ckb_lane_eco frozen  ports 0 changes; pins 0 changes; pin_order 0 changes; outline 0 changes
  ckb_top_eco  levels  ckb_lane build/signoff/ckb_lane_eco/report.json says PASS
  SIGNOFF PASS ckb_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ckb_top_eco: 31 passed; not applicable: antenna, faults, record

The worst hold paths are still scan links with no logic between the
flip-flops: in the lane between two unpacker window words (8.0 ps), and at
the top the same tag registers of the allocator as in the base (7.9 ps).
The worst setup path of the ECO top runs from the allocator's fetch count to
a slot state (88.2 ps).

The capacitance change was read on one net. Net ``_03876_`` of the base
lane, 99.6 um on M2 to M4, extracts to 18.4865 fF with the kit's rules and
to 19.9654 fF with the derived rules, 1.0800 times as much
(``scripts/net_cap.tcl``). The whole lane's wire capacitance at SS rose from
21.97 pF to 24.02 pF, while its wire length rose by 0.5% (130,204 um to
130,918 um).

The project's own checks on the ECO databases (``make checks-eco``) all
pass: no banned instance in either DEF or netlist, scan shift through 4
lane and 36 top chains, 12 of 12 control outputs known after reset on the
routed netlists, SLVT 1.8% of the lane's cells and 2.3% of the block's,
utilization 52.6%, core clock insertion 478.5 to 543.7 ps flat (skew
65.2 ps), control clock 531.5 to 533.1 ps, and flat timing in both modes at
SS and FF with setup at least 78.1 ps and hold at least 8.3 ps.

The clock arrivals at SS were read again on the ECO databases for release
1.0.1, from the ECO summaries of ``make eco`` (the lane's routed report and
the top's routed clock report with the ECO lane's view). The ECO keeps both
clock trees, and each arrival grew by about 1 ps with the wire capacitance.

.. code-block:: text

   register insertion 150.1 to 175.5 ps (mean of early and late), spread 25.5 ps   lane, base
   register insertion 151.9 to 179.2 ps (mean of early and late), spread 27.3 ps   lane, ECO
   lane pin gen_lane[0].u_lane/clk     arrival  339.3 ps  slew  24.3              top, ECO
   lane pin gen_lane[4].u_lane/clk     arrival  328.4 ps  slew  33.7              top, ECO
   divider u_clock_reset.u_divider.divider_state$_DFF_P_  arrival  349.7 ps       top, ECO

The eight lane clock pins of the ECO top arrive at 328.4 to 339.3 ps (base
327.5 to 338.4 ps), inside the plan's 315 to 345 ps.

5 Not checked
=============

Sign-off's DRC drew 226 of the top's 1,128 windows and 36 of the lane's
110 in runs E1 and TE1. Further draws under other seeds are recorded in
the DRC draws record (``runs/eco/drc_draws.rst``). The ECO lane's layout
was judged by the ECO top through its abstract and GDS, and flat only in the
own timing and insertion checks. No kit file was compared with a released
update, since the change is derived by script from the installed kit.
