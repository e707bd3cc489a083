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
top's pins and lane placements are those of the base. Sign-off's slack and
electrical checks on the ECO configurations passed at both levels, as given
in the following table. The base figures are those of the whole sign-off runs
of commit ab7c4fe. The top's base database was rebuilt since from a later
tree, and no whole sign-off run of it was made, so its ECO is compared with
the flow's own reports in the table above.

=================== ============ ============ ============ ============
Sign-off slack      Lane, base   Lane, ECO    Top, base    Top, ECO
=================== ============ ============ ============ ============
Setup, every mode   119.5 ps     113.7 ps     95.0 ps      88.2 ps
Hold, every corner  8.1 ps       8.0 ps       7.6 ps       7.9 ps
=================== ============ ============ ============ ============

4 Not checked
=============

Only sign-off's slack and electrical checks were run on the ECO databases.
DRC, LVS, IR drop, the frozen outline and the project's own checks on the ECO
databases were not run for this record.
