============================
Dalian-CKB integration notes
============================

Dalian-CKB is delivered as one hard block, ``ckb_top``, of 460.080 by 233.280
um on ASAP7. It holds eight instances of the hardened lane ``ckb_lane`` in two
rows of four and the top's own logic in a spine between them. Every signal
pin lies on M7 on the north or south edge, the supplies are reached on the M8
and M9 grid, and the block is timed at 1.0 GHz at the SS corner (0.63 V,
100 C). The ports and their protocols are given in the *Dalian-CKB interface
and register datasheet*, which these notes do not repeat.

Figures name the run that gave them, as the *Dalian-CKB runs* record names
runs. Run CL2 is the lane's and run C7 the top's whole sign-off run of the
layouts of release 1.8. Figures that rest on the SRAM macros use their
typical-corner views with a 10% derate and are estimates.

1 Hand-off files
================

``make handoff`` collects the files of both levels into ``build/handoff``,
with the lane's in ``lane/`` and the top's in ``top/``. The lane's come from
its own layout of the release RTL on the updated kit (run CL2), which keeps
the kit-update lane's outline and pins, and the top's from its own layout
of the release RTL (run C7), which keeps the kit-update top's outline, pins,
pin order and bump grid. Release 1.8's files were collected at commit
5224d82 with a clean checkout. ``make
handoff-eco`` collects release 1.0.1's top, the kit-update ECO, with the same
lane into ``build/handoff_eco``. Either target stops and names every missing
source before it writes anything, and fills the folder beside its place, so
a failed run leaves the previous hand-off as it was. The files are listed in
the following table.

================================= ============================================================
File                              Content
================================= ============================================================
``ckb_top.gds``                   layout of the block, with the lane's layout merged in
``ckb_top.lef``                   abstract: size, signal pins on M7, supply pins, obstructions
``ckb_top_slow.lib``              timing view at SS, 0.63 V, 100 C
``ckb_top_typical.lib``           timing view at TT
``ckb_top_fast.lib``              timing view at FF
``ckb_top.v``                     routed netlist, lanes as instances of ``ckb_lane``
``ckb_top_slow.spef``             parasitics of the top's own wiring at SS, and the same
                                  at TT and FF (``_typical``, ``_fast``)
``ckb_top_func.sdc``              constraints of function mode, plain SDC
``ckb_top_shift.sdc``             constraints of scan shift mode, plain SDC
``ckb_top_integration.sdc``       the chip's multicycle on the AXI4-Lite ports
``ckb_lane.*``                    the same set for the lane, for timing the block flat,
                                  without the chip's multicycle
``manifest.txt``                  commit, then name, size in bytes and SHA-256 of every file
================================= ============================================================

The first line of ``manifest.txt`` gives the commit of the checkout that
collected the files, followed by ``dirty`` when that checkout held changes
that were not committed, or ``clean``. A hand-off for release should read
``clean``.

The top's LEF and Liberty views are written from the top's routed database,
one corner in each session, with the updated kit's cell libraries, the
parasitics and the lane's view of the same corner. Only one corner is loaded
at a time because a session with several gives every view the slow corner's
clock-to-output. The views are written from the function mode constraints
without their driving cells, which the model would otherwise count into
every arc. The source folders are make variables
(``LANE_FINAL``, ``LANE_VIEWS``, ``TOP_FINAL``, ``TOP_VIEWS`` and
``HANDOFF_DIR``), so the same target collects the base layout for a trial,
with ``CELL_LIB_DIR`` set to the installed kit's libraries and
``CORNER_SPEF=no`` for its single parasitics file.

The constraints of each level and mode are plain SDC, which any timer reads
without the project's scripts. They are written by the timer from the routed
database at the SS corner, after the block's working constraints have been
read there with the clock tree built, and they hold no procedure, variable or
file path. Times are in ps and loads in fF. Every clock is propagated:
``clk`` in both modes and, in function mode, ``clk_ctrl``, which is generated
on the output of the buffer after the divider register
(``u_clock_reset.u_divider.u_clock_buffer/Y``). Every port delay names a
register clock pin with ``-reference_pin``, so the external delay counts
from the clock arrival at that pin and not from the ``clk`` port. In function
mode the pin is the register clock pin at the mean clock arrival of the
clock's registers at SS, as sign-off's port budgets define it, found on the
hand-off's own parasitics. The reference pins of the handed-off databases
are given in the following table. The files of ``make handoff-eco`` name
their own pins, found the same way.

====== ======== ============ ========================================================================================
Level  Mode     Clock        Reference pin
====== ======== ============ ========================================================================================
lane   func     ``clk``      ``u_unpacker.g_window[2].word[11]$_DFF_P_/CLK``
lane   shift    ``clk``      ``stream_data[32]$_DFF_P_/CLK``
top    func     ``clk``      ``u_tile_allocator.gen_stack[239].entry_slot[2]$_DFF_P_/CLK``
top    func     ``clk_ctrl`` ``u_ctrl_regs.read_data[26]$_DFFE_PP_/CLK``
top    shift    ``clk``      ``u_return_aligner.answer_tags[33]$_DFFE_PP_/CLK``
====== ======== ============ ========================================================================================

Shift mode holds the test enable of every clock gate at 1. A timer that then
drops the default clock arc of the kit's clock gate (``ICGx*``), as OpenSTA
3.1 does, loses every register behind a clock gate. The reference pins of
shift mode are therefore flip-flops on branches of the clock tree without a
gate, whose SS arrival lies within 1.83 ps of the pin at the mean arrival in
the lane and 1.73 ps at the top, so that such a timer still times the port
paths. It leaves 4,026 endpoints of the lane and 17,160 of the top untimed in
shift mode, which the router's timer and sign-off time.

The pins are chosen at SS and kept at every corner, while sign-off takes a
pin for each corner. At FF the port paths are therefore timed from a pin
that need not lie at the mean arrival there. The difference from sign-off's
reference was not measured on the handed-off top.

The control clock is made inside the block, so the Liberty views time every
port, the AXI4-Lite ports included, against rising edges of ``clk``. A chip
that times the block from its views therefore checks the AXI4-Lite ports
against every core edge, one core cycle tighter than they need. The control
domain's registers are clocked only at the core edges that ``ctrl_phase``
marks, and the master changes and samples these ports only at those edges
(Section 3). ``ckb_top_integration.sdc`` therefore sets a setup multicycle of
two core cycles on the AXI4-Lite ports and keeps their hold check at the
launch edge. It names the ports of ``ckb_top`` and selects the paths with
``-through``. A chip reads it once for each instance of the block, with each
port replaced by the instance's pin (``u_ckb/axi_wvalid`` for
``axi_wvalid``), whether it times the block from its views or from its
netlist. The block's own constraints already time these ports against
``clk_ctrl`` and must not take the fragment. The constant outputs
``axi_bresp`` and ``axi_rresp`` have no arcs in the views and are not named,
and the unread inputs (``axi_awaddr`` and ``axi_araddr`` bits [1:0],
``axi_wdata`` bits [31:11]) have no checks.

From release 1.1 the return payload (``sp_ret_data``, ``sp_ret_tag``,
``sp_ret_last`` and ``sp_ret_error``) is 0 in every cycle in which
``sp_ret_valid`` is low, in function mode, from the cycle in which a reset
first drives ``sp_ret_valid`` low, and a beat that waits keeps its whole
payload (interface datasheet, Sections 5 and 8.2). Every output meets its
450 ps budget at SS with at least 126.3 ps of slack (run C7).

2 Outline and pins
==================

The die is 460.080 by 233.280 um and the core 457.920 by 231.120 um at
(1.080, 1.080). The 2,290 signal pins are 32 nm wide on M7 tracks clear of
the supply straps, 2,106 on the north edge and 184 on the south edge. The
scratchpad ports face the scratchpad on the north edge, in the scratchpad's
group order, with each group's spill and return bits alternating bit by bit
above the lane column that stores the group. AXI4-Lite, the clock, the resets
and the scan ports are on the south edge.

The pin order is given in the following table, counted from 1 at the west
end of each edge. A bus is written with the bit that lies furthest west
first, so ``sp_spill_tag[0:10]`` runs from bit 0 in the west to bit 10 in the
east. The table is generated from the committed pin order, and ``make
integration-pins-check`` fails when the two differ.

.. include:: integration_pins.rst

The supply pins ``VDD`` and ``VSS`` are the block's M8 and M9 straps, 1.4 um
wide at a pitch of 5.0 um for each rail, with M8 horizontal and M9 vertical.
Sign-off fed each rail from bumps on a 50 um square pitch, VSS offset from VDD
by about half a pitch, each bump a 16 um pad over three M9 straps of its net.
The first VDD pad lies near (19.8, 54.1) um and the first VSS pad near (42.3,
29.1) um. The chip's bump map must give the block at least this feed for the
drop of Section 7 to hold.

3 Clocks
========

The block has one clock input, and the control clock is divided from it
inside. The clocks are given in the following table.

=============== ============================ =========== ======================
Clock           Source                       Function    Scan shift
=============== ============================ =========== ======================
``clk``         port ``clk``                 1.0 ns      10 ns
``clk_ctrl``    ``clk`` divided by 2, inside 2.0 ns      replaced by ``clk``
=============== ============================ =========== ======================

Uncertainty is 30 ps for setup and 10 ps for hold in every mode, with derates
of 5% on cells and wires for on-chip variation.

``ctrl_phase`` is a registered copy of the divider's state on ``clk``. It is
high in exactly the core cycles that end with a rising edge of ``clk_ctrl``,
so it alternates every cycle after reset. The AXI4-Lite master's block either
aligns its own divider to it or runs on ``clk`` with ``ctrl_phase`` as its
enable, sampling and changing the AXI4-Lite signals only at the ``clk`` edges
that end a cycle in which ``ctrl_phase`` is high. ``ctrl_phase`` is low from
the ninth core cycle after ``rst_n`` falls for as long as ``rst_n`` stays low,
and the divider restarts in a fixed phase when the core reset ends.

4 Resets
========

Both resets are active low. Each passes a two-stage synchronizer on its own
clock, so it can be asserted and released at any time. The minimum lengths
are given in the following table, from the interface datasheet, Section 8.2.

================ ===================== ==================================================
Reset            Minimum length        Effect
================ ===================== ==================================================
``rst_n``        16 core cycles        whole block, both domains
``axi_aresetn``  4 control cycles      AXI4-Lite slave only; tiles, spills and fetches
                 (8 core cycles)       carry on
================ ===================== ==================================================

Every ready and valid output is low within 8 core cycles of ``rst_n`` falling
and within 4 control cycles of ``axi_aresetn`` falling, and stays low until
the logic behind it has left reset. The control domain leaves the core reset
7 core cycles after ``rst_n`` rises. A transfer presented in the first cycle
after a reset rises waits for its ready and then completes.

In scan shift mode the synchronizers are bypassed, and the tester holds both
resets static while it shifts.

5 Port budgets and loads
========================

Every output comes straight from a flip-flop. Every input goes straight to a
flip-flop, or through one buffer where it also reaches logic, as the ready
inputs of the output interfaces (``sp_ret_ready``, ``sp_done_ready``,
``axi_bready`` and ``axi_rready``) do. The budgets of function mode are given
in the following table.
The external delay is the time outside the block, from the mean arrival of
the clock at the block's registers, not from the ``clk`` pin. The block's
neighbours must therefore be clocked with the same insertion (Section 6).

============================= ============ =========== =========== ===================== ======
Ports                         Clock        Input delay Output      Driver assumed        Load
                                           max, min    delay
                                                       max, min
============================= ============ =========== =========== ===================== ======
``sp_*``                      ``clk``      450, 0 ps   450, 0 ps   ``BUFx4_ASAP7_75t_L`` 5 fF
``ctrl_phase``                ``clk``                  450, 0 ps                         5 fF
``axi_*`` but ``axi_aresetn`` ``clk_ctrl`` 1,000, 0 ps 1,000, 0 ps ``BUFx2_ASAP7_75t_L`` 5 fF
``rst_n``, ``axi_aresetn``    own clock    0 ps                    ``BUFx2_ASAP7_75t_L``
``scan_in``, ``scan_out``     ``clk``      450, 0 ps   450, 0 ps   ``BUFx2_ASAP7_75t_L`` 5 fF
``test_mode``, ``scan_en``    static                               ``BUFx2_ASAP7_75t_L``
``clk``                                                            ``BUFx4_ASAP7_75t_L``
============================= ============ =========== =========== ===================== ======

Each reset enters only the first stage of its synchronizer. The path from
the port to that stage is held to 1,000 ps, and its hold check is removed
because the second stage resolves any arrival.

In scan shift mode the scratchpad ports and ``ctrl_phase`` keep their
budgets against ``clk``, and the AXI4-Lite ports keep 1,000 ps, also against
``clk``. The scan ports and both resets have 4,000 ps of the 10 ns period.
``test_mode`` and ``scan_en`` are 0 in function mode and 1 in shift mode.

Sign-off measured at most 13.8 ps of clock skew between the registers at the
ports in function mode (run C7).

6 Clock insertion and skew
==========================

The clock tree of the top reaches the lane clock pins early by the lanes' own
insertion, so that every core flip-flop, in the spine or in a lane, is
clocked in one window. The divider register is clocked from the trunk about
180 ps early, as the source of the control clock, and is left out of the
core domain's skew. The measured arrivals are given in the following table,
at the SS corner, flat across the hierarchy unless stated.

====================================== ================== ================================= ===============
Quantity                               Limit              Measured                          Run
====================================== ================== ================================= ===============
``clk`` to every core flip-flop        595 ps             480.7 to 565.9 ps (48,380)        C7, flat check
``clk`` skew over the core domain      100 ps             85.2 ps                           C7, flat check
``clk`` to every control flip-flop     714 ps             526.3 to 528.3 ps (95)            C7, flat check
``clk_ctrl`` skew                      100 ps             2.0 ps                            C7, flat check
``clk`` to the lane clock pins         315 to 345 ps      330.5 to 340.3 ps                 C7, clock report
lane clock pin to its flip-flops       150 to 210 ps      155.2 to 184.7 ps, skew 29.5 ps   CL2
====================================== ================== ================================= ===============

Sign-off gives the mean clock arrival at the block's registers for each
corner. Neighbours that exchange data with the block at 450 ps outside it
should see their clock at these times. The arrivals are given in the
following table (run C7).

=============== ========= ========= =========
Clock           SS        TT        FF
=============== ========= ========= =========
``clk``         534 ps    392 ps    310 ps
``clk_ctrl``    527 ps    388 ps    308 ps
=============== ========= ========= =========

Flat timing of the block with every lane's netlist and parasitics gave
46.1 ps of setup slack and 5.4 ps of hold slack over both modes and both
corners (run C7). Sign-off's own skew figure for the top counts the
divider register. The lane clock pins come from the top's routed clock
report (``build/clear/top/reports/routed_clock_slow.txt``), with the lane's
view, and the lane's insertion from the lane's routed report
(``build/clear/lane/reports/routed_summary.txt``).

7 Power and static drop
=======================

Power was computed by sign-off at the typical corner with the activity of
the testbench's sustained workload. Sign-off adds the specification's SRAM
figures (4 mW a data bank and 2 mW a table) to the power that each macro's
own Liberty view gives, about 14.3 mW a lane, so its macro figure holds
both. The parts from each level's report are given in the following table,
with sign-off's figure as run and, beside it, the figure with the
specification's SRAM figures alone (logic power plus 18 mW a lane).

=================================== ========== ==========
Part                                Lane, CL2  Block, C7
=================================== ========== ==========
macros as run (lanes at the top)    32.27 mW   280.48 mW
clock network                       0.62 mW    4.60 mW
sequential cells                    1.13 mW    5.69 mW
combinational cells                 1.03 mW    3.73 mW
leakage, within the parts above     0.67 mW    0.22 mW
total as run                        35.06 mW   294.49 mW
with the specification's SRAM       20.79 mW   180.34 mW
figures alone
=================================== ========== ==========

At the top, the macro row holds the eight lanes, each counted with its own
run's total, and the other rows are the spine's own logic (14.02 mW in run
C7). The figure with the specification's SRAM figures alone is the lane's
logic (2.79 mW in run CL2) plus 18 mW, and at the block eight such lanes
plus the spine. Both columns are estimates, since the macros' views are
typical only.

The static drop limit of 3% of 0.63 V for each rail is shared between the
levels, 0.5% inside a lane and 2.5% in the top, because the two drops add.
The measured drops are given in the following table.

========= ======= ========================= =======
Level     Limit   Measured                  Run
========= ======= ========================= =======
lane      0.5%    0.21%                     CL2
top       2.5%    1.84% VDD, 1.88% VSS      C7
sum       3%      2.09%                     CL2, C7
========= ======= ========================= =======

The top's drop was measured with the bumps of Section 2 as its only sources.
Sign-off draws each macro's current from the larger power as run, Liberty
and specification figures together, so the drops above bound the drop at
the specification's SRAM figures alone.

8 Scan
======

Every flip-flop is on one of 36 scan chains, four in each lane and four in
the spine. The kit's scan flip-flop has only an inverted output, so every
chain inverts at each stage and a chain of odd length delivers the
complement of what was shifted in. Shift mode holds ``test_mode`` and
``scan_en`` high and runs ``clk`` at 100 MHz. The control domain is
then clocked by ``clk``, every clock gate is open and the reset synchronizers
are bypassed. The chains are given in the following table.

===================== ========================= ===================== ==========
Chains                Ports                     Length (flip-flops)   Run
===================== ========================= ===================== ==========
lane l, chains 0 to 3 ``scan_in[4l]`` to        939, 940, 939, 940    CL2
                      ``scan_in[4l+3]``, and
                      the same ``scan_out``
spine, chains 0 to 3  ``scan_in[32]`` to        4,603 each            C7
                      ``scan_in[35]``, and the
                      same ``scan_out``
===================== ========================= ===================== ==========

A full load takes 4,603 shift cycles, 46.0 us at 100 MHz. A simulation of the
routed netlists shifted a random pattern through all 36 chains in 4,731
cycles and delivered every bit (run C7).

9 Known limitations
===================

The following limitations stand with their figures. Sign-off passes at both
levels of the 1.0 GHz block (runs CL2 and C7) and on the grade's lane (run
FL5). The grade's top of release 1.8 (run FT7) passes 30 of sign-off's 31
groups and fails the clock check (Section 10.2).

* Every figure that rests on the SRAM macros (timing into and out of them,
  their power and the drop they cause) uses their typical-corner views with a
  10% derate and is an estimate.
* Sign-off's DRC draws a sample of windows, 226 of the top's 1,128 and 36 of
  the lane's 110 in each run, with no judged marker in any run. The windows
  never drawn are not checked.
* The grade's tree gives the divider register's clock pin 77.8 ps of slew
  at TT, against sign-off's 60 ps, in both modes (run FT7, Section 10.2).
* Mutants survive at both levels, seven of the lane's 50 and three of the
  top's 50. None changes the block's behaviour that the interface datasheet
  specifies (test plan, Section 7).
* The Liberty views time the AXI4-Lite ports against every edge of ``clk``,
  and the chip reads the multicycle of ``ckb_top_integration.sdc``
  (Section 1).
* In shift mode OpenSTA 3.1 leaves the registers behind the kit's clock
  gates unclocked, because it drops the gate's rising arc while its test
  enable is held at 1 (Section 1).

10 The 1.1 GHz grade
====================

Release 1.2 adds a second product, the block timed at 1.1 GHz at SS. It has
the same ports, function, fetch latency, outline, pin positions and pin
order as the 1.0 GHz block, and the LEF views that ``make handoff-fast``
collects are byte-identical to those of ``make handoff`` at both levels, so
the chip's floorplan takes either grade. ``make handoff-fast`` collects its files into
``build/handoff_fast`` under the names of Section 1, with every plain
constraint read back at SS, TT and FF. Figures in this section are from runs
FL5 (lane) and FT7 (top).

10.1 Clocks and budgets
-----------------------

The clocks and the outside budgets are given in the following table. The
budgets stay in picoseconds, because the neighbours keep their clock trees
and wiring, so a scratchpad port path has 459 ps inside the block.

=============================== =============== =============== ================
Item                            1.0 GHz         1.1 GHz grade   Reference
=============================== =============== =============== ================
``clk``, function mode          1,000 ps        909 ps
``clk_ctrl``                    2,000 ps        1,818 ps        ``clk`` / 2
``clk`` and ``clk_ctrl``, shift 10 ns           10 ns
``sp_*`` and ``ctrl_phase``     450 ps          450 ps          ``clk``
``axi_*``                       1,000 ps        1,000 ps        ``clk_ctrl``
reset inputs, maximum delay     1,000 ps        909 ps          port to first stage
port-register skew (sign-off)   50 ps           45 ps           5% of the period
=============================== =============== =============== ================

The integration fragment ``ckb_top_integration.sdc`` counts its multicycles
in ``clk`` cycles, so the same file serves both grades. The shift mode's
constraints are those of the 1.0 GHz grade.

10.2 Clock insertion
--------------------

The grade's clock tree keeps the insertion and skew limits of Section 6
and the window of the lane clock pins. The measured arrivals at SS are given
in the following table.

====================================== ================== ===============
Sinks                                  Arrival            Source
====================================== ================== ===============
core flip-flops, flat                  484.3 to 565.4 ps  flat check
core skew, flat                        81.2 ps            flat check
control flip-flops                     508.4 to 512.6 ps  flat check
lane clock pins                        333.1 to 342.7 ps  top routed report
lane tree, pin to flip-flops           155.5 to 170.9 ps  lane routed report
====================================== ================== ===============

Sign-off measured 18.2 ps of clock skew between the top's port registers and
6.0 ps in the lane, against the grade's 45 ps. The divider register's clock
pin sees 77.8 ps of slew at TT, against sign-off's 60 ps: the grade's tree
hung it on a trunk output far from it, where the 1.0 GHz top holds it within
80 um (37.0 ps at TT in run C7). This fails sign-off's clock check on FT7.

10.3 Power and static drop
--------------------------

Sign-off computed the grade's power at TT with the workload's activity and
the SRAM figures scaled with the access rate (4.4 mW a data bank and 2.2 mW
a table), added to each macro's own Liberty power as in Section 7. The
parts are given in the following table, with the figure at the
specification's SRAM figures alone (logic power plus 19.8 mW a lane) beside
the total.

=================================== ========== ==========
Part                                Lane, FL5  Block, FT7
=================================== ========== ==========
macros as run (lanes at the top)    35.41 mW   308.12 mW
clock network                       0.74 mW    4.80 mW
sequential cells                    1.24 mW    6.25 mW
combinational cells                 1.12 mW    4.72 mW
leakage, within the parts above     0.67 mW    0.30 mW
total as run                        38.52 mW   323.89 mW
with the specification's SRAM       22.91 mW   199.05 mW
figures alone
=================================== ========== ==========

The static drops are given in the following table, with the bumps of
Section 2 as the top's only sources.

========= ======= ========================= =======
Level     Limit   Measured                  Run
========= ======= ========================= =======
lane      0.5%    0.23%                     FL5
top       2.5%    2.02% VDD, 2.07% VSS      FT7
sum       3%      2.30%                     FL5, FT7
========= ======= ========================= =======

11 The six-lane derivative
==========================

Release 1.3 derives the block with six lanes (plan, Section 13; interface
datasheet, Section 11). The figures of this section are those of release
1.8's top (run L6-28), release 1.7's routed top taken onto the mended lane
by its closing ECO, collected by ``make handoff-lanes6`` at commit 5224d82,
with every plain constraint read back at SS, TT and FF. Sign-off passes on
it, and so do the project's checks. The lane is the 1.0 GHz product's lane
in all six places, and the eight-lane figures beside its own are release
1.8's (runs C7 and CL2).

11.1 Outline and pins
---------------------

The die is 343.440 by 263.520 um (90,503.3 um2, 84.3% of the eight-lane
block) with three lane columns at the eight-lane pitch and a spine of
77.76 um. The 2,274 signal pins are on M7: the 2,106 scratchpad pins on
the north edge in the scratchpad's order, spread over the free M7 tracks
at a mean pitch of 0.161 um, and 168 on the south edge, with AXI4-Lite,
the clock, the resets and the 28 scan ports. The committed pin order is
``flow/lanes6/ckb_top.pins`` (plan, Section 13.5). The supply straps and
the bump pitch are those of Section 2, and sign-off fed each rail at 420
points.

11.2 Clocks and budgets
-----------------------

The clocks, uncertainties, port budgets, drivers and loads are those of
Sections 3 and 5, unchanged. Sign-off gives the mean clock arrival at the
block's registers as in the following table.

=============== ========= ========= =========
Clock           SS        TT        FF
=============== ========= ========= =========
``clk``         517 ps    378 ps    299 ps
``clk_ctrl``    616 ps    450 ps    355 ps
=============== ========= ========= =========

The core clock's port registers lie within 18.4 ps of that mean at SS
(11.9 ps at TT, 11.1 ps at FF), inside the 50 ps that the budgets of
Section 5 allow for. The control clock arrives about 100 ps after the core
clock, because the divider takes its clock through a repeater halfway to
the trunk output that the tree gave it. In shift mode the control registers
come 89.1 ps after the core clock's mean, against 500 ps there. Flat timing
of the whole hierarchy, lanes included, meets every port budget in both
modes at SS and FF (+7.0 ps setup at SS, +3.1 ps hold at FF).

11.3 Clock insertion
--------------------

The measured arrivals at SS are given in the following table.

====================================== ================== ========================== ===============
Quantity                               Limit              Measured                   Source
====================================== ================== ========================== ===============
``clk`` to every core flip-flop, flat  460 to 560 ps      451.9 to 548.8 ps          checks-lanes6
``clk`` skew over the core domain      100 ps             97.0 ps                    checks-lanes6
``clk`` to every control flip-flop     714 ps             618.9 to 622.1 ps          checks-lanes6
``clk`` to the lane clock pins         315 to 345 ps      305.8 to 315.2 ps          routed report
lane clock pin to its flip-flops       150 to 210 ps      155.2 to 184.7 ps          CL2
====================================== ================== ========================== ===============

The divider's clock pin sees 57.5 ps of slew at TT, against sign-off's
60 ps. The earliest core flip-flops come 8.1 ps before the 460 ps of the
derivative's plan and the lane clock pins up to 9.2 ps before their window,
while the skew and the insertion limits of Section 6 are met.

11.4 Power and static drop
--------------------------

Sign-off computed the power at TT with the workload's activity, each lane
counted with the 35.06 mW of its own run (CL2), as in Section 7. The parts
are given in the following table, beside the eight-lane block's (run C7).

=================================== ============ ============
Part                                Six lanes,   Eight lanes,
                                    L6-28        C7
=================================== ============ ============
macros as run (lanes)               210.36 mW    280.48 mW
clock network                       4.82 mW      4.60 mW
sequential cells                    6.19 mW      5.69 mW
combinational cells                 8.12 mW      3.73 mW
leakage, within the parts above     0.30 mW      0.22 mW
total as run                        229.49 mW    294.49 mW
with the specification's SRAM       143.87 mW    180.34 mW
figures alone
=================================== ============ ============

The figure with the specification's SRAM figures alone is six lanes at
20.79 mW (run CL2) plus the spine's own 19.13 mW. Both columns are
estimates, since the macros' views are typical only.

The static drops are given in the following table.

========= ======= ========================= =======
Level     Limit   Measured                  Run
========= ======= ========================= =======
lane      0.5%    0.21%                     CL2
top       2.5%    1.74% VDD, 1.90% VSS      L6-28
sum       3%      2.11%                     CL2, L6-28
========= ======= ========================= =======

11.5 Open items
---------------

Sign-off passes all 31 groups of its whole run on L6-28, and the project's
checks pass; the release bars were not run on it. Its setup slack at SS is
+2.6 ps, on ``sp_ret_ready`` to a return rotator's read pointer, and the divider's clock pin sees
57.5 ps of slew at TT against 60 ps (Section 11.3).
