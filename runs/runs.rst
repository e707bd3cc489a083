=================
Dalian-CKB runs
=================

Each run that decided something is listed in the following tables, the lane
first. Setup is at the slow corner and hold at the fast one. Up to global
route the figures are the flow's own, on estimated wires. The routed rows are
sign-off's, on extracted wires. Overflow counts gcell edges over the
capacity that the 25% layer adjustment leaves, none short of tracks. DRC
counts the router's markers as sign-off reads them. Area is the standard-cell
area with taps, without fill and decap, and the plan's utilization.

=== ================================= ========= === ====== ======== === ====== ========================
Run Stage reached                     Setup WNS TNS Hold   Overflow DRC Record Area
=== ================================= ========= === ====== ======== === ====== ========================
1   placement (before the tree)       111.7 ps  0   7.4 ps              \-     2,487 um2, 47.4 %
2   clock tree, hold margin 15 ps     97.8 ps   0   5.3 ps              [1]_   stopped at 2,940 buffers
3   clock tree, hold margin 5 ps      109.8 ps  0   6.0 ps              [2]_   2,743 um2, 52.3 %
4   global route                      93.2 ps   0   7.2 ps 72           [3]_   2,783 um2, 53.0 %
5   routed, filled, GDS               111.8 ps  0   2.4 ps 72       0   [4]_   2,783 um2, 53.0 %
6   as 5, repaired on extracted wires 112.0 ps  0   8.9 ps 72       0   [4]_   2,801 um2, 53.4 %
7   as 6, RTL of 468923b              113.8 ps  0   8.3 ps 56                  2,923 um2, 52.1 %
8   as 7, supply vias off bank pins   119.5 ps  0   8.1 ps 56       0   [7]_   2,904 um2, 52.1 %
9   as 8, signed off at closure       119.5 ps  0   8.1 ps 56       0   [8]_   2,904 um2, 52.1 %
E1  kit-update ECO of run 9           113.7 ps  0   8.0 ps          0   [9]_   2,934 um2, 52.6 %
=== ================================= ========= === ====== ======== === ====== ========================

Run 8 is a whole sign-off run (SIGNOFF PASS) of the lane of commit 423c526,
whose supply vias keep clear of the banks' signal pins; its netlist, signal
wiring and views equal run 7's. Run 7 is the flow's own report after the
bank scheduling fix, which grew the lane by 5%; the outline follows the
synthesized area, and utilization stayed in the band. Its overflow count is the last global-route pass's, and
it was not run through sign-off.

Run 1 is the placement that the clock tree starts from, with ideal clocks.
Runs 2 and 3 differ in the hold margin and in how the macro clock pins were
hung on the tree.

.. [1] Lane clock tree: macro clock pins, and Lane hold repair and its margin.
.. [2] Lane hold repair and its margin.
.. [3] Lane global route over the macro row.
.. [4] First sign-off of the routed lane.
.. [8] Closure of the first pass's open items.
.. [9] Kit-update ECO of the routed lane and top.

Run 9 is run 8's layout signed off again with the bench's protocol run.
E1 is the lane of run 9 after the kit-update ECO, signed off with the
derived Liberty and extraction rules; its DRC count is the router's.

The top's runs are listed in the following table, on placement estimates.

=== ================================= ========== =========== ======= ======== === ========================
Run Stage reached                     Setup WNS  TNS         Hold    Overflow DRC Area
=== ================================= ========== =========== ======= ======== === ========================
T1  placement, plan example lane      -279.3 ps  -2,033 ps   38.6 ps                  541 x 387 um die
T2  placement, placed lane abstract   64.3 ps    0           30.3 ps                  453 x 229 um die
T3  clock tree and global route       -222 ps    -55,155 ps          13,441       spine rows 62 %
T4  placement, lane of 468923b        104.1 ps   0           32.1 ps                  460 x 233 um die
T5  tree rebuilt, global route        75.3 ps    0           met     23                   flow, at 3ccd014
T6  routed, filled, GDS, first grid   83.2 ps    0           -26.1   23       0   [5]_   11,211 um2 cells
T7  as T6, dense grid, shift hold     95.0 ps    0           7.6 ps  5        24  [6]_   11,250 um2 cells
T8  as T7, lane vias off bank pins    95.0 ps    0           7.6 ps  5        0   [7]_   11,250 um2 cells
T9  bypass cell, root aim 555 ps      91.7 ps    0           7.8 ps  4        0   [8]_   11,140 um2 cells
TE1 kit-update ECO of T9              88.2 ps    0           7.9 ps           0   [9]_   11,151 um2 cells
TC1 payload clear ECO of TE1          87.6 ps    0           7.9 ps           0   [10]_  11,252 um2 cells
=== ================================= ========== =========== ======= ======== === ========================

T1 used the plan's example lane of 126 by 105 um before a lane existed and
only tried the floorplan scripts. T3 is recorded in "Top clock tree and first
global route" and stopped before detailed routing; T5 in "Top clock tree
rebuilt, scan stitched by leaf". Hold at placement is with ideal clocks. T5's
figures are the flow's at global route. T6's setup and hold are sign-off's
(``--only timing,layout``): hold missed in shift mode at the resets'
synchronizers, and the static drop (3.9% and 4.2%) missed the top's 2.5%.
T7 and T8 are whole sign-off runs; their DRC counts are the markers that the
deck found in the 226 windows it drew of the top's 1,128.

.. [5] Routed top, first sign-off runs, Section 1.
.. [6] Routed top, first sign-off runs, Section 3.
.. [7] Routed top, first sign-off runs, Section 5.
.. [10] Return payload clear on the routed kit-update top.

T9 and TE1 are whole sign-off runs with ``--record``; T9 is described in
"Closure of the first pass's open items" and TE1 in "Kit-update ECO of the
routed lane and top".

Release 1.0 was taken from a clean checkout of commit 32566da into an empty
build folder: ``make signoff`` (lane, top, ECO, ECO lane and ECO top signed
off with ``--record``, SIGNOFF PASS at all four, and every own check passed
on the base and the ECO), then ``make release`` (SIGNOFF PASS with the
release bars, 30 checks for the ECO lane and 32 for the ECO top) and ``make
handoff`` (22 files). Its figures equal those of runs 9, T9, E1 and TE1
within the record check's 2%, and runs/signoff.csv was left unchanged. A
first release run of the ECO top in the working build was stopped by the
machine's memory limit while a second top run went on beside it, and was
not repeated there.

TC1 is the whole sign-off run with ``--record`` of the release 1.1 top
(``signoff/ckb_top_clear.toml``), the functional ECO of TE1's database with
the ECO lane in every place, described in "Return payload clear on the
routed kit-update top".

Release 1.1 was rebuilt from a clean checkout of commit 53ae9f5 on a new
machine with an empty build folder: ``make signoff`` passed all 13 steps
(SIGNOFF PASS with ``--record`` for all five configurations, every own
check passed), ``make release`` gave SIGNOFF PASS under the release bars
(30 and 32 checks) and ``make handoff`` 23 files with a clean manifest. Its
figures equal those of runs 9, T9, E1, TE1 and TC1 but the two tops' power,
0.04% higher, and runs/signoff.csv was left as committed. It is described
in "Release 1.1 from a clean checkout on a new machine".

Release 1.0.1 changed the hand-off and its records only. Its hand-off
constraints were read back alone in OpenSTA ("Plain hand-off constraints
and their read-back"), and its further DRC draws of both ECO levels are
kept in the DRC draws record (``make drc-draws``, ``make drc-record``).

The 1.1 GHz grade's runs are listed in the following table, at 909 ps. The
lane's overflow counts the gcell edges over the adjusted capacity at the
last global-route pass, all with free tracks. Setup and hold of the routed
rows are the flow's own on its extraction, and sign-off's where a whole run
was made.

=== ================================= ========== === ======= ======== === ====== ========================
Run Stage reached                     Setup WNS  TNS Hold    Overflow DRC Record Area
=== ================================= ========== === ======= ======== === ====== ========================
FL1 lane, routed, filled, GDS         70.2 ps    0   8.8 ps  47       0   [11]_  2,917 um2, 52.0 %
FL1 same, whole sign-off run          76.3 ps    0   8.6 ps           0   [11]_  2,898 um2 without taps
FT1 top, routed, filled, GDS          29.9 ps    0   7.7 ps  24       0   [11]_  clock 595.3 ps, skew 117.5
FT2 as FT1, mux tap within 40 um      28.4 ps    0   7.6 ps  23       0   [11]_  11,498 um2 cells
FT2 same, whole sign-off run          34.6 ps    0   7.5 ps           0   [11]_  flat skew 61.5 ps
=== ================================= ========== === ======= ======== === ====== ========================

.. [11] 1.1 GHz speed grade of the lane and the top; the headroom paths are
   in "Headroom paths from 1.0 GHz to the 1.1 GHz grade".

The six-lane derivative's runs are listed in the following table, at
1.0 GHz on the updated kit with the kit-update lane in all six places.
Overflow is the global router's count of tracks over the adjusted capacity.
The routed rows are the flow's routed report on its own extraction, setup at
SS and hold at FF in function mode; the sign-off row is sign-off's. L6-13's
routed hold is the repair's last reading with the port delays calibrated to
flat timing ("Six-lane top: closing ECO", Section 6).

===== ========================================= ========== ========== ======== ========= === ====== ===============
Run   Stage reached                             Setup WNS  TNS        Hold     Overflow  DRC Record Area
===== ========================================= ========== ========== ======== ========= === ====== ===============
L6-1  placed; global route failed               +67.1 ps                       101,641       [12]_  spine 75.60 um
L6-2  placed, lane bands; global route failed   -102.6 ps                      380,470       [12]_  spine 75.60 um
L6-3  global route failed after its repair                                     204,371       [12]_  spine 77.76 um
L6-4  routed, repaired on extraction            -608.5 ps  -14,780.2  +2.3 ps  3,183     0   [12]_  90,503 um2 die
L6-5  placed, register bands; global route      not read                       223,413       [12]_  spine 77.76 um
      failed
L6-6  placed, bands grown in one pass; global   not read                       73,303        [12]_  spine 77.76 um
      route failed
L6-7  routed; detailed routing stopped at 1,373 +7.4 ps                        6,725         [12]_  middle region
      violations                                placed                                              115 um wide
L6-8  placed, select gates free; global route   +42.9 ps                       83,324        [12]_  spine 77.76 um
      failed                                    placed
L6-9  routed, control units free                -575.0 ps  -770,367.7 +3.1 ps  1,977     0   [12]_  54.1% spine
L6-10 routed, bands lifted before the repair    -369.4 ps  -347,827.4 +3.1 ps  3,113     0   [12]_  53.1% spine
L6-10 same, whole sign-off run, SIGNOFF FAIL    -324.8 ps             +1.8 ps            0   [12]_  254.1 mW, 2.04%
L6-11 L6-10 with threshold swaps (ECO stage 1)  -228.8 ps  -111,175.7 +3.1 ps            0   [13]_  10,052 cells to
                                                                                                    SLVT
L6-11 same, whole sign-off run, SIGNOFF FAIL    -197.1 ps             +1.8 ps            0   [13]_  30 groups pass
L6-12 closing ECO, five stages                  +0.8 ps    0          +3.1 ps            0   [13]_  13,729 um2 cells
L6-12 same, whole sign-off run, SIGNOFF PASS    +13.1 ps              +1.9 ps            0   [13]_  254.8 mW, 2.04%
L6-13 closing ECO with its port stage (6)       +0.5 ps    0          +0.2 ps            0   [13]_  462 hold buffers;
                                                                                                    flat +0.5 ps
L6-13 same, whole sign-off run, SIGNOFF PASS    +13.4 ps              +1.9 ps            0   [13]_  254.8 mW, 2.04%
===== ========================================= ========== ========== ======== ========= === ====== ===============

.. [12] "Six-lane top: outline, placement and global route" (runs/lanes6/).
.. [13] "Six-lane top: closing ECO" (runs/lanes6/).

Release 1.3 was built from a clean checkout by ``make signoff``, started at
fdb8de1 and fast-forwarded to 1781d9e (the closing ECO's port stage) before
the derivative's steps; every database came out byte for byte as L6-13's
and the earlier runs', and its sign-off figures are those of the rows
above. Its first sign-off of the derivative was killed for lack of memory
while the release bars ran beside it, and was run again alone. It is
described in "Release 1.3 from a clean checkout" (runs/lanes6/).



FT1 reached GDS but put 96 spill ingress flip-flops at up to 595.3 ps,
outside the 460 to 560 ps window, through a long wire that the clock tree
script hung on a trunk net; FT2 keeps that wire short. The first whole run
of FT2 passed every check but two: its design description had not yet been
written to the build folder for the rebuilt check, and the lane's GDS had
been written again, byte for byte the same but for its dates, after the
lane's own run had judged it, so the levels check did not take the lane's
report and its power. Both are in order in the clean-checkout run.

Release 1.4 mends the top's queue depths and request order in every
product, and each product's top was laid out again from the mended RTL
([14]_). Its runs are listed in the following table. The lanes' layouts
are E1's and FL1's, signed off again with the release 1.4 bench (E2 and
FL2). The routed rows of the tops are the flow's routed report on its own
extraction, setup at SS and hold at FF in function mode. Overflow is the
global router's count of tracks over the adjusted capacity, all with free
tracks.

===== ========================================= ========== ========== ======== ========= === ====== ===============
Run   Stage reached                             Setup WNS  TNS        Hold     Overflow  DRC Record Area
===== ========================================= ========== ========== ======== ========= === ====== ===============
E2    E1's lane, whole sign-off run             +113.7 ps  0          +8.0 ps            0   [14]_  35.37 mW
FL2   FL1's lane, whole sign-off run            +76.3 ps   0          +8.6 ps            0   [14]_  38.84 mW
C1    1.0 GHz top, spine from the synthesized   not read                                     [14]_  die 460.08 x
      area                                                                                          235.44 um
C2    spine held at 47.52 um, routed            +90.2 ps   0          +8.7 ps                [14]_  flat hold
                                                                                                    -0.07 ps
C3    as C2, scratchpad inputs' hold margin     +90.9 ps   0          +8.7 ps  40        0   [14]_  41,942 cells
      24 ps, routed                                                                                 synthesized
C3    same, whole sign-off run                  +97.1 ps   0          +8.3 ps            0   [14]_  297.8 mW, 1.90%
FT3   1.1 GHz top, routed                       -3.4 ps    -9.8 ps    +8.4 ps  103       0   [14]_  42,220 cells
                                                                                                    synthesized
FT3   same, whole sign-off run                  +11.4 ps   0          +8.2 ps            0   [14]_  327.7 mW, 2.09%
L6-14 six-lane top, routed                      -542.8 ps  -1,014,578 -8.9 ps  1,619     0   [14]_  spine 77.76 um
L6-15 closing ECO of L6-14, stages 1 to 5       -111.6 ps  -227,519   +3.1 ps            0   [14]_  stage 6 stopped
L6-15 same, sign-off's slack check alone        -97.6 ps              -5.1 ps                [14]_  3,490 endpoints
                                                                                                    miss
L6-16 L6-14 with the control units in a middle  -360.4 ps  -456,565            10,025        [14]_  dropped at
      region for global placement; global route                                                     global route
===== ========================================= ========== ========== ======== ========= === ====== ===============

.. [14] "Queue depths and request order in the three products"
   (runs/queues/).

C1's setup and hold were not read: its outline broke the frozen one and its
core skew (101.5 ps) the limit, so it was not taken further. FT3's flow
reading misses setup by 3.4 ps at ``sp_ret_ready``; sign-off's own reading
of the same database is in the whole-run row. L6-15's sign-off row is
``--only slack,electrical`` on the database after stage 5, written to DEF
outside the flow, since stage 6 stops on a path that it cannot move.
L6-16's setup is the flow's reading on global-route parasitics, against
-244.0 ps (total -265,984 ps) for L6-14 at the same stage.

Release 1.4 was built from a clean checkout of 810f272 by ``make
signoff`` in 229 minutes. The final DEFs came out byte for byte as E1's,
C3's, FL1's, FT3's and L6-14's, and so did L6-15's stage 5 database, the
four passing sign-off runs recorded the figures of the rows above, and the
three six-lane steps failed at the closing ECO's port stage as L6-15 did.
It is described in "Release 1.4 from a clean checkout" (runs/queues/).

Release 1.5 makes a due pop wait out a run of hits in every product, and
each product's top was laid out again from the patched RTL ([15]_). Its runs
are listed in the following table, in the form of release 1.4's. The lanes'
layouts are E1's and FL1's, signed off again with the release 1.5 bench (E3
and FL3).

===== ========================================= ========== ========== ======== ========= === ====== ===============
Run   Stage reached                             Setup WNS  TNS        Hold     Overflow  DRC Record Area
===== ========================================= ========== ========== ======== ========= === ====== ===============
E3    E1's lane, whole sign-off run             +113.7 ps  0          +8.0 ps            0   [15]_  35.37 mW
FL3   FL1's lane, whole sign-off run            +76.3 ps   0          +8.6 ps            0   [15]_  38.84 mW
C4    1.0 GHz top, routed                       +43.8 ps   0          +8.8 ps  68        0   [15]_  41,915 cells
                                                                                                    synthesized
C4    same, whole sign-off run                  +49.9 ps   0          +8.3 ps            0   [15]_  failed clock
                                                                                                    slew at TT
C5    as C4, divider within 80 um, routed       +63.9 ps   0          +8.6 ps  62        0   [15]_  41,915 cells
C5    same, whole sign-off run                  +71.2 ps   0          +8.6 ps            0   [15]_  297.9 mW
FT4   1.1 GHz top, routed                       +4.9 ps    0          +7.0 ps  816       0   [15]_  42,110 cells
                                                                                                    synthesized
FT4   same, whole sign-off run                  +5.6 ps    0          +7.0 ps            0   [15]_  327.4 mW
L6-17 six-lane top, global route                -298.6 ps  -360,243            1,748         [15]_
L6-17 same, routed                              -602.9 ps  -662,747   +14.4 ps           0   [15]_
L6-18 closing ECO of L6-17, all six stages      -183.7 ps  -252,944   +3.1 ps            0   [15]_  final database
L6-18 same, sign-off's slack check alone        -166.7 ps  -167,500   +4.0 ps                [15]_  3,052 endpoints
                                                                                                    miss
===== ========================================= ========== ========== ======== ========= === ====== ===============

.. [15] "Pops behind hits in the three products" (runs/pops/).

C4 hung the divider register on a trunk output 104 um away, and its
sign-off run failed the clock check on 62.4 ps of slew at TT at the
divider's clock pin, against 60 ps. Its power, static drop and levels
checks failed too, because the lane's sign-off run was emptying its folder
beside it. C5 holds the divider within 80 um. L6-17's global-route row is
the flow's reading on estimated parasitics, and L6-18's first row is the
router's reading after the port stage.

Release 1.6 takes the six-lane rotators' late decisions off their wide
selects, in logic that the eight-lane products do not build ([16]_). The
six-lane top's runs are listed in the following table, in the form of
release 1.5's.

===== ========================================= ========== ========== ======== ========= === ====== ===============
Run   Stage reached                             Setup WNS  TNS        Hold     Overflow  DRC Record Area
===== ========================================= ========== ========== ======== ========= === ====== ===============
L6-19 spill entries, aligner head and FIFO fill -260.9 ps  -292,073            5,628         [16]_  global route
      registered; global route
L6-20 L6-19 with the column selects and a slot  failed                         44,720        [16]_  dropped
      table region; global route
L6-21 L6-19 with the column selects; global     -174.7 ps  -62,839             3,882         [16]_
      route
L6-21 same, routed                              -498.7 ps  -98,249    +3.7 ps            0   [16]_  56,043 cells
                                                                                                    synthesized
L6-22 closing ECO of L6-21, repair margin 10 ps +8.7 ps    0          +3.1 ps            0   [16]_  final database
L6-22 same, whole sign-off run                  +13.6 ps   0          +2.5 ps            0   [16]_  232.8 mW,
                                                                                                    clock slew
                                                                                                    failed
L6-23 L6-21 with the divider within 80 um,      -368.7 ps  -402,639   -0.8 ps  3,206     0   [16]_  routed
      routed
L6-24 closing ECO of L6-23, stages 1 to 5       -66.8 ps   -37,144    -1.1 ps            0   [16]_  stopped
===== ========================================= ========== ========== ======== ========= === ====== ===============

.. [16] "Six-lane top: the rotated selects" (runs/lanes6/).

The global-route rows are the flow's readings on estimated parasitics, the
routed rows the flow's report on the kit update's SS rules, and L6-22's and
L6-24's ECO rows the router's reading after stage 5. A first pass of
L6-22's closing ECO, with no repair margin, read +0.6 ps in the router and
-1.2 ps in sign-off's slack check at one clock gate's enable from
``sp_ret_ready``. L6-22's sign-off run failed the clock check on 62.4 ps of
slew at TT at the divider's clock pin, against 60 ps. L6-23 takes the
1.0 GHz top's divider reach, and its overflow is at global route.

Release 1.7 lets a lane's fetch reads take its allocation table ahead of
pops ([17]_). The lane partition changes, so both grades' lanes were laid
out again, the 1.0 GHz product's anew on the updated kit, and every top with
them. The runs are listed in the following table, in the form of release
1.6's.

===== ========================================= ========== ========== ======== ========= === ====== ===============
Run   Stage reached                             Setup WNS  TNS        Hold     Overflow  DRC Record Area
===== ========================================= ========== ========== ======== ========= === ====== ===============
CL1   1.0 GHz lane on the updated kit, routed   +100.5 ps  0          +5.8 ps  57        0   [17]_  14,098 cells
                                                                                                    synthesized
CL1   same, whole sign-off run                  +113.3 ps  0          +5.7 ps            0   [17]_  35.05 mW
FL4   grade's lane, routed                      +54.1 ps   0          +5.3 ps  19        0   [17]_  13,954 cells
                                                                                                    synthesized
FL4   same, whole sign-off run                  +66.1 ps   0          +5.4 ps            0   [17]_  38.47 mW
C6    1.0 GHz top, routed                       +62.1 ps   0          +7.9 ps  217       0   [17]_  42,217 cells
                                                                                                    synthesized
C6    same, whole sign-off run                  +58.8 ps   0          +7.8 ps            0   [17]_  294.66 mW
FT5   1.1 GHz top, routed                       +34.7 ps   0          +8.1 ps  1,119     0   [17]_  42,121 cells
                                                                                                    synthesized
FT5   same, whole sign-off run                  +32.5 ps   0          +8.1 ps            0   [17]_  323.36 mW
FT6   FT5 with 24 ps more input hold margin,    +34.6 ps   0          +8.1 ps  1,119     0   [17]_  42,121 cells
      routed                                                                                        synthesized
FT6   same, whole sign-off run                  +31.6 ps   0          +8.1 ps            0   [17]_  323.36 mW
FT6   same, release bars                        +31.6 ps   0          +8.1 ps            0   [17]_  323.36 mW
L6-25 six-lane top, routed                      -209.3 ps  -48,660    +3.3 ps  5,384     0   [17]_  55,672 cells
                                                                                                    synthesized
L6-25 closing ECO, stages 1 to 6                +7.3 ps    0          +2.7 ps            0   [17]_  final database
L6-25 same, whole sign-off run                  +2.4 ps    0          +3.3 ps            0   [17]_  229.52 mW
L6-26 L6-25 with the reset hold stage,          +0.4 ps    0          +3.3 ps            0   [17]_  229.52 mW
      release bars
L6-26 same, whole sign-off run from a clean     +0.4 ps    0          +3.3 ps            0   [17]_  229.52 mW
      checkout
===== ========================================= ========== ========== ======== ========= === ====== ===============

.. [17] "Pops yield the lane table to fetch reads" (runs/pops/).

The routed rows are the flow's report on the kit update's SS rules, with
the overflow of the last global-route pass. L6-25's ECO row is the router's
reading after the port stage, before the repeaters of three clock gates'
enables went back on their line. Sign-off's slack check on the database of
the port stage read -10.0 ps there.

Release 1.8 lets a lane's pop take the allocation table ahead of its fetch
reads while groups of a later tile wait behind it ([18]_). The lane
partition changes again, so both grades' lanes and every top were laid out
again. The six-lane top laid out against the mended lane failed global
routing (L6-27), and L6-28 takes release 1.7's L6-25 onto the mended lane
by its closing ECO. The runs are listed in the following table.

===== ========================================= ========== ========== ======== ========= === ====== ===============
Run   Stage reached                             Setup WNS  TNS        Hold     Overflow  DRC Record Area
===== ========================================= ========== ========== ======== ========= === ====== ===============
CL2   1.0 GHz lane, mended RTL, routed          +104.4 ps  0          +5.4 ps  28        0   [18]_  14,005 cells
                                                                                                    synthesized
CL2   same, whole sign-off run                  +114.4 ps  0          +5.4 ps            0   [18]_  35.06 mW
FL5   grade's lane, mended RTL, routed          +53.2 ps   0          +6.2 ps  41        0   [18]_  14,022 cells
                                                                                                    synthesized
FL5   same, whole sign-off run                  +67.3 ps   0          +5.7 ps            0   [18]_  38.52 mW
C7    1.0 GHz top, routed                       +56.4 ps   0          +8.7 ps  257       0   [18]_  42,288 cells
                                                                                                    synthesized
C7    same, whole sign-off run                  +59.9 ps   0          +8.6 ps            0   [18]_  294.49 mW
FT7   1.1 GHz top, routed                       -5.3 ps    -5.3       +8.5 ps  237       0   [18]_  42,300 cells
                                                                                                    synthesized
FT7   closing threshold swap, 5 cells           +21.9 ps   0          +8.5 ps            0   [18]_  final database
FT7   same, whole sign-off run, clocks failed   +17.0 ps   0          +8.1 ps            0   [18]_  323.89 mW
L6-27 six-lane top against the mended lane,     failed                         4,956         [18]_  55,644 cells
      global route                                                                                  synthesized
L6-28 L6-25's top, closing ECO on the mended    +9.7 ps    0          +3.1 ps            0   [18]_  final database
      lane, stages 1 to 5
L6-28 same, whole sign-off run                  +2.6 ps    0          +3.4 ps            0   [18]_  229.49 mW
===== ========================================= ========== ========== ======== ========= === ====== ===============

.. [18] "A pop with a tile behind it reads first" (runs/pops/).

The routed rows are the flow's report on the kit update's SS rules, with
the overflow of the last global-route pass, and the ECO rows the router's
reading after the stage named. L6-27's global route ended with 6 gcell
edges short of tracks, in the middle column's spine, where the flow stops.
FT7's swap row is the swap's own reading, with both corners in one
session, where FT7 read +12.7 ps before it; a session of the slow corner
alone, as sign-off's, read -5.3 ps before the swap and +3.9 ps after it.
