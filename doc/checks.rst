=================================
Dalian-CKB checks beside sign-off
=================================

Sign-off judges each level on its own, and leaves six targets of the
specification to the project: the scan chains, control outputs after reset,
the Vt mix, the lane's utilization, and clock insertion and timing measured
flat across the lane boundary. Each has a short script in ``scripts/``, run
by a target of ``tools/checks.mk`` on the routed views of a level
(``build/lane/final``, ``build/top/final`` and each level's
``scan_chains.json``). Every script prints a line for each item it checks and
ends on one ``PASS`` or ``FAIL`` line, and its target fails on ``FAIL``. A
script that cannot run fails in the same way: a missing file, a line it
cannot parse, or a simulation or timing session that stops early or passes
its time limit.

1 Checks and limits
===================

The checks are listed in the following table. A target ending in ``-%``
takes ``lane`` or ``top``. ``make -f tools/checks.mk checks`` runs every
check at each level it applies to, and the flat checks at the top.

================ ====================== ========================================= ===============================
Check            Target                 Measures                                  Limit
================ ====================== ========================================= ===============================
Scan shift       ``checks-scan-%``      a random pattern shifted through every    each chain delivers every bit
                                        chain of the routed netlist in shift      after exactly its length,
                                        mode, compared at ``scan_out``            inverted at each stage
Reset, 4 states  ``checks-reset``       control outputs of the ``ckb_top`` RTL    known in each of the 64 cycles
                                        from an unknown start after ``rst_n``     from the release of ``rst_n``
                                        has been low for 16 core cycles
SLVT share       ``checks-vt-%``        SLVT cells over all standard cells of     at most 32 %
                                        the final netlist, lanes included
Utilization      ``checks-utilization`` cell area over core area less macro       52 % within 2 points
                                        footprints, routed lane DEF
Clock insertion  ``checks-insertion-%`` clock arrival at every register, flat,    ``clk`` 595 ps, ``clk_ctrl``
                                        slow corner, function mode                714 ps, skew 100 ps in each
Flat timing      ``checks-timing-%``    setup and hold slack, flat, in function   no negative slack
                                        and shift mode at the slow and fast
                                        corners
================ ====================== ========================================= ===============================

The flat checks of the top are the ones the specification asks for. Their
``-lane`` targets time the routed lane alone, with the lane's constraints,
and served to develop the scripts before the top was routed.

2 Method
========

2.1 Scan shift
--------------

``scan_shift.py`` reads the chain lengths from the stitcher's JSON, writes a
random pattern of the longest chain's length plus 128 cycles, and runs
``scan_shift_tb.sv`` on the netlist in the simulator with ``test_mode`` and
``scan_en`` high and ``rst_n`` low. The simulator starts every register
unknown and runs the kit's cell models with their timing blocks off. The kit
ships these models for RVT only, so the make rule writes a copy renamed to
the LVT and SLVT cells into ``build/checks/models``. The SRAMs run the
project's own models.

The bit shifted in at cycle c must leave the chain at cycle c + L - 1 for a
chain of L flip-flops, and the scan flip-flop has only an inverted output,
so a chain of odd length delivers its complement. At the top, chains 4l to
4l+3 of the scan ports run through the four chains of lane l, and the last
four through the spine. Every scan port must belong to exactly one chain.

2.2 Control outputs after reset
-------------------------------

``reset_x_tb.sv`` runs the RTL of ``ckb_top`` in four states from an unknown
start, with every valid input low, every ready input high, ``axi_aresetn``
high and the clock at 1 GHz. ``rst_n`` is low for the 16 rising edges of its
minimum length (interface datasheet, Section 8.2) and rises between edges.
From that cycle on, the following outputs are sampled between edges for 64
cycles and must never be unknown: ``sp_spill_ready``, ``sp_fetch_ready``,
``sp_done_valid``, ``sp_ret_valid``, ``ctrl_phase``, ``axi_awready``,
``axi_wready``, ``axi_arready``, ``axi_bvalid``, ``axi_rvalid``,
``axi_bresp`` and ``axi_rresp``.

2.3 SLVT share
--------------

``vt_share.py`` counts the instances of a final netlist or DEF by the last
part of the cell name (``_L``, ``_SL`` or ``_R``). Standard cells are those
of LEF class ``CORE``, less the fill and decap cells (``SPACER``) and the
taps (``WELLTAP``). Macros are not counted. At the top, each lane instance
adds the lane netlist's counts.

2.4 Utilization
---------------

``utilization.py`` reads the routed lane's DEF with the technology, cell and
macro LEFs. The core is the extent of the rows and the macros, and the free
area is the core less the macro footprints. The cell area holds every cell of
class ``CORE`` (logic, taps, tree and repair buffers, ties) and leaves out
fill and decap.

2.5 Flat insertion and timing
-----------------------------

``flat_load.tcl`` builds the flat design in one timer session for one
corner. It reads the Liberty of the corner, the lane netlist and then the
level's own netlist, and links them without LEF, so each lane instance keeps
its hierarchy. The level's SPEF is read whole and the lane's SPEF under the
path of every lane instance, then the level's constraints of the mode. Every
driver that has loads, including an output port, must be annotated in full.
Drivers without loads (unused adder and macro outputs, unused inputs) may
have none.

``clock_insertion.tcl`` takes every edge-triggered register of a clock but
the SRAM macros and the registers in the fan-in of the control clock's
source pin. That is the divider, which is a source of the control clock and
sits on the trunk, not a sink of the tree. A register that the timer reaches
with both clocks is counted in the control domain. The arrival at a register is the mean of its early and late
arrival, so the 5 % derates of the constraints cancel, and the late arrival
is listed beside it in ``arrivals.txt``. Insertion is the latest arrival in
a domain and skew the spread between the earliest and the latest.

``flat_timing.tcl`` reports the worst and total negative setup and hold
slack and the failing endpoint count in each of four sessions (function and
shift mode, slow and fast corner). The SRAMs have a typical view only, which
stands in at both corners.

3 Bad cases
===========

Each check has a bad input in ``tests/cases`` and a target that must see it
fail with its fault named, and ``checks-bad`` runs them all. The netlists
and parasitics of the project are not kept in the repository, so the scan,
insertion and timing cases are edits that the target applies to the routed
lane. Every bad input has ``bad`` in its name, which keeps it out of the
comparison of the generated cases. The failures seen are given in the
following table.

========================== ===================================== ========================== ===================================
Target                     Bad input                             Fault                      Failure seen
========================== ===================================== ========================== ===================================
``checks-scan-bad``        ``ckb_lane_bad_scan_link.sed``        first scan flip-flop of    lane chain 3: 75 of 129 bits wrong,
                                                                 the lane netlist with SI   first at cycle 905
                                                                 tied low
``checks-reset-bad``       ``ckb_top_bad_reset_ready.patch``     write ready register left  ``axi_awready`` and ``axi_wready``
                                                                 out of reset               unknown in cycles 0 to 63
``checks-reset-old``       ``ckb_top_bad_reset_divider.patch``   control clock sequence of  ``axi_awready``, ``axi_wready``,
                                                                 the first top-level RTL    ``axi_arready``, ``axi_bvalid``,
                                                                                            ``axi_rvalid`` unknown in cycles
                                                                                            0 to 3
``checks-vt-bad``          ``ckb_lane_bad_vt.v``                 3 of 8 cells SLVT          37.5 %
``checks-utilization-bad`` ``ckb_lane_bad_utilization.def``      4.08 um² of cells in       68.7 %
                                                                 5.94 um² of free core
``checks-insertion-bad``   ``ckb_lane_bad_clock_leaf.tcl``       one clock leaf buffer of   ``clk`` skew 129.1 ps
                                                                 the lane swapped for
                                                                 ``HB4xp67``
``checks-timing-bad``      ``ckb_lane_bad_clock_leaf.tcl``       as above                   function mode, slow corner: setup
                                                                                            -26.8 ps, hold -97.6 ps
========================== ===================================== ========================== ===================================

4 First results
===============

The checks were first run on the routed lane, before the top was routed. The
results are given in the following table. Every top target then failed on
its first missing input (``build/top/final/ckb_top.v``), as it must.

=================== ================================================================
Check               Routed lane
=================== ================================================================
Scan shift          4 chains of 905, 906, 905 and 906 flip-flops, every bit out
SLVT share          181 of 17,762 cells, 1.0 %
Utilization         2,801.0 um² of cells in 5,246.4 um² (8,406.5 less 3,160.1), 53.4 %
Clock insertion     lane alone: 3,622 registers from 152.4 to 175.7 ps, skew 23.3 ps
Flat timing         lane alone, function mode: setup 102.4 ps (slow) and 277.5 ps (fast),
                    hold 27.0 ps (slow) and 9.1 ps (fast); shift mode has the same hold
                    slack and 9 ns more setup slack
=================== ================================================================

The reset check failed on the first top-level RTL, whose control domain saw
no known clock edge before the divider was held, with the five AXI4-Lite
ready and valid outputs unknown for the first 4 cycles after ``rst_n`` rose.
It passes on the corrected clock and reset sequence, with every control
output known from the release on.

5 Exit status of the sign-off target
====================================

``make signoff`` builds and signs off every configuration and then runs the
checks above on the base and the ECO, one step after another. A failed step
does not stop the steps after it, so one call reports every miss, but the
target then ends with the list of failed steps and a non-zero exit status.
Release 1.0's target ignored the status of every step but the last, so a
failed sign-off run before the last step still let it exit 0.

``make signoff-status`` runs the target twice with its commands replaced on
the command line, and CI runs it. With every build step replaced by
``true`` and sign-off by ``false``, the target must fail and list exactly
the sign-off runs, as it did:

.. code-block:: text

   signoff: 4 of 9 steps failed:
     false run signoff/ckb_lane.toml --record
     false run signoff/ckb_top.toml --record
     false run signoff/ckb_lane_eco.toml --record
     false run signoff/ckb_top_eco.toml --record
   make[1]: *** [Makefile:110: signoff] Error 1

With sign-off replaced by ``true`` as well, the target must pass, and it
ended on ``signoff: all 9 steps passed``.

6 Release 1.1 checks
====================

Release 1.1 clears the return payload outside a beat, so its reset check
also requires ``sp_ret_data``, ``sp_ret_tag``, ``sp_ret_last`` and
``sp_ret_error`` to read 0 in each of the 64 cycles after the minimum reset
(``scripts/reset_x_tb.sv`` with ``+payload_clear``). ``make -f
tools/checks.mk checks-clear`` runs the checks on both levels of the
1.0 GHz product: banned cells, scan shift of the lane and the top, the
reset check with the payload on the routed netlists, the SLVT share of
both levels, the lane's utilization, and flat insertion and timing. The targets and their bad cases are
given in the following table.

================================== ===================================== ===================================
Target                             Bad input                             Failure seen
================================== ===================================== ===================================
``checks-reset-clear`` (RTL copy)  release 1.0 RTL                       ``sp_ret_tag``, ``sp_ret_last`` and
                                                                         ``sp_ret_error`` not 0 in cycles 0
                                                                         to 63
``checks-reset-netlist-clear``     release 1.0's routed top              all four payload outputs not 0 in
                                   (``build/eco/top/final``)             cycles 0 to 63
================================== ===================================== ===================================

On the RTL, release 1.0's ``sp_ret_data`` reads 0 in the four-state
simulator, because an unknown hit closes every group select, so only the
other three outputs fail there. The routed netlist fails on all four.

``checks-clear`` passed on release 1.8's lane and top (runs CL2 and C7):
no banned cell in the four views, 4 lane and 36 top chains shifted, 12
control outputs known and the 4 payload outputs at 0, SLVT 1.4% of the
lane's 18,255 cells and 4.0% of the block's 219,325, lane utilization
51.9%, ``clk`` insertion 480.7 to 565.9 ps with 85.2 ps of skew and
``clk_ctrl`` 526.3 to 528.3 ps, and flat setup at least 46.1 ps and hold at
least 5.4 ps in both modes at SS and FF.

7 Release 1.3 checks, the six-lane top
======================================

``make -f tools/checks.mk checks-lanes6`` runs the top's checks on the
six-lane derivative (``VARIANT=lanes6``), which places the 1.0 GHz
product's lane six times: banned cells, scan shift of the top's 28 chains, the four-state
reset check with the payload on the routed netlist, the SLVT share, flat
insertion and skew, flat timing in both modes at SS and FF, and the
floorplan check. Its flat sessions read the top's and the lane's parasitics
of their own corner. Every check runs past a failed one (``make -k``), so
one call reports every miss. ``checks-lanes6-bad`` runs its bad cases.

The floorplan check (``scripts/check_top_floorplan.py``,
``checks-top-floorplan``) reads the routed DEF, the floorplan generator's
record and the pin order, and checks the items in the following table.

=============== ================================================ ==========================
Item            Measures                                         Limit
=============== ================================================ ==========================
pin_edge        pins on each edge, scan ports each way           scratchpad pins north,
                                                                 the rest south
pin_order       the north and south pins from west to east       the committed pin order
pin_layer       the layer of every pin                           M7
lane_place      each lane's place and orientation                the record's; north row
                                                                 mirrored (MX)
channel         the widest channel between neighbouring lanes    at most 12 um
die_area        the die's area                                   at most 91,200 um2
spine_density   cell area in the spine's band of rows over the   55 to 65%
                band's area across the core, fill and decap
                left out, taps and buffers in
routing_layer   the layers that signal wires use                 M1 to M7
=============== ================================================ ==========================

The bad cases are edits of the routed DEF or of the netlist, each seen to
fail as given in the following table.

==================================== ====================================== =====================================
Target                               Bad input                              Failure seen
==================================== ====================================== =====================================
``checks-top-floorplan-bad``         ``ckb_top_lanes6_bad_pin_swap.sed``,   pin_order: 2 of 2,106 north pins out
                                     two north pins swapped                 of order
``checks-top-floorplan-bad``         ``ckb_top_lanes6_bad_lane_move.sed``,  lane_place: lane 3 at 120.960 um, not
                                     lane 3 moved 2.16 um east              118.800 um; channel 12.960 um
``checks-reset-netlist-bad``         ``ckb_top_bad_reset_output.sed``,      ``axi_awready`` unknown in cycles 0
                                     ``axi_awready`` left undriven          to 63
``checks-reset-netlist-payload-bad`` ``ckb_top_lanes6_bad_payload.sed``,    ``sp_ret_tag`` not 0 in cycles 0 to 63
                                     ``sp_ret_tag[0]`` left undriven
==================================== ====================================== =====================================

``checks-lanes6`` on the routed top of run L6-10 passed on banned cells,
the scan shift of all 28 chains, the four-state reset, the SLVT share
(7.4%), clock insertion and seven of the floorplan check's eight items, and
failed on flat timing in function mode at SS (setup -369.4 ps, 4,014
endpoints; hold -10.1 ps, 33 endpoints), in shift mode at FF (hold
-3.9 ps, 168 endpoints) and on the spine's density (53.1%).

Since the closing ECO (run L6-12) the checks read ``build/lanes6/eco/final``.
There they passed on banned cells (none in the four views), the scan shift
of all 28 chains (24 lane chains of 938 or 939 flip-flops and four spine
chains of 4,757 or 4,758), the four-state reset with the 12 control
outputs known and the 4 payload outputs at 0, the SLVT share (13.3% of
195,525 cells), clock insertion (``clk`` 466.1 to 539.4 ps, skew 73.3 ps;
``clk_ctrl`` 600.7 to 602.3 ps) and seven of the floorplan check's eight
items. Flat timing failed at the ports alone: in function mode at SS,
setup -11.7 ps at the output ``sp_done_status[0]`` (3 endpoints) and hold
-9.9 ps at the spill input registers (31 endpoints), in shift mode at FF,
hold -3.8 ps at the same inputs (162 endpoints); function mode at FF and
shift mode at SS passed. The flat sessions take the port reference at the
mean clock arrival of every register of the hierarchy, the lanes'
included (461.1 ps at SS), where sign-off takes the top's (510.9 ps), and
the spill input registers are clocked up to 90 ps after the flat reference.
The spine's density failed at 53.5% of its band and 54.99% of its rows
(13,797.3 um2 of cells), against 55 to 65%.

The closing ECO's sixth stage (run L6-13) repairs the port paths that flat
timing lists under its targets, with each port's external delay calibrated
in the top's session to the flat slack (runs record "Six-lane top: closing
ECO", Section 6). On L6-13 flat timing passes all four sessions (function
mode at SS: setup +0.5 ps, hold +3.5 ps; at FF hold +2.7 ps; shift mode at
FF hold +2.7 ps, at SS +10.5 ps), and the other items pass as on L6-12
(SLVT 13.3% of 195,987 cells, ``clk`` 466.1 to 539.3 ps with 73.2 ps of
skew). The spine's density still fails, at 53.6% of its band (55.1% of its
rows, 13,830.5 um2 of cells): the check judges the band, the area that
the floorplan sizes the spine by. That miss stands in ``signoff/pending``.

On release 1.7's six-lane top (run L6-25) ``checks-lanes6`` passes seven
of its eight checks: banned cells, the 28 chains, the four-state reset,
the SLVT share (8.8% of 195,841 cells), clock insertion (``clk`` 454.5 to
548.7 ps with 94.2 ps of skew, ``clk_ctrl`` 618.9 to 622.2 ps) and every
floorplan item, the spine's density at 55.8%. Flat timing passes three of
its four sessions (function mode at SS: setup +7.2 ps, hold +10.2 ps; at
FF hold +3.0 ps) and fails shift mode at FF on one path, hold -10.0 ps
from ``axi_aresetn`` to the control reset synchronizer's first stage. The
port stage cannot calibrate it, since function mode has no path on that
input. The closing ECO's seventh stage (run L6-26) repairs the reset
inputs' shift-mode hold with 30 ps of margin for the flat reference, and
on L6-26 ``checks-lanes6`` passes all eight checks: the same figures, the
SLVT share 8.8% of 195,843 cells, and flat timing in all four sessions
(shift mode at FF hold +3.0 ps, at SS +10.2 ps).

Release 1.8's six-lane top (run L6-28) is L6-25's routed top taken onto
the mended lane by the same seven stages. ``checks-lanes6`` passes all
eight checks on it: the SLVT share 8.6% of 196,536 cells, ``clk`` 451.9 to
548.8 ps with 97.0 ps of skew and ``clk_ctrl`` 618.9 to 622.1 ps, the
spine's density 55.4%, and flat timing in all four sessions (function mode
at SS: setup +7.0 ps, hold +8.2 ps; at FF hold +3.4 ps; shift mode at FF
hold +3.1 ps, at SS +9.0 ps).

The closing ECO's threshold swaps are checked by
``scripts/vt_swap_check.py`` (``lanes6-eco-check``): the same instances at
the same places, each changed cell its threshold twin, and the pins and
wires equal line for line with the database before the swap; the grade's
top's closing swap is held to the same by ``fast-top-eco-check``. ``make
vt-swap-cases`` shows it pass a swap and fail three bad cases of
``tests/vt_swap``: a buffer given a larger size, a buffer moved by one
site and one wire segment moved to another layer.
