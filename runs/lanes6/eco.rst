=================================
Six-lane top: closing ECO
=================================

Run L6-10 is the six-lane top's best routed database from the flow
("Six-lane top: outline, placement and global route"): no router violation, the plan's clock window met,
and setup missed by -324.8 ps at sign-off. This record covers the ECO on
that routed database that closes it (``make -f tools/lanes6.mk lanes6-eco``,
build/lanes6/eco): stages 1 to 5 (run L6-12) close sign-off's timing, and
stage 6 (run L6-13) the port paths that the project's flat timing check
missed after them. Its outline, pins, lanes, clock tree and every register
stay as routed. The figures are the flow's own extraction unless a line
names sign-off. The log lines behind them are among the log excerpts in tools/logs.

1 Where the time went
=====================

On L6-10 the place-and-route tool's breakdown of each failing register's
worst path, read at SS on its extraction, split the late time as follows
(the worst register of each kind, after stage 1 below).

================================ ======== ======== ======== ======== ========== ==========
Register                         Slack    Logic    Buffers  Wire     Distance   Length
================================ ======== ======== ======== ======== ========== ==========
spill queue, lane 4, entry 1     -228.8   169.8    734.0    158.7    199.8 um   598.1 um
return output port, bit 939      -223.3   12.0     508.2    103.2    114.7 um   402.4 um
return output register, group 0  -205.1   334.5    515.1    192.8    180.9 um   370.4 um
================================ ======== ======== ======== ======== ========== ==========

(ps.) On every failing register the repeaters took more time than the
logic, and the paths ran two to eight times their end-to-end distance. Two
causes were read in the paths and the layout. First, the repair before the
tree buffered the long nets with the smallest buffers a short way apart,
so that chains of up to ten BUFx2 and HB1 cells carried one net. Second,
where a net ran over a lane to the north pins, the repeaters planned along
it were legalized off the lane into the spine's top rows and piled up
there: the path to ``sp_ret_data[939]`` ran through 26 buffers within a
box of 33 um (half perimeter) and spent 508 ps in buffers. The logic's own
distance (selects that stand beside their data, across the column
boundaries) is the third part, which an ECO cannot move.

2 Stages
========

1. Threshold swap (``flow/lanes6/eco_vt.tcl``). On every path that misses
   setup, each LVT logic cell takes its SLVT twin, in rounds until none is
   left; a swapped cell on a path that then misses the hold margin of 5 ps
   goes back; the drivers of pins over 295 ps of slew (the test enables'
   trees timed without their case analysis) take their twins. The twins
   have the same outline and pins, so no wire moves, and
   ``scripts/vt_swap_check.py`` checks that against the routed DEF.
   Flip-flops, clock gates, latches and the clock tree keep their cells.
2. Piled-up chains (``flow/lanes6/eco_chains.tcl``). On each path under the
   20 ps margin, a run of at least four repeaters, each driving only the
   next, within a box of 40 um loses all its repeaters but the last.
3. Incremental route of the changed nets, then setup and hold repair on the
   extracted routes, for any gain, with cell moves allowed as sizing and pin
   swaps, and the price of speed at 20 (area counts for little in a spine at
   53% of its rows). The repair's design step is left out.
4. A second threshold swap on the repaired top's parasitics.
5. The repair once more from the swapped cells, then shift mode's hold in a
   session of its own, with the design step left out there too.
6. Port paths against flat timing (from run L6-13, Section 6): the
   repaired top's netlist and parasitics are written
   (``flow/lanes6/eco_port_views.tcl``), flat timing lists every port path
   under 10 ps in each mode at SS and FF (``eco_flat_ports.tcl``), each port
   under its target (3 ps for hold, 5 ps for setup) gets the external delay
   at which the top's session reads the flat slack less the target
   (``eco_port_budgets.tcl``), and setup and hold are repaired with no
   margin on the extracted routes, the design step and the repair's clock
   tree moves left out (``eco_ports.tcl``).

Fill, the flow's final report and GDS merge, and the three corners'
parasitics follow, each in a session of its own.

====== ========================================== ========== ============ ======== ==================
Stage  Change                                     Setup WNS  TNS          Hold     Cells changed
====== ========================================== ========== ============ ======== ==================
L6-10  routed database, the flow's report         -369.4 ps  -347,830 ps  +3.1 ps
1      threshold swap                             -228.8 ps  -111,176 ps  +3.1 ps  10,052 to SLVT
2      piled-up chains out                        -227.6 ps  -109,092 ps  +3.1 ps  6 chains, 82
                                                                                   repeaters removed
3      route and repair, one round of four kept   -42.1 ps   -28,372 ps   +3.1 ps  900 sized, 53 pin
                                                                                   swaps
4      threshold swap                             -41.3 ps   -20,610 ps   +3.1 ps  1,413 to SLVT
5      repair once more, four rounds kept         +0.8 ps    0            +3.1 ps  2,499 sized, 133
                                                                                   pin swaps
6      port paths against flat timing, two rounds +0.5 ps    0            +0.2 ps  462 hold buffers,
       kept (L6-13)                                                       at the   42 sized
                                                                          ports
====== ========================================== ========== ============ ======== ==================

Stage 6's figures are the flow's final report (setup) and the repair's
last round under the calibrated port delays (hold, the worst of the 488
calibrated input ports).

Every stage's route ended with no router violation and no antenna fault.
The swap check passed on both swaps (10,052 of 175,425 and 1,413 of 83,824
instances changed threshold, places, pins and wires equal).

3 Trials
========

- L6-11, stage 1 alone on L6-10, whole sign-off run with ``--record``:
  SIGNOFF FAIL with 30 groups passed; setup -197.1 ps at SS (2,164
  endpoints, -64.2 ns in all), the return output port -164.6 ps at SS and
  -2.0 ps at TT; the 27 slew faults were gone (electrical passed); hold
  +1.8 ps; power 254.5 mW.
- Stage 3 with the repair's design step: its rounds went to the repair's own
  limits on nets over the lanes, which sign-off's electrical checks do not
  ask for, and setup stayed at -226.9 ps while the total grew from -109,092
  to -145,939 ps. The design step was left out.
- Stage 3 with repair limited to sizing without pin swaps, and the price of
  speed at its default: 60 cells sized, -159.6 ps on its estimate.
- Shift mode's hold with the design step, after stage 3: it inserted
  buffers on shift-mode limits, and function mode's setup fell from -42.1 to
  -103.3 ps. Its sign-off reading after a second swap was -40.4 ps (535
  endpoints). The design step was left out there too.
- Stages 1 to 4 without stage 5: sign-off's setup -27.6 ps (510 endpoints,
  -4.3 ns in all), so the repair was run once more.
- Threshold swaps, repair trials and the path breakdown were first read in
  sessions whose slow library list held one typical library by mistake;
  those readings (a bound of about -214 ps with every LVT logic cell
  swapped, 7 ps from removing buffers) only steered the trials, and the
  figures above are from the make rules' sessions.

4 Sign-off of L6-12
===================

The whole sign-off run of ``ckb_top_lanes6`` on L6-12 (commit 08a93ff, the
build of ``make -f tools/lanes6.mk lanes6-eco``), with ``--record``, gave
SIGNOFF PASS: 31 groups passed, antenna and faults not applicable. Its
summary lines:

::

  PASS  frozen       4 of 4 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... cell_area_um2=13729 wire_length_um=1.5349e+06 power_mw=254.78
           period_ns=1 setup_slack_ns=0.013081 hold_slack_ns=0.001926 ...
  SIGNOFF PASS ckb_top_lanes6: 31 passed; not applicable: antenna, faults, record

=============================== ===================== ===================== =====================
Figure                          L6-10                 L6-11 (stage 1)       L6-12
=============================== ===================== ===================== =====================
setup, function mode, SS        -324.8 ps             -197.1 ps             +13.1 ps, ``sp_ret_ready``
                                                                            to a return output
                                                                            clock gate enable
output setup, SS and TT         -251.1 ps, -49.4 ps   -164.6 ps, -2.0 ps    +50.6 ps, +173.6 ps
hold, FF                        +1.8 ps               +1.8 ps               +1.9 ps
hold at the ports, SS           not read              not read              +8.5 ps (``sp_spill_data``)
slew                            27 pins over 0.32 ns  0 pins over           0 pins over, worst
                                                                            0.3038 ns
port register skew, function    not read              not read              23.4 ps (limit 50 ps)
mode, SS
cell area                       13,630.0 um2          13,630.0 um2          13,729 um2
power as run, TT                254.07 mW             254.52 mW             254.78 mW
static drop, top                2.04%                 passed, not read      1.87% VDD, 2.04% VSS
groups passed                   28                    30                    31 (SIGNOFF PASS)
=============================== ===================== ===================== =====================

Its release bars (``signoff run signoff/ckb_top_lanes6.toml --release``, in
a folder of its own) gave ``SIGNOFF PASS ckb_top_lanes6: 32 passed; not
applicable: antenna, faults``, the ``record`` check comparing the run with
the figures that the whole run recorded.

The 108.1 ps of port register skew that earlier records named is sign-off's
figure in shift mode at SS (the control registers against the core clock's
port registers, limit 500 ps); in function mode the core clock's port
registers lie within 23.4 ps at SS, 15.7 ps at TT and 12.0 ps at FF.

5 What was left after L6-12
===========================

``checks-lanes6`` on L6-12 passes banned cells, the scan shift of all 28
chains, the four-state reset with the payload, the SLVT share (13.3% of
195,525 cells), flat insertion (core 466.1 to 539.4 ps, skew 73.3 ps,
control 600.7 to 602.3 ps) and the floorplan check's pins, lanes,
channels, die area and layers. It fails on two items:

- Flat timing at the ports: function mode at SS, setup -11.7 ps at the
  output ``sp_done_status[0]`` (3 endpoints) and hold -9.9 ps at the spill
  input registers (31 endpoints); shift mode at FF, hold -3.8 ps at the
  same inputs (162 endpoints). The flat sessions take the port reference
  at the mean clock arrival of every register of the hierarchy, the lanes'
  included (461.1 ps at SS), where sign-off, which times the lanes by
  their views, takes that of the top's registers (510.9 ps); the spill
  input registers are clocked up to 90 ps after the flat reference. Every
  path inside the hierarchy meets timing in all four flat sessions.
- Spine density: 13,797.3 um2 of cells, 53.5% of the spine's band and
  54.99% of its rows, against 55 to 65%.

The cells that the spine would need for 55% of its band are about
400 um2 more than it holds; no stage adds cells for that.

6 Port stage: run L6-13
=======================

The flat sessions read the same constraints as sign-off, but
``at_mean_arrival`` there takes the mean over every register of the
hierarchy, the lanes' included, so the port reference lies about 50 ps
earlier at SS than in sign-off's session of the top. Flat timing of
L6-12's stage 5 read at SS:

- ``sp_done_status[0]``: the allocator's register, clocked at 546.2 ps,
  drives the pin through an inverter, six buffers and an HB1 delay cell,
  all LVT (406 ps of cells and wire), against a required time counted
  from a reference register at 461.1 ps: -11.7 ps. Two more outputs
  missed by 5.5 and 1.7 ps.
- ``sp_spill_data[489]``: one buffer between the pin and its register,
  which is clocked at 551.4 ps, 90 ps after the reference: hold -9.9 ps.
  In shift mode at FF the same inputs missed hold by up to 3.8 ps (162
  endpoints).

Stage 6 (Section 2) lists the port paths under 10 ps in each of the four
flat sessions: 255 in function mode at SS, 68 at FF, none in shift mode at
SS and 949 at FF. 493 ports lie under their targets: 488 inputs for hold
(477 on the core clock, 11 AXI4-Lite inputs on the control clock) and 5
outputs for setup. In the top's session each port's delay is solved from a
probe and read back within 0.5 ps of its aim (``sp_done_status[0]``: flat
-10.1 ps, top +7.9 ps, maximum output delay 457.2 ps against the
constraints' 450 ps, since the session's reference, taken on the
extracted wires, differs from the one the constraints took when read).
The repair then kept two rounds: setup repair sized 9 cells, hold repair
inserted 462 buffers and sized 33 cells, with no router violation and no
antenna fault. Every calibrated port ended at or above its aim: the worst
input at +0.2 ps (``sp_spill_data[665]``), the worst output at +3.1 ps.

``checks-lanes6`` on L6-13 (the build in the project's build folder from
commit 1781d9e):

=============================== ===================== =====================
Figure                          L6-12                 L6-13
=============================== ===================== =====================
flat setup, function mode, SS   -11.7 ps              +0.5 ps
flat hold, function mode, SS    -9.9 ps               +3.5 ps
flat hold, function mode, FF    +2.7 ps               +2.7 ps
flat hold, shift mode, FF       -3.8 ps               +2.7 ps
flat hold, shift mode, SS       +10.5 ps              +10.5 ps
flat insertion, core clock      466.1 to 539.4 ps     466.1 to 539.3 ps,
                                                      skew 73.2 ps
SLVT share                      13.3%                 13.3% of 195,987 cells
spine density, band and rows    53.5%, 54.99%         53.6%, 55.1%
                                                      (13,830.5 um2)
=============================== ===================== =====================

Every other item of the check passes as on L6-12 (banned cells, the scan
shift of 28 chains, the four-state reset with the payload, pins, lanes,
channels, die area, layers). The check judges the spine's density over its
band, the area that the floorplan sizes the spine by, and that stays under
55%, so ``checks-lanes6`` still fails on that one item.

Sign-off's timing and electrical groups on L6-13 (``signoff run
signoff/ckb_top_lanes6.toml --only slack,electrical``, a folder of its
own) passed: setup +13.4 ps at SS, output setup +66.8 ps at SS (+50.6 ps
on L6-12), hold +1.9 ps at FF and +11.0 ps at SS, 0 slew faults, worst
slew 0.3064 ns against 0.32 ns.

The whole sign-off run of ``ckb_top_lanes6`` on L6-13 in the project's
build folder (commit 1781d9e), with ``--record``, gave ``SIGNOFF PASS
ckb_top_lanes6: 31 passed; not applicable: antenna, faults, record`` in
42.7 minutes, and its release bars (``--release``, a folder of its own)
``SIGNOFF PASS ckb_top_lanes6: 32 passed; not applicable: antenna,
faults``, the ``record`` check passing its 25 items. The figures that
changed from L6-12:

=============================== ===================== =====================
Figure                          L6-12                 L6-13
=============================== ===================== =====================
setup, function mode, SS        +13.1 ps              +13.4 ps
output setup, SS                +50.6 ps              +66.8 ps
cell area                       13,728.6 um2          13,761.8 um2
wire length                     1,534,940 um          1,535,350 um
power as run, TT                254.78 mW             254.83 mW
=============================== ===================== =====================

Hold (+1.9 ps at FF), the port register skew (23.4 ps at SS), the static
drop (1.87% VDD, 2.04% VSS) and the worst slew (0.3064 ns) are as before
or within 3 ps of it. ``make handoff-lanes6`` on L6-13 wrote its manifest
as ``commit 1781d9e clean`` and read the plain constraints back in 12
sessions at SS, TT and FF, all passing. The clean-checkout run of the same
commit is in the record "Release 1.3 from a clean checkout".

7 What is left
==============

- Spine density: 53.6% of the spine's band (55.1% of its rows) against 55
  to 65%, at the spine height that the crossings need (73.44 um failed
  global routing in L6-5 and L6-7).
