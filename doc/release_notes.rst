=========================
Dalian-CKB release notes
=========================

Dalian-CKB is the activation checkpoint buffer of one tensor core, hardened
on ASAP7 at the SS corner as one lane partition (``ckb_lane``, placed eight
times) and a top level (``ckb_top``) in a spine between two rows of four
lanes, with 40 SRAM macros. Each release below is named by its commit, with
what changed, its figures, the runs made from a clean checkout and what was
not run. Releases are listed oldest first. Run names are those of the runs
table (runs/runs.rst), and sign-off figures have extracted parasitics and 5%
OCV. Figures that rest on the SRAM macros use their typical-corner Liberty
with a 10% derate and are estimates.

1 Release 1.0
=============

Release 1.0 is commit 32566da. It holds both levels closed at 1.0 GHz and
the kit-update ECO of both, which is the delivered design.

1.1 RTL freeze
--------------

The RTL was frozen at 468923b. It changed twice after the freeze, each time
for a reason from a run:

- 4ab5e38 builds the reset synchronizers' test bypass as a kept kit cell,
  because run T7's crossing report could not prove function mode's reset
  crossing (synthesis had merged the bypass into OA222 gates). Design
  review C1.
- a8baf8b sends a pop's first return credit in the next cycle in the
  return rotator, which is built only below eight lanes, because the
  six-lane build fetched 127.5 bits a lane (design review S5 and C3). The
  eight-lane netlist is byte-identical and proved equal to the one before
  (tools/logs).

Every run of release 1.0 is of the RTL of a8baf8b. Later releases apply
their patches in ``eco/`` to a copy of it.

1.2 Kit update and hand-off
---------------------------

The kit update is taken by ECO on the routed base databases (plan,
Section 10). ``flow/eco/platform.py`` derives the changed platform from the
installed kit into ``build/eco/platform``, with 46 banned cells marked
``dont_use`` and the M1 to M5 capacitance raised by 8% in the extraction
rules and the layer RC. ``make eco`` runs the ECO stages in ``flow/eco/`` on
each level's routed database, lane first, and proves each ECO netlist equal
to its base. ``make handoff`` collects GDS, LEF, Liberty at SS, TT and FF,
netlist, parasitics and the constraints of each mode of both ECO levels into
``build/handoff`` with a manifest. The integration notes are in
doc/integration.rst, and the runs record in runs/.

1.3 Sign-off
------------

Both levels are signed off before and after the kit update. The whole runs
of ``signoff/ckb_lane.toml``, ``signoff/ckb_top.toml``,
``signoff/ckb_lane_eco.toml`` and ``signoff/ckb_top_eco.toml`` give SIGNOFF
PASS (28, 30, 29 and 31 checks) in function and shift mode, and the
project's own checks pass on the base and the ECO databases. The ECO
databases hold no banned cell, and the lane's outline, pins and abstract are
those of the base, so one ECO lane serves all eight placements.

On a clean checkout of 32566da, ``make signoff`` gave SIGNOFF PASS for all
four configurations and passed every own check on the base and the ECO.
``make release`` gave SIGNOFF PASS under the release bars for
``ckb_lane_eco`` (30 checks) and ``ckb_top_eco`` (32 checks), and ``make
handoff`` collected 22 files with a clean manifest. CI passed on the same
commit (8 of 8 steps). The commits that followed it before the work of
release 1.0.1 changed documents only.

1.4 Targets and results
-----------------------

The figures come from the sources of commit 32566da, built with the steps of
``make signoff`` and signed off with ``--record``. The kit-update ECO (runs
E1 and TE1) is the delivered design, and the base (runs 9 and T9) is given
beside it. The targets and results are given in the following table, each
row with its run.

.. list-table::
   :header-rows: 1
   :widths: 22 20 22 22 14

   * - Target
     - Limit
     - Base
     - ECO
     - Run
   * - Throughput, spill and fetch
     - 128 bits a lane a cycle
     - 128 and 128 (1024 each at 8 lanes)
     - same RTL
     - bench ``workload``, sign-off goals
   * - Six-lane build, fetch
     - 128 bits a lane a cycle
     - 128.0 (768 a cycle)
     - same RTL
     - ``make -f tools/sim.mk sim-lanes6``
   * - Fetch latency
     - at most 12 cycles
     - 11
     - same RTL
     - bench, all runs
   * - Setup slack, SS, every mode
     - at least 0
     - lane +119.5 ps, top +91.7 ps
     - lane +113.7 ps, top +88.2 ps
     - sign-off ``slack`` (9, T9, E1, TE1)
   * - Hold slack, every corner and mode
     - at least 0
     - lane +8.1 ps, top +7.8 ps
     - lane +8.0 ps, top +7.9 ps
     - sign-off ``slack``
   * - Flat timing across the hierarchy
     - met in both modes, SS and FF
     - setup +85.3 ps, hold +8.3 ps
     - setup +78.1 ps, hold +8.3 ps
     - ``checks-timing-top``
   * - Core clock insertion, flat, SS
     - at most 595 ps, window 460 to 560 ps, skew 100 ps
     - 475.8 to 541.6 ps, skew 65.8 ps
     - 478.5 to 543.7 ps, skew 65.2 ps
     - ``checks-insertion-top``
   * - Control clock insertion, flat, SS
     - at most 714 ps
     - 529.9 to 531.4 ps
     - 531.5 to 533.1 ps
     - ``checks-insertion-top``
   * - Lane clock pins, SS
     - 315 to 345 ps (plan)
     - 327.5 to 338.4 ps
     - 328.4 to 339.3 ps
     - top routed clock report (T9, TE1)
   * - Lane clock insertion
     - 150 to 210 ps (plan)
     - 150.1 to 175.5 ps
     - 151.9 to 179.2 ps
     - lane routed report (9, E1)
   * - Port register skew, SS
     - 50 ps
     - lane 15.3 ps, top 12.7 ps
     - lane 16.3 ps, top 12.8 ps
     - sign-off ``clocks``
   * - Static drop
     - 0.5% lane, 2.5% top
     - 0.21%; 1.96% VDD, 2.02% VSS
     - 0.21%; 1.97% VDD, 2.02% VSS
     - sign-off ``ir``
   * - Power, workload, as run
     -
     - 37.5 mW a lane, 318.4 mW the block
     - 37.6 mW, 319.4 mW
     - sign-off ``power`` (estimate: SRAM views)
   * - Power with the specification's SRAM figures alone
     -
     - 23.1 mW a lane, 203.1 mW the block
     - 23.1 mW, 204.0 mW
     - logic power from sign-off ``power``, plus 4 mW a bank and 2 mW a table
   * - Banned cells (kit update)
     - none
     - lane 516, top 274
     - 0 and 0
     - ``make checks-eco`` (``checks-banned``)
   * - Lane utilization, routed
     - 52% within 2 points
     - 52.1%
     - 52.6%
     - ``checks-utilization``
   * - SLVT share
     - at most 32% of cells
     - 1.8% lane, 2.4% block
     - 1.8% lane, 2.3% block
     - ``checks-vt-lane``, ``checks-vt-top``
   * - Scan shift through every chain
     - all chains
     - 4 lane, 36 top chains
     - 4 lane, 36 top chains
     - ``checks-scan-lane``, ``checks-scan-top``
   * - Control outputs after reset, four-state
     - none unknown
     - 12 of 12 known (RTL)
     - 12 of 12 known (routed netlists)
     - ``checks-reset``, ``checks-reset-netlist``
   * - Outline and pins
     - die at most 9,602 and 107,328 um2
     - 9,601.8 and 107,327.5 um2
     - unchanged (frozen check)
     - sign-off ``goals``, ``frozen``
   * - DRC, LVS
     - none beyond a stock block's
     - 0 and pass
     - 0 and pass
     - sign-off ``drc``, ``lvs``
   * - DRC, further draws of the ECO
     - none beyond a stock block's
     -
     - 0 judged markers in every draw
     - ``make drc-draws`` (DRC draws record)
   * - Hand-off SDC read back alone
     - no error, unmatched object or unconstrained endpoint
     -
     - function mode clean at both levels; shift mode see below
     - ``make handoff`` (``handoff-sdc-check``)
   * - Mutants caught
     - 26 of 30, 14 of 20 control
     - lane 26 of 30 (16 of 20), top 27 of 30 (20 of 20)
     - same RTL
     - sign-off ``mutants``
   * - Line and branch coverage
     - 90%
     - lane 100% and 100%; top 99.8% and 99.7%
     - same RTL
     - sign-off ``coverage``, CI
   * - Cells
     - 52,000 lane, 32,000 top (1.5 times allowed)
     - 13,917 lane, 37,501 top, synthesized
     - 18,992 lane, 63,830 top, routed netlist instances
     - sign-off ``size``

The core skew leaves out the divider register, which is clocked from the
trunk about 180 ps early as the control clock's source (plan, Section 4.1).
Sign-off's own skew figure for the top counts it. Sign-off's DRC draws a
sample of windows (226 of the top's 1,128 and 36 of the lane's 110).

1.5 Power
---------

Sign-off adds the specification's SRAM figures (4 mW a bank, 2 mW a table)
to each macro's own Liberty power, so its power figure holds both. Its
static drop was computed at the larger macro current, so it bounds the drop
at the specification's figures. The parts of sign-off's power reports are
given in the following table, with the figure at the specification's SRAM
figures alone (logic power plus 18 mW a lane) beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Part
     - Lane, E1
     - Block, TE1
   * - Macros as run (lanes at the top)
     - 32.43 mW
     - 300.58 mW
   * - Clock network
     - 0.84 mW
     - 4.70 mW
   * - Sequential cells
     - 1.84 mW
     - 7.42 mW
   * - Combinational cells
     - 2.47 mW
     - 6.66 mW
   * - Leakage, within the parts above
     - 0.67 mW
     - 0.14 mW
   * - Total as run
     - 37.57 mW
     - 319.36 mW
   * - With the specification's SRAM figures alone
     - 23.15 mW
     - 203.95 mW

1.6 Outlines
------------

The outlines are those of the routed databases, from the 52% utilization of
the lane (standard cells, taps, tree and repair buffers over the core area
less the macros). The ECO keeps them. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 12 34

   * - Level
     - Die
     - Core
     - Macros
     - Standard cells
   * - ``ckb_lane``
     - 105.840 x 90.720 um (9,601.8 um2)
     - 101.520 x 86.400 um at (2.160, 2.160)
     - 3,160.1 um2
     - 2,922.0 um2 base and 2,952.1 um2 ECO with taps, 52.1% and 52.6% of 5,611.2 um2
   * - ``ckb_top``
     - 460.080 x 233.280 um (107,327.5 um2)
     - 457.920 x 231.120 um at (1.080, 1.080)
     - 8 lanes
     - 11,140 um2 base and 11,151 um2 ECO in the spine

2 Release 1.0.1
===============

Release 1.0.1 is commit a0f303f. It corrects the hand-off of release 1.0
and its records, and keeps release 1.0's layout, RTL and locked limits.
Release 1.0 remains commit 32566da. The changes are the following:

- ``make signoff`` runs on after a failed step, and then exits non-zero with
  the list of failed steps. ``make signoff-status`` shows both outcomes, in
  CI (checks datasheet, Section 5).
- The hand-off constraints are plain SDC written by the timer's
  ``write_sdc`` from each routed ECO database, with every port delay against
  a named register clock pin. ``make handoff`` reads each one back in a
  fresh OpenSTA session with only the hand-off files and the installed
  kit's libraries (runs record, hand-off constraints). The chip fragment
  ``constraints/ckb_top_integration.sdc`` carries the AXI4-Lite ports'
  two-cycle multicycle. The bench proves it in every run with random
  AXI4-Lite inputs between control edges and an output check at every edge
  (test plan, Sections 1.2 and 3).
- The power table of Section 1.5, and the ECO's clock pins and lane
  insertion, which release 1.0 left unmeasured.
- Further DRC draws of both ECO levels under other seeds.

On commit a0f303f, ``make handoff`` collected 23 files from the ECO
databases into a clean manifest and read every hand-off constraint back
(PASS, 8 sessions), and CI passed on a clean clone (10 of 10 steps).

3 Release 1.1
=============

Release 1.1 is commit 353a545.

3.1 Return payload clear
------------------------

From release 1.1, ``sp_ret_data``, ``sp_ret_tag``, ``sp_ret_last`` and
``sp_ret_error`` are 0 in every cycle in which ``sp_ret_valid`` is low in
function mode, from the cycle in which a reset first drives
``sp_ret_valid`` low, and a waiting beat keeps its whole payload (datasheet,
Sections 5 and 8.2; review E1 and E2). The frozen RTL and bench stay
release 1.0.1's. The changes are the patches in ``eco/``, which
make applies to copies in ``build/clear/``. The layout change is a scripted
ECO on the routed kit-update top (``make clear-top``), with the kit-update
lane in all eight places, so the lane, its views and its sign-off are
release 1.0's. The ECO adds 1,100 small cells in the spine.

3.2 Targets and results
-----------------------

The figures of release 1.1 are given in the following table, with run TE1's
beside them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 24 20

   * - Target
     - Limit
     - Release 1.0 (TE1)
     - Release 1.1 (TC1)
     - Source
   * - Sign-off
     - SIGNOFF PASS
     - 31 checks
     - 31 checks
     - ``ckb_top_clear``, whole run with ``--record``
   * - Setup slack, SS, every mode
     - at least 0
     - +88.2 ps
     - +87.6 ps
     - sign-off ``slack``
   * - Hold slack, every corner and mode
     - at least 0
     - +7.9 ps
     - +7.9 ps
     - sign-off ``slack``
   * - Return port outputs against 450 ps
     - at least 0
     - +123.6 ps
     - +111.0 ps
     - ECO record (SS)
   * - Payload D inputs, setup SS / hold FF
     - at least 0
     - 92.0 / 14.9 ps
     - 99.2 / 25.5 ps
     - ECO record
   * - Flat timing, both modes, SS and FF
     - no negative slack
     - setup +78.1, hold +8.3 ps
     - setup +77.6, hold +8.3 ps
     - ``checks-clear``
   * - Core clock insertion, flat
     - 595 ps, skew 100 ps
     - 478.5 to 543.7 ps, 65.2 ps
     - 478.6 to 544.0 ps, 65.4 ps
     - ``checks-clear``
   * - Payload outputs after reset, four-state
     - 0
     - not cleared
     - 0 in 64 of 64 cycles (RTL and netlist)
     - ``checks-reset-clear``, ``checks-clear``
   * - Static drop
     - 2.5% top
     - 1.97% VDD, 2.02% VSS
     - 1.97% VDD, 2.02% VSS
     - sign-off ``ir``
   * - Power, workload, as run
     -
     - 319.4 mW
     - 319.7 mW
     - sign-off ``power``
   * - Cells added, spine cell area
     - about 1,100, about 1%
     -
     - 1,100 cells, 11,252 um2 (+0.9%)
     - sign-off ``frozen``, goals
   * - Ports, pins, pin order, outline
     - unchanged
     -
     - unchanged
     - sign-off ``frozen``
   * - Mutants, coverage
     - 26 of 30, 90%
     - 27 of 30, 99.8% lines
     - 27 of 30 (20 of 20 control), 99.8% lines, 99.7% branches
     - sign-off ``mutants``, ``coverage``
   * - Equivalence
     -
     -
     - ECO netlist equal to the patched RTL, and to release 1.0 with the payload inputs cut
     - ``make clear-equivalence``

3.3 Release and hand-off runs
-----------------------------

With the sources of release 1.1, ``make release`` gave SIGNOFF PASS under
the release bars for ``ckb_lane_eco`` (30 checks) and ``ckb_top_clear``
(32 checks, record included) in the working build. ``make handoff`` on a
clean checkout of 353a545 collected 23 files with a clean manifest and read
every constraint back (PASS, 8 sessions), and CI passed on a clean clone
(12 of 12 steps, the release 1.1 bench, coverage and mutants among them).

On a clean checkout of 53ae9f5 (release 1.1's sources, later changes to
records only), on a new machine with an empty build folder, ``make
signoff`` passed all 13 steps in 111 minutes. It gave SIGNOFF PASS with
``--record`` for all five configurations (28, 30, 29, 31 and 31 checks) and
passed the own checks on the base, the kit-update ECO and release 1.1.
``make release`` then gave SIGNOFF PASS for ``ckb_lane_eco`` (30 checks)
and ``ckb_top_clear`` (32), and ``make handoff`` 23 files with a clean
manifest and read-back PASS. Every recorded figure equals the committed one
but the power of ``ckb_top`` and ``ckb_top_eco``, 0.04% higher (runs
record, "Release 1.1 from a clean checkout on a new machine").

3.4 Build targets
-----------------

From release 1.1, ``make signoff`` also builds and signs off the release
1.1 top and runs ``checks-clear``. ``make release`` runs the release bars on
``ckb_lane_eco`` and ``ckb_top_clear`` (``RELEASE_TOP=ckb_top_eco`` for
release 1.0's top). ``make handoff`` collects release 1.1's hand-off into
``build/handoff``, and ``make handoff-eco`` release 1.0.1's into
``build/handoff_eco``.

3.5 Known limitations
---------------------

The following items of the 1.0 GHz levels stay open.

- Mutants survive at both levels, eight in the lane's draw (four of 30 and
  four of 20 control) and three of 30 at the top. Each was traced at the
  ports in all twelve runs (test plan, Section 7). Eight leave every port
  unchanged (unreachable, a tag field that is written and never read, or
  test mode only), two move a status within the measured worst case, and
  the top's clock-mux mutant moves AXI4-Lite readies only in cycles 2 and 3
  of a core reset, where the datasheet leaves them open. No check true to
  the specification was found that catches them, and they stay as listed
  misses.
- The lane's allocation table stores a tag field that no logic reads
  (found by the mutant analysis). The RTL is frozen and it is left as is.
- DRC is checked on sampled windows only. Over every draw of the DRC draws
  record (32 lane and 6 top draws, each release run's own draw included),
  89 of the lane's 110 windows and 506 of the top's 1,128 were drawn, with
  no judged marker. Sign-off's draw favours windows with logic. The lane's
  windows that were never drawn lie over its SRAM macros (rows 0 to 4), and
  the top's over the lanes. The lane's own draws cover the lane's layout
  there, but the top's own signals cross the lanes on M6 and M7 (plan,
  Section 8.2), and those windows are checked only by the router's DRC.
- In shift mode OpenSTA 3.1 drops the rising arc of every kit clock gate
  whose test enable is held at 1, so the read-back leaves 4,026 lane and
  17,160 top endpoints behind clock gates unclocked. The check reads the
  shift figures as they are, then releases ``test_mode`` and requires every
  endpoint but the gates' own test enables to be constrained. The router's
  timer clocks those registers with the same files (runs record, hand-off
  constraints).

4 Release 1.2: the 1.1 GHz grade
================================

Release 1.2 is commit 9eac587. Its build and sign-off inputs are those of
8ac911f, and the commits between change the hand-off rules, documents and
records only.

4.1 Product
-----------

Release 1.2 adds a second product beside the 1.0 GHz one: the block built
again at 1.1 GHz at SS (909 ps, plan, Section 12) from synthesis on, on the
updated kit. It has release 1.1's RTL and bench, cycle for cycle the same
function, and the outlines, pin positions and pin order of the kit-update
databases at both levels. ``make fast`` builds it in ``build/fast``
(``tools/fast.mk``, flow settings in ``flow/fast/``, constraints
``constraints/ckb_*_fast_*.sdc``), and its configurations are
``signoff/ckb_lane_fast.toml`` and ``signoff/ckb_top_fast.toml``. No RTL
patch was needed, because every headroom path of the plan closed by
implementation (runs record, "Headroom paths from 1.0 GHz to the 1.1 GHz
grade"). The routed top of the grade (run FT2) is shown below.

.. image:: images/ckb_top_fast_routed.png
   :width: 500
   :alt: Routed top level of the 1.1 GHz grade (run FT2)

4.2 Targets and results
-----------------------

The grade's figures are from runs FL1 and FT2 as rebuilt by ``make
signoff`` from a clean checkout of 8ac911f, whose sign-off runs were made
with ``--record``. They are given in the following table, beside release
1.1's.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 24 16

   * - Target
     - Limit
     - Release 1.1 (E1, TC1)
     - 1.1 GHz grade (FL1, FT2)
     - Source
   * - Sign-off, whole runs
     - SIGNOFF PASS
     - lane 29, top 31 checks
     - lane 29, top 31 checks
     - ``ckb_lane_fast``, ``ckb_top_fast`` with ``--record``
   * - Clock, function mode
     - 1,000 / 909 ps
     - 1,000 ps
     - 909 ps (``clk_ctrl`` 1,818 ps)
     - constraints
   * - Setup slack, SS, every mode
     - at least 0
     - lane +113.7 ps, top +87.6 ps
     - lane +76.3 ps, top +34.6 ps
     - sign-off ``slack``
   * - Hold slack, every corner and mode
     - at least 0
     - lane +8.0 ps, top +7.9 ps
     - lane +8.6 ps, top +7.5 ps
     - sign-off ``slack``
   * - Flat timing across the hierarchy
     - met in both modes, SS and FF
     - setup +77.6 ps, hold +8.3 ps
     - setup +33.9 ps, hold +4.9 ps
     - ``checks-fast`` (``checks-timing-top``)
   * - Core clock insertion, flat, SS
     - at most 595 ps, window 460 to 560 ps, skew 100 ps
     - 478.6 to 544.0 ps, 65.4 ps
     - 478.1 to 539.7 ps, 61.5 ps
     - ``checks-insertion-top``
   * - Control clock insertion, flat, SS
     - at most 714 ps
     - 531.7 to 533.3 ps
     - 543.1 to 544.6 ps
     - ``checks-insertion-top``
   * - Lane clock pins, SS
     - 315 to 345 ps
     - 328.4 to 339.3 ps (TE1)
     - 330.8 to 341.5 ps
     - top routed clock report
   * - Lane clock insertion
     - 150 to 210 ps
     - 151.9 to 179.2 ps
     - 156.4 to 185.5 ps
     - lane routed report
   * - Port register skew, SS
     - 50 / 45 ps
     - lane 16.3 ps, top 12.5 ps
     - lane 12.6 ps, top 10.7 ps
     - sign-off ``clocks``
   * - Outside budgets
     - 450 ps scratchpad and ``ctrl_phase``, 1,000 ps AXI4-Lite
     - met
     - met
     - sign-off port budgets
   * - Reset inputs, max delay
     - 1,000 / 909 ps
     - met
     - met (+676.5 ps at SS)
     - sign-off ``slack``
   * - Allocator ``fetch_count`` to ``slot_state``, flat
     - gain of 33 ps over the plan's -13 ps
     - +77.6 ps at 1,000 ps
     - +49.7 ps
     - ``checks-paths-top``
   * - ``sp_ret_ready`` to the output gate enables
     - gain of 10 to 25 ps over -3 ps
     - +88.2 ps at 1,000 ps
     - +37.6 ps flat, +34.6 ps sign-off
     - ``checks-paths-top``, sign-off
   * - Payload D inputs
     - gain of 10 to 25 ps over +8 ps
     - +99.2 ps at 1,000 ps
     - +33.9 ps
     - ``checks-paths-top``
   * - Lane cells under the frozen outline
     - at most 3,030 um2 (54%)
     - 2,952 um2
     - 2,917 um2 with taps, 52.0%
     - ``checks-utilization``, sign-off goal
   * - SLVT share
     - at most 32%
     - 1.8% lane, 2.3% block
     - 2.3% lane, 5.4% block
     - ``checks-vt-lane``, ``checks-vt-top``
   * - Banned cells
     - none
     - 0
     - 0 in both levels, DEF and netlist
     - ``checks-banned``
   * - Scan shift, every chain
     - all chains
     - 4 lane, 36 top
     - 4 lane, 36 top
     - ``checks-scan-lane``, ``checks-scan-top``
   * - Reset, four-state, payload at 0
     - none unknown, payload 0
     - 12 known, payload 0
     - 12 known, payload 0 (routed netlists)
     - ``checks-reset-netlist-clear``
   * - Static drop
     - 0.5% lane, 2.5% top
     - 0.21%; 1.97% VDD, 2.02% VSS
     - 0.23%; 2.16% VDD, 2.22% VSS
     - sign-off ``ir``
   * - Power, workload, as run
     -
     - 37.6 mW lane, 319.7 mW block
     - 41.2 mW lane, 351.9 mW block
     - sign-off ``power``
   * - Floorplan of the routed lane
     - 7 targets
     - pass
     - pass
     - ``fast-lane-routed-check``
   * - Ports, pins, pin order, outline
     - those of the kit-update databases
     -
     - unchanged at both levels
     - sign-off ``frozen``
   * - Mutants, coverage
     - 26 of 30, 90%
     - as release 1.1
     - lane 26 of 30 (16 of 20 control), top 27 of 30 (20 of 20); 100% and 99.8% of lines
     - sign-off ``mutants``, ``coverage``

Sign-off's port-register skew bar at 909 ps is 5% of the period (45.45 ps),
and the reset inputs' maximum delay is 909 ps (``set_max_delay`` in
``constraints/ckb_top_fast_func.sdc``). The grade's lane and top LEFs are
byte-identical to release 1.1's, so the chip's floorplan takes either grade.

4.3 Power and static drop
-------------------------

Sign-off adds the SRAM figures of the grade (4.4 mW a bank, 2.2 mW a table,
scaled with the access rate) to each macro's own Liberty power, and the top
counts each lane with its own run's total. The parts are given in the
following table, with the figure at the specification's SRAM figures alone
(logic power plus 18 mW a lane at 1.0 GHz and 19.8 mW at 1.1 GHz) beside
them.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Part
     - Lane, E1
     - Lane, FL1
     - Block, TC1
     - Block, FT2
   * - Macros as run (lanes at the top)
     - 32.43 mW
     - 35.61 mW
     - 300.59 mW
     - 329.86 mW
   * - Clock network
     - 0.84 mW
     - 0.92 mW
     - 4.70 mW
     - 5.37 mW
   * - Sequential cells
     - 1.84 mW
     - 2.02 mW
     - 7.44 mW
     - 8.16 mW
   * - Combinational cells
     - 2.47 mW
     - 2.68 mW
     - 6.95 mW
     - 8.50 mW
   * - Leakage, within the parts above
     - 0.67 mW
     - 0.67 mW
     - 0.15 mW
     - 0.25 mW
   * - Total as run
     - 37.57 mW
     - 41.23 mW
     - 319.67 mW
     - 351.90 mW
   * - With the specification's SRAM figures alone
     - 23.15 mW
     - 25.42 mW
     - 204.3 mW
     - 225.4 mW

The workload's energy is 526.0 nJ at 1.0 GHz and 526.9 nJ at 1.1 GHz, so
the power grows with the clock and the SRAM access rate. The static drop is
0.23% in the lane and 2.22% at the top (VSS), 2.45% together against 3%.

4.4 Clean-checkout run
----------------------

``make signoff`` from a clean checkout of 8ac911f into an empty build folder
passed all 18 steps in 195 minutes. It gave SIGNOFF PASS with ``--record``
for the five 1.0 GHz configurations and both of the grade (``ckb_lane_fast``
29 checks, ``ckb_top_fast`` 31), and passed ``checks``, ``checks-eco``,
``checks-clear`` and ``checks-fast``. Every 1.0 GHz database came out
byte-identical to the clean build of release 1.1's sources, so ``make``
still rebuilds releases 1.0, 1.0.1 and 1.1 unchanged. In the same checkout
the grade's lane and top passed sign-off's release bars (30 and 32 checks,
the steps that ``make release`` adds for the grade), and ``make
handoff-fast`` collected 23 files with the manifest ``559cc4d clean`` and
read every plain constraint back at SS, TT and FF (PASS, 12 sessions). CI
passed on a clean clone of 559cc4d (15 of 15 steps in 901 s).

``make release``'s two 1.0 GHz steps were not run, because their databases
are byte-identical to those that passed them for release 1.1. The record
"Release 1.2 from a clean checkout" gives the log. The 1.1 GHz grade is
signed off.

4.5 Build targets
-----------------

``make ci`` runs the reference model's tests, checks the generated cases and
the integration notes' pin table, and runs sign-off's lock, design, bench,
coverage and mutants checks at both levels. It takes the lane through global
placement with its floorplan check and equivalence proof, and runs
sign-off's early checks at both levels, the release 1.1 bench and RTL
checks, and the 1.1 GHz grade's design descriptions, lock and design checks
and the early check of its lane.

``make signoff`` builds both levels from a clean checkout to GDS, takes the
kit-update ECO of both and the release 1.1 ECO of the top, and builds the
1.1 GHz grade of both levels. It runs sign-off with ``--record`` on all
seven configurations and then the own checks on the base, both ECOs and the
grade, and exits non-zero with a list if any step failed. It takes 195
minutes on 15 cores from an empty build folder with other runs beside it,
and 111 minutes for the 1.0 GHz steps alone on an idle machine. ``make
release`` runs sign-off's release bars on the ECO lane, the release 1.1 top
and both levels of the grade. ``make handoff`` collects release 1.1's
hand-off files and ``make handoff-fast`` the grade's.

4.6 Known limitations
---------------------

The items of Section 3.5 hold for the grade, with the following additions.

- The grade's shift-mode read-back shows the same 4,026 and 17,160
  unclocked endpoints.
- The grade's mutants and coverage are release 1.1's RTL's, with the same
  survivors. DRC of the grade, as of the 1.0 GHz levels, is sign-off's
  sampled windows only, and the further DRC draws were not made for the
  grade.
- The grade's critical path is ``sp_ret_ready`` to the eight output clock
  gate enables, +34.6 ps at sign-off and +1.9 ps on placement estimates
  after the clock tree. Most of it is the 94 um wire across the north lane
  (runs record, headroom paths).

5 Release 1.3: six-lane derivative
==================================

Release 1.3 derives the block with six lanes for a tensor core that spills
768 bits a cycle. Its design and flow are commit 1781d9e; later commits
change documents only. Its top passes sign-off after a closing ECO on the
flow's routed database (Sections 5.1 and 5.2), also from a clean checkout,
and the project's own checks pass but for the spine's density, a
floorplan target that stays open (53.6% of the spine's band against 55 to
65%). Sections 5 and 5.1 give the history up to run L6-12 as it was
written then.

The derivative's RTL is release 1.1's with ``NUM_LANES`` = 6 in a copy of
the package, which ``make lanes6-rtl`` writes to ``build/lanes6/rtl`` and
checks against release 1.1's copy line by line. The locked release 1.1
bench runs at six lanes with every one of its twelve runs
(``designs/ckb_top_lanes6.json``, ``make lanes6-sim``): all pass, the
workload gives 770 spill and 768 fetch bits a cycle, and the worst fetch
latency is 12 cycles, reached by the locked ``stalls,seed=2`` run and by the
directed check ``make lanes6-latency`` with both of the start lane's first
groups at 132 bits. Sign-off's lock, design, bench, coverage and mutants
checks of ``ckb_top_lanes6`` pass: coverage 99.6% of lines and 99.5% of
branches, mutants 27 of 30 (draw) and 19 of 20 (control) killed. Of the
four survivors, one is in the spill rotator (lane 3's output clock gate held
open, which changes no port), one in the control clock mux (extra edges
while the divider is held, inside the datasheet's reset window), one in the
allocation table and one the unread tag field.

The top was taken through placement and global route in ten runs, four of
them to a routed database (runs L6-1 to L6-10, "Six-lane top: outline,
placement and global route"). The outline is three lane columns of the
kit-update lane and a spine at its ceiling of 77.76 um: 343.44 x
263.52 um, 90,503 um2, under the 91,200 um2 goal. Free placement (L6-1 to
L6-4) put the whole spill rotator in column 0 and every return FIFO in
column 2, and L6-4 missed setup by 608.5 ps at return outputs far from
their pins. From L6-5 each lane's rotator registers stand in a band under
the lane and each group's port registers in a band under its pins, with the
selects grown into the bands by their loads or drivers (``spine_regions.tcl``);
from L6-9 the control units are left to placement, and from L6-10 the bands
are lifted before the placement repair. Run L6-10 is the best routed
database: no router violation, placed crossings of 2,909 and 2,272 signals
at the two column boundaries (2,142 and 2,238 in the RTL count), lane clock
pins at 317.3 to 322.3 ps and the core flip-flops at 466.2 to 539.4 ps
flat, inside the plan's windows.

The whole sign-off run of ``ckb_top_lanes6`` on L6-10, with ``--record``,
did not pass. It fails ``slack`` (setup -324.8 ps at SS in function mode,
from ``u_spill_ingress.skid_count[1]`` to lane 4's queue entry bit 122;
output setup -251.1 ps at SS and -49.4 ps at TT at ``sp_ret_data[939]``)
and ``electrical`` (27 clock gate test enables of the allocator's slot
table at 0.3256 ns against a 0.32 ns slew limit); the figures of the other
groups are in the README's targets table. The cause is the rotators'
selects across the column boundaries, which placement's estimates read 300
to 400 ps faster than the routed wires. Three different attempts at it
reached routing (L6-4, L6-9, L6-10), so the target stays listed as missed
with that figure and cause.

The own checks of L6-10 (``checks-lanes6``) pass on banned cells, the scan
shift of all 28 chains, the four-state reset with the payload at 0, the
SLVT share (7.4%), flat insertion and the floorplan check's pins, lanes,
channels, layers and die area. They fail on flat timing (function mode at
SS: setup -369.4 ps, hold -10.1 ps; shift mode at FF: hold -3.9 ps) and on
the spine's density (53.1% against 55 to 65%), which a shorter spine cannot
raise without failing global routing (73.44 um in L6-5 and L6-7). The
top's three corner SPEFs are equal because the updated kit has one set of
extraction rules for every corner (``flow/eco/platform.py`` writes the
same rules three times).

``make handoff-lanes6`` on L6-10 wrote 23 files with a manifest of commit
07c7694, clean, and read the plain constraints back in 12 sessions at SS,
TT and FF; its views come from a top that misses setup. CI on a clean clone
of 6e3cf13 with an empty home folder passed 18 of 18 steps in 1,256 s,
above the 20-minute aim. ``make signoff`` was run from a clean
checkout of b2074f1 in an empty build folder and fast-forwarded to 6e3cf13
during its fourteenth step; the files that changed between the two are
read by the derivative's steps only. Its seven earlier configurations gave
SIGNOFF PASS with ``--record`` and their own checks passed, and its
six-lane build gave a final DEF byte-identical to L6-10's. Its sign-off of
the derivative gave SIGNOFF FAIL with the same failed items and figures
(its lock check, as for every configuration of that run, was not applicable
with no lock folder beside the clone), and the figures it recorded equal the committed
runs/signoff.csv. Its ``checks-lanes6`` failed on the same items with the
same figures. ``make signoff`` ended after 211 minutes with 20 of its 22
steps passed; the two failed steps are the derivative's sign-off run and
its own checks. The release bars of ``ckb_top_lanes6`` were not run, since its
whole run fails.

5.1 Closing ECO
---------------

.. image:: images/ckb_top_lanes6_routed.png
   :width: 600

The picture is the six-lane top of run L6-12, drawn by ``make -f
tools/lanes6.mk lanes6-eco-image`` from its final DEF: the three lane
columns, the spine between the rows, and the M7 wires from the spine over
the north lanes to the scratchpad pins.

The flow's best routed database, L6-10, was closed by an ECO on it (runs
L6-11 and L6-12, "Six-lane top: closing ECO"), ``make -f tools/lanes6.mk
lanes6-eco``, in five stages in ``build/lanes6/eco``: a threshold swap of
the LVT logic cells on every path that missed setup and of the drivers of
the allocator's test enables (10,052 cells), six chains of repeaters that
legalization had piled up at the lanes' edges taken out (82 repeaters),
incremental route with setup and hold repair on the extracted routes, a
second threshold swap (1,413 cells) and the repair once more, then shift
mode's hold, fill, the flow's final report and GDS merge, and a SPEF a
corner. No register, pin, lane or clock tree buffer moved, and sign-off's
``frozen`` check holds the routed top's ports, pins, pin order and
outline. The path breakdown behind it showed the failing paths' repeaters
taking more time than their logic, and the paths running two to eight
times their end-to-end distance.

The whole sign-off run of ``ckb_top_lanes6`` on L6-12, with ``--record``,
gave SIGNOFF PASS with 31 groups: setup +13.1 ps at SS (``sp_ret_ready`` to a
return output clock gate enable), output setup +50.6 ps at SS, hold +1.9 ps
at FF and +8.5 ps at the spill inputs at SS, no slew fault, the core clock's
port registers within 23.4 ps at SS, 254.8 mW as run and 168.2 mW with the
specification's SRAM figures, and 1.87% (VDD) and 2.04% (VSS) of static
drop at the top. The 108.1 ps of port register skew that the earlier
records named is sign-off's figure in shift mode, against a limit of
500 ps there. Its release bars (``signoff run signoff/ckb_top_lanes6.toml
--release``) gave SIGNOFF PASS with 32 groups, its ``record`` check
comparing the run with the recorded figures among them.

``checks-lanes6`` on L6-12 passes banned cells, the scan shift of 28
chains, the four-state reset with the payload, the SLVT share (13.3%),
flat insertion and the floorplan check's pins, lanes, channels, die area
and layers, and fails on flat timing at the ports (function mode at SS:
setup -11.7 ps at ``sp_done_status[0]``, hold -9.9 ps at the spill input
registers; shift mode at FF: hold -3.8 ps at the same inputs) and on the
spine's density (54.99% of its rows against 55 to 65%). The flat sessions
take the port reference at the mean clock arrival of every register of the
hierarchy, lanes included (461.1 ps at SS), where sign-off takes the top's
(510.9 ps); every path inside the hierarchy meets timing in all four flat
sessions. ``make handoff-lanes6`` collects the ECO'd top's views; its run
on L6-12 gave a manifest of commit 53b1fee, clean, and read the plain
constraints back in 12 sessions at SS, TT and FF, all passing.

CI on a clean clone of 3a1db3e with an empty home folder passed 19 of 19
steps, the threshold-swap check's cases among them, in 1,496 s, above the
20-minute aim; the derivative's top was being built again beside it.
``make signoff`` has not been run from a clean checkout since the closing
ECO; the last such run (Section 5) preceded it.

After these commits ``make lanes6`` was run again in the same build folder,
where the flow's stamps had changed with the hook list, so the top was
built again from the floorplan and the closing ECO after it (49 minutes):
the routed top's DEF, the ECO's two swap DEFs and its final DEF and netlist
came out byte for byte as those that sign-off passed.

5.2 Port stage and the clean-checkout run
-----------------------------------------

The closing ECO's sixth stage (run L6-13, commit 1781d9e; runs record
"Six-lane top: closing ECO", Section 6) repairs the port paths that the
project's flat timing missed on L6-12. Flat timing takes the port reference
at the mean clock arrival of the whole hierarchy, about 50 ps before the
top's own mean at SS. The stage lists, in flat timing of the repaired top,
every port path under 10 ps in each mode at SS and FF, sets each of the
493 ports under its target (3 ps for hold, 5 ps for setup) to the external
delay at which the top's session reads the flat slack less the target,
checking every value by reading it back, and repairs setup and hold there
with no margin. It added 462 hold buffers at the scratchpad and AXI4-Lite
inputs and resized 42 cells, routed with no violation.

On L6-13 ``checks-lanes6`` passes flat timing in all four sessions
(function mode at SS: setup +0.5 ps, hold +3.5 ps; at FF hold +2.7 ps;
shift mode at FF hold +2.7 ps), the flat insertion (``clk`` 466.1 to
539.3 ps, skew 73.2 ps), the SLVT share (13.3%) and the rest, and fails
on the spine's density alone: 53.6% of its band and 55.1% of its rows
(13,830.5 um2), against 55 to 65%. The check judges the band, the area
that the floorplan sizes the spine by, so the item stays open in
``signoff/pending``; the spine's height is set by the crossings, and a
shorter one failed global routing (L6-5, L6-7).

The whole sign-off run of ``ckb_top_lanes6`` on L6-13, with ``--record``,
gave SIGNOFF PASS with 31 groups: setup +13.4 ps and output setup
+66.8 ps at SS, hold +1.9 ps at FF, port register skew 23.4 ps, worst slew
0.3064 ns, 254.83 mW as run and 168.3 mW with the specification's SRAM
figures, and 1.87% (VDD) and 2.04% (VSS) of static drop. Its release bars
gave SIGNOFF PASS with 32 groups. ``make handoff-lanes6`` wrote the
manifest ``commit 1781d9e clean`` and read the plain constraints back in
12 sessions, all passing.

``make signoff`` was run from a clean checkout (record "Release 1.3 from a
clean checkout"): started at fdb8de1 and fast-forwarded to 1781d9e before
the derivative's steps, it gave SIGNOFF PASS with ``--record`` for the
seven earlier configurations and passed their own checks, the six-lane
bench and latency steps and the derivative's build, whose every database
came out byte for byte as in the project's build folder. Its sign-off of
the derivative was killed for lack of memory while the release bars ran
beside it, and was run again alone in the same clone: SIGNOFF PASS with
``--record``, 31 groups, with the figures of the project's build folder.
``checks-lanes6`` there failed on the spine's density alone, as above.
CI on a clean clone of 1781d9e with an empty home folder passed 19 of 19
steps in 1,583 s, beside the clean-checkout run, and on a clean clone of
8b7eb87, with the machine otherwise idle, in 1,141 s.

Release 1.3 is signed off by sign-off, with the spine's density target
open.

6 Release 1.4: queue depths and request order
=============================================

Release 1.4 mends three faults of the top's RTL that every product shares,
and lays out each product's top again from the mended RTL. The 1.0 GHz block
and the 1.1 GHz grade are signed off. The six-lane derivative's top misses
setup and is open (Section 6.5).

6.1 Changes
-----------

The changes are one patch on the release copy of the RTL
(``eco/queue_order_rtl.patch``, applied after the payload clear by ``make
clear-rtl``), with the lane partition unchanged. They are given in the
following table.

=============================== ============================================
Fault                           Change
=============================== ============================================
back-to-back short tiles stall  the allocator's status, pending-slot and
the spill port (390 bits a      lane report queues hold 16 tiles in place of
cycle on one-beat tiles)        four
one-beat hits leave the return  the return aligner's answer queue holds 16
port idle one cycle in nine     answers in place of eight
a request can hit a tile whose  a queued request whose slot takes a first
first beat came after it        beat after it misses at its hit check
=============================== ============================================

The datasheet gives the new depths (Section 4.2) and the rule "A request
never hits a tile whose first beat was taken after the request was
accepted" (Section 5), which the protocol model check states with rules 3.3
and 3.5. The fetch latency stays at 11 cycles at eight lanes and 12 at
worst at six.

6.2 Bench
---------

The workload run spills runs of 32 back-to-back tiles of 1, 2, 3, 4 and 8
beats, every group 128 bits or less, and fetches each run in spill order and
in reverse, with a rate check on each. The protocol run gained a releasing
fetch of an empty slot and a fetch whose tile is freed while it waits, each
queued behind held answers and followed by a new tile of its tag, and a tile
that runs lane 2 alone out of space. The rates by tile length, from the
workload run in the simulator on the release copy of commit a23b2c1, are
given in the following table (bits a cycle).

=========== =========== ================ ================= ============ ================ =================
Tile length 8 lanes,    8 lanes, fetch   8 lanes, fetch in 6 lanes,     6 lanes, fetch   6 lanes, fetch in
            spill       in spill order   reverse           spill        in spill order   reverse
=========== =========== ================ ================= ============ ================ =================
1 beat      1,024       1,024            1,024             819          780              780
2 beats     1,024       1,024            1,024             780          771              771
3 beats     1,024       1,024            1,024             780          774              774
4 beats     1,024       1,024            1,024             780          771              771
8 beats     1,024       1,024            1,024             771          768              768
=========== =========== ================ ================= ============ ================ =================

Over the whole run the rates are 1,024 each way at eight lanes and 770 and
768 at six. Every rate meets 128 bits a lane a cycle. The new workload and
protocol cases fail on the RTL before the patch at both lane counts, except
the six-lane fetch checks, which pass there as well. Sign-off's top draw
catches 27 of 30 mutants and 20 of 20 in control logic, the lane's 26 of
30 and 17 of 20, and the six-lane top's 27 of 30 and 19 of 20 (test plan,
Section 7).

6.3 The 1.0 GHz block
---------------------

The patch adds about 3,800 cells to the spine, so the top was laid out anew
(run C3) from the base top's flow settings on the updated kit, with the
kit-update lane in all eight places, the kit-update top's outline, pins and
bump grid, and the spine held at 47.52 um. The last repair takes the
scratchpad inputs with 24 ps more hold margin, since flat timing reads their
hold about 18 ps worse at FF than the top's own session. Release 1.1's ECO
scripts (``tools/clear_eco.mk``, and ``insert.tcl``, ``cut_inputs.py``
and ``report_paths.tcl`` in ``flow/clear/``) stay in the tree, outside the
build and CI, and run at commit 0101782.

The whole sign-off run of ``ckb_top_clear`` on C3 gave SIGNOFF PASS with 31
groups: setup +97.1 ps at SS (``sp_ret_ready`` to the tag register), output
setup +175.7 ps, hold +8.3 ps at FF, port register skew 8.5 ps against
50 ps, 1.85% (VDD) and 1.90% (VSS) of static drop, 297.8 mW as run, and
mutants 27 of 30 and 20 of 20. The
lane's run (E2, E1's layout with the new bench) gave SIGNOFF PASS with 29
groups and 35.37 mW. ``checks-clear`` passes: flat setup +98.1 ps at SS
and hold +8.3 ps at FF in both modes, core insertion 483.4 to 541.1 ps
(skew 57.7 ps), SLVT 3.8% of 222,958 cells, 36 chains shifted and the
four-state reset with the payload at 0. ``make handoff``, run in a clean
checkout of commit 425d230 on the project's build folder, wrote 23 files of
C3 with the manifest ``commit 425d230 clean`` and read the plain
constraints back in eight sessions, all passing.

6.4 The 1.1 GHz grade
---------------------

The grade's top was laid out anew in the same way (run FT3), with the
grade's lane of run FL1. Its whole sign-off run gave SIGNOFF PASS with 31
groups: setup +11.4 ps at SS (``sp_ret_ready`` to an output clock gate's
enable), output setup +125.9 ps, hold +8.2 ps at FF, port register skew
22.3 ps against 45 ps, 2.04% (VDD) and 2.09% (VSS) of static drop, and
327.7 mW. The router's own reading of the same path is -3.4 ps. The lane's
run (FL2) gave SIGNOFF PASS with 29 groups and 38.84 mW. ``checks-fast``
passes: flat setup +14.8 ps and hold +8.4 ps, core insertion 494.3 to
564.8 ps (skew 70.5 ps), SLVT 5.4% of 220,485 cells. ``make handoff-fast``
in the same checkout wrote 23 files with the manifest ``commit 425d230
clean`` and read the plain constraints back in 12 sessions at SS, TT and
FF, all passing. Its LEF views are byte-identical to those of ``make
handoff`` at both levels.

6.5 The six-lane derivative
---------------------------

The six-lane top was laid out again with release 1.3's flow settings (run
L6-14). It routed with no violation but missed setup by 542.8 ps, on paths
from the return aligner's answer read index to the output registers, which
lie under their pins across the whole width, and its core skew rose to
95.8 ps. The closing ECO's first five stages took it to -111.6 ps in the
router's reading and -97.6 ps in sign-off's slack check (L6-15), with hold
-5.1 ps at the spill inputs. On the worst path the read index is clocked
about 95 ps after the output register, and 340 ps of it is a buffered wire.
The sixth stage stops on ``sp_ret_ready`` to the output clock gates
(-80.4 ps), which its port delays cannot move, so ``make lanes6`` writes no
final database and the whole sign-off run, the hand-off and
``checks-lanes6`` were not run. Both items stand in ``signoff/pending``.
No clock skew ECO can close the top: the launch-layer report on the fifth
stage (``make -f tools/lanes6.mk lanes6-launch-layers``) shows the
allocator's top-slot loop missing by 102.8 ps into its register and
106.3 ps out of it, on wires across the spine to the slot state table
(run record, "Queue depths and request order in the three products",
Section 4). A region at the middle of the spine for the
control units during global placement (L6-16) took global routing from
1,619 to 10,025 tracks over and was dropped.
Release 1.3's six-lane top remains the last signed-off six-lane layout,
with the three faults.

6.6 Known limitations
---------------------

- Releasing fetches of back-to-back one-beat tiles run at about 780 bits a
  cycle at eight lanes and 712 at six, since each pop takes the lane's
  allocation table port ahead of the next hit. Release 1.5 mends it.
- At seven lanes, which no product uses, back-to-back one-beat hits run at
  885 bits a cycle against 896, and the workload run's seven-lane case
  fails.

6.7 Release and CI runs
-----------------------

Sign-off's release bars (``--release``) gave SIGNOFF PASS on E2 with 30
groups, on C3 with 32, on FL2 with 30 and on FT3 with 32. CI on a clean
clone of f5aa347 with an empty home folder passed 18 of 18 steps in
1,841 s, above the 20-minute aim, with a release sign-off run beside it.

``make signoff`` on a clean checkout of 810f272 into an empty build folder
took 229 minutes and passed 17 of its 20 steps: SIGNOFF PASS with
``--record`` on E2, C3, FL2 and FT3 with figures equal to those recorded
from the project's folder, and the own checks of every eight-lane
configuration. The three six-lane steps failed as in the project's folder,
since the closing ECO stops at its port stage. Every database it built
came out byte for byte as in the project's folder, the six-lane routed top
and the closing ECO's first five stages among them (record "Release 1.4
from a clean checkout", runs/queues/). CI on a clean clone of dcaa106 with
an empty home folder then passed 18 of 18 steps in about 1,290 s, with
nothing beside it.

7 Release 1.5: pops behind hits
===============================

Release 1.5 mends one fault of the top's RTL that every product shares and
lays out each product's top again from the patched RTL. The 1.0 GHz block
and the 1.1 GHz grade are signed off. The six-lane derivative's top misses
setup and is open (Section 7.4).

7.1 Change
----------

Each lane's allocation table is one single-port SRAM that serves fetch
reads, tile-end writes and pop reads, pops first. A releasing hit of a
one-beat tile puts one group in every lane and brings a pop, so back-to-back
releasing hits of one-beat tiles cost every lane two table accesses a tile
and ran at about 780 bits a cycle at eight lanes and 712 at six. In
``eco/pop_wait_rtl.patch``, applied by ``make clear-rtl`` after the queue
and order patch, the allocator holds a due pop until eight cycles have
passed with no hit dispatched, unless a first beat waits for it. The lane
partition is unchanged. The datasheet states the wait in Section 6 and no
longer makes an exception of these hits in Section 5, and the allocator's
protocol model lets a due pop wait while no first beat waits, and both
protocol models pass (``make model``). The fetch
latency stays at 11 cycles at eight lanes and 12 at worst at six.

7.2 Bench
---------

The workload run spills its runs of 32 back-to-back tiles of 1, 2, 3, 4 and
8 beats a second time and fetches each with release in reverse spill order,
with a rate check on each run. The releasing rates, from the workload run
in the simulator on the release copy of commit 5466400, are given in the
following table (bits a cycle), with the rates of the same runs on release
1.4's copy.

=========== ============ ============ ============ ============
Tile length 8 lanes,     8 lanes,     6 lanes,     6 lanes,
            release 1.4  release 1.5  release 1.4  release 1.5
=========== ============ ============ ============ ============
1 beat      780          1,024        712          780
2 beats     1,024        1,024        771          771
3 beats     1,024        1,024        774          774
4 beats     1,024        1,024        771          771
8 beats     1,024        1,024        768          768
=========== ============ ============ ============ ============

Every rate meets 128 bits a lane a cycle. The rates of the spills and of
the fetches without release are those of release 1.4 (Section 6.2).

7.3 The 1.0 GHz block and the 1.1 GHz grade
-------------------------------------------

Both tops were laid out anew with release 1.4's flow settings. The first 1.0
GHz layout (C4) hung the divider on a trunk output 104 um away and failed
sign-off's clock slew at TT (62.4 ps against 60 ps), so the flow now holds
the divider within 80 um, and the rerun is run C5. Its whole sign-off run
gave SIGNOFF PASS with 31 groups: setup +71.2 ps at SS, hold +8.6 ps at FF,
worst output +141.6 ps, port register skew 12.8 ps against 50 ps, 1.85%
(VDD) and 1.90% (VSS) of static drop and 297.9 mW. The grade's top (FT4)
gave SIGNOFF PASS with 31 groups: setup +5.6 ps, hold +7.0 ps, worst output
+123.4 ps, port register skew 23.1 ps against 45 ps, 2.03% (VDD) and 2.09%
(VSS) of static drop and 327.4 mW. The lanes, E1's and FL1's layouts with
the new bench (E3 and FL3), gave SIGNOFF PASS with 29 groups.
``checks-clear`` and ``checks-fast`` pass: flat setup +57.2 ps and +11.1 ps,
hold +8.3 ps and +7.0 ps, core insertion 484.0 to 547.9 ps (skew 63.9 ps)
and 483.7 to 558.5 ps (skew 74.8 ps), SLVT 3.8% of 225,584 cells and 5.7% of
220,269.

Sign-off's release bars gave SIGNOFF PASS on E3 with 30 groups, on C5 with
32, on FL3 with 30 and on FT4 with 32. ``make handoff`` and ``make
handoff-fast``, run in a clean checkout of commit 857f219 on the project's
build folder, each wrote 23 files with the manifest ``commit 857f219 clean``
and read the plain constraints back in 8 and 12 sessions, all passing, and
the grade's LEF views are byte-identical to those of ``make handoff`` at
both levels.

7.4 The six-lane derivative
---------------------------

The six-lane top was laid out again with release 1.4's flow settings and
came out worse at every stage: -298.6 ps at global route (L6-17, against
-244.0 ps for L6-14), -602.9 ps routed, and -183.7 ps after its closing
ECO in the router's reading (L6-18, against -111.6 ps for L6-15). Its setup
target has been missed by four attempts, so the closing ECO now goes on to
a final database: the port stage writes the paths it cannot move to its
report and leaves them to sign-off. On that database sign-off's slack
check reads -166.7 ps at SS (3,052 endpoints) with hold met (+4.0 ps), and
its electrical check finds two pins over the 320 ps slew limit.
``checks-lanes6`` fails on flat setup alone (-184.7 ps). The whole
sign-off run, the release bars and the hand-off were not run. Release 1.3's
six-lane top remains the last signed-off six-lane layout.

.. image:: images/ckb_top_lanes6_eco_routed.png
   :width: 500

The picture is L6-18's final database, drawn by ``make -f
tools/lanes6.mk lanes6-eco-image``.

7.5 Known limitations
---------------------

- At seven lanes, which no product uses, back-to-back one-beat hits run at
  885 bits a cycle against 896 and releasing ones at 744, and the workload
  run's seven-lane case fails.
- At six lanes the rate checks of the 2- and 3-beat runs would still pass
  with one cycle lost.

7.6 Reproduction and CI
-----------------------

FT4, L6-17 and L6-18 were built before the divider's reach was added to the
clock tree script. ``make fast-top`` and ``make lanes6`` then ran each
clock tree again with the committed script, and both came out byte for
byte the same, so no later stage ran and the final DEFs are unchanged. CI
on a clean clone of 857f219 with an empty home folder passed 18 of 18
steps in 22 minutes, with sign-off runs beside it, and on a clean clone of
3b9a165 in 18 minutes. The later commits change documents and the
six-lane rows of the sign-off record only. ``make signoff`` was not
run from a clean checkout for release 1.5.

8 Release 1.6: the rotated selects
==================================

Release 1.6 meets setup and hold on the six-lane derivative's top at
1.0 GHz with one patch on the release copy of the RTL that changes only
logic a top with fewer lanes than groups builds. The 1.0 GHz block and the
1.1 GHz grade elaborate and lay out as in release 1.5 and stay signed off.
The six-lane top passes every sign-off group but the clock check, which
finds 2.4 ps too much slew at TT on the divider's clock pin (Section 8.2).

8.1 Change
----------

On release 1.5's six-lane top the misses ran from single registers whose
selects reach every bit of a lane or a group across the spine: the skid
count into the spill rotator's entries, the answer read index into the
output registers, and the fetch queue into the hit check
(``lanes6-launch-layers`` on L6-18). ``eco/rotated_selects_rtl.patch``,
applied by ``make clear-rtl`` after the pop wait, keeps every port's value
in every cycle and moves those decisions onto registers of their own: the
head answer's valid, hit and start lane, each return FIFO's one-group and
two-group fill, and each group column's copy of the head's source and skid
index. The spill queue entries load their data under their clock gates
through a select that no issue decision feeds (plan, Section 13.1).

The 1.0 GHz top synthesizes to the same netlist byte for byte, and laid
out again from the floorplan the 1.0 GHz top and the grade's lane and top
gave the same DEF, netlist, parasitics and GDS as C5, FL3 and FT4 (dates
aside). The six-lane bench passes its twelve runs with release 1.5's
figures and a fetch latency of 12 cycles at worst, and ``make lockstep``
drives the six-lane RTL with and without the patch from one random
stimulus and finds no port that differs in any cycle over 16 seeds of
50,000 cycles (test plan, Section 9). The closing ECO of the six-lane top
now repairs setup to a 10 ps margin (``ECO_REPAIR_SETUP``).

8.2 The six-lane derivative
---------------------------

The six-lane top was laid out again with release 1.5's flow settings, the
group bands taking the new column registers. At global route it read
-174.7 ps (total -62,839 ps) against -298.6 ps (total -360,243 ps) for
L6-17 (run L6-21), and its closing ECO (run L6-22) met setup in every stage
from the third on. A trial that held the slot table in a region at the
middle of the spine (L6-20) failed global routing and was dropped. The
whole sign-off run of L6-22 passed 30 groups and failed the clock check on
62.4 ps of slew at TT at the divider's clock pin, against 60 ps: the tree
had hung the divider on a trunk output 111.5 um away. With the 1.0 GHz
top's divider reach of 80 um the layout came out slower and missed setup
by 66.8 ps after the closing ECO's fifth stage (L6-23 and L6-24), so the
settings stay L6-22's and the slew stands in ``signoff/pending``. L6-22's
figures are given in the following table, beside release 1.3's signed-off
top.

=============================== ===================== =====================
Figure                          L6-13 (release 1.3)   L6-22 (release 1.6)
=============================== ===================== =====================
sign-off                        PASS, 31 groups       30 groups passed,
                                                      clocks failed
setup, function mode, SS        +13.4 ps              +13.6 ps
output setup, SS                +66.8 ps              +71.3 ps
hold, FF                        +1.9 ps               +2.5 ps
flat setup and hold             +0.5 ps, +2.7 ps      +8.2 ps, +2.9 ps
core insertion, flat            466.1 to 539.3 ps     463.9 to 541.4 ps
static drop                     1.87% VDD, 2.04% VSS  1.75% VDD, 1.91% VSS
power as run, TT                254.83 mW             232.85 mW
SLVT share                      13.3%                 9.1%
spine density, band             53.6%                 56.1%
=============================== ===================== =====================

``checks-lanes6`` passes all eight checks on L6-22, the spine density now
among them. ``make handoff-lanes6`` at commit d5ed579 wrote 23 files with
the manifest ``commit d5ed579 clean`` and read every plain constraint back
in 12 sessions, all passing. The release bars were not run.

.. image:: images/ckb_top_lanes6_eco_routed.png
   :width: 500

The picture is L6-22's final database, drawn by ``make -f tools/lanes6.mk
lanes6-eco-image``.

8.3 Reproduction and CI
-----------------------

L6-19 to L6-24 were built in a second checkout's build folder, with the
flow's thread count; L6-21 run again there with three threads in place of
four gave the same global-route figures. L6-22 is the build of commit
837bea8, which f6b4aea equals in every file that the build reads, and its
sign-off run and hand-off were made at d5ed579. ``make lanes6`` in the
project's build folder at f6b4aea gave L6-22's netlist and parasitics byte
for byte and its GDS but for the dates. CI on clean clones of
102bfc3 and of 0c62f5e's tree (the divider reach, since set back) with an
empty home folder passed 18 of 18 steps in 20 minutes each. ``make signoff`` was
not run from a clean checkout for release 1.6.

9 Release 1.7: pops yield the lane table
========================================

Release 1.7 keeps back-to-back hits streaming whatever pops were issued
before them, in every product. The mend lies in the lane partition, so both
grades' lanes and every product's top were laid out again.

9.1 Change
----------

Each lane's allocation table is one single-port SRAM for fetch reads,
tile-end writes and pop reads, and it granted a pop first. Release 1.5's
pop wait holds a due pop only during a run of hits and for eight cycles
after it, so pops issued in a longer pause waited in the lanes' write
streams and took the table ahead of the next run's reads, one cycle in
three. ``eco/pop_yield_rtl.patch``, applied by ``make clear-rtl`` after
the rotated selects, grants a fetch read first. A pop waits in the lane
controller's read state for a cycle with no fetch read. The pop wait stays
and only sets when pops are issued. Release 1.8 grants a pop with a later
tile's groups behind it ahead of the fetch reads (Section 10).

The workload run now ends with six paused cases: 32 releasing one-beat
hits in reverse spill order, a pause of 12, 16, 24, 40 or 64 cycles, and 32
more, releasing except in one case at 40 cycles (test plan, Section 2).
Before the patch the runs after the pause gave 992 down to 819 bits a cycle
at eight lanes and 762 down to 728 at six, and with it 1,024 and 780 in
every case. The locked bench pauses at six lanes by no less than 17 cycles,
so the cases of 12 and 16 cycles both run at 17 there. Every bench run
passes at both lane counts with a fetch latency of 11 and 12 cycles at
worst, the six-lane lockstep bench agrees over 16 seeds, and both protocol
models pass with the new rule.

9.2 Lanes
---------

The 1.0 GHz product's lane was the kit-update ECO of release 1.0's lane,
whose RTL the patch changes. It is now synthesized and laid out from the
release copy on the updated kit (run CL1, ``flow/clear/lane.mk``) inside
the kit-update lane's outline, and its LEF view is byte for byte that lane's.
The grade's lane was laid out again (run FL4). Both whole sign-off runs and
both runs under the release bars gave SIGNOFF PASS, with the figures in the
following table.

=================== =================== ===================
Figure              CL1, 1,000 ps       FL4, 909 ps
=================== =================== ===================
setup at SS         +113.3 ps           +66.1 ps
hold at FF          +5.7 ps             +5.4 ps
port register skew  7.9 ps              15.0 ps
synthesized cells   14,098              13,954
utilization         51.2%               51.6%
static drop         0.21%               0.23%
power as run        35.05 mW            38.47 mW
SLVT share          1.8%                1.4%
=================== =================== ===================

The kit-update lane (E1) and the base lane keep release 1.0's lane RTL,
which fails the paused cases, so they are built as references and no
longer signed off.

9.3 The 1.0 GHz block and the 1.1 GHz grade
-------------------------------------------

Both tops were laid out again from synthesis with their release 1.6
settings and the new lanes (runs C6 and FT5), since synthesis reads the
lanes' timing views. ``checks-fast`` then missed flat hold at FF on FT5's
spill data inputs by 0.1 ps in function mode and 2.7 ps in shift mode, as
the 1.0 GHz top had before it took those inputs with 24 ps more hold
margin in its last repair. The grade now takes the same margin
(``TOP_INPUT_HOLD_MARGIN`` in ``flow/fast/top.mk``), and was laid out again
(run FT6), with FT5's netlist and tree. Both whole sign-off runs gave
SIGNOFF PASS with 31 groups, with the figures in the following table.

=============================== ===================== =====================
Figure                          C6, 1.0 GHz           FT6, 1.1 GHz
=============================== ===================== =====================
setup, function mode, SS        +58.8 ps              +31.6 ps
output setup, SS                +171.9 ps             +127.1 ps
hold, FF                        +7.8 ps               +8.1 ps
port register skew              36.7 ps (50 ps)       20.0 ps (45 ps)
flat setup and hold             +72.0 ps, +5.8 ps     +41.3 ps, +5.3 ps
core insertion, flat            484.2 to 573.1 ps     494.4 to 558.0 ps
core skew, flat                 88.9 ps               63.6 ps
static drop                     1.84% VDD, 1.88% VSS  2.02% VDD, 2.07% VSS
power as run, TT                294.66 mW             323.36 mW
synthesized cells               42,217                42,123
SLVT share of the block         3.6%                  5.6%
mutants caught                  27 of 30, 20 of 20    27 of 30, 20 of 20
=============================== ===================== =====================

``checks-clear`` passes every check on both levels of the 1.0 GHz block,
and ``checks-fast`` on both levels of the grade. ``make handoff`` at
commit c0e3af0 and ``make handoff-fast`` at commit f316e5e wrote 23 files
each with clean manifests and read the plain constraints back in 8 and 12
sessions, all passing. FT6 passed sign-off's release bars with 32 groups. C6's run under the release bars was stopped twice to free memory while three top runs shared the machine, and its third run had not ended when the work was landed.

9.4 The six-lane derivative
---------------------------

The six-lane top was laid out again with release 1.6's settings and the
1.0 GHz lane (run L6-25). It routed at -209.3 ps, against L6-21's
-498.7 ps, and its closing ECO met setup in the router's reading from the
third stage on. Three new stages of the ECO mend what sign-off then found:
a clock buffer halfway to the divider, which the tree again hung on a
trunk output 115.5 um away (``eco_divider.tcl``), larger buffers on two
constant test-mode nets over their slew limit (``eco_slew.tcl``), and two
repeaters of three return clock gates' enables put back on their line in a
session laid out as sign-off's (``eco_straighten.tcl``), where the ECO's
own sessions had taken another register as the port reference (runs
record "Pops yield the lane table to fetch reads", Section 4). L6-25's
whole sign-off run gave SIGNOFF PASS with 31 groups, but ``checks-lanes6``
missed flat hold in shift mode at FF by 10.0 ps from ``axi_aresetn`` to
the control reset synchronizer's first stage. Function mode times no hold
from the resets, so the port stage could not move it. A seventh stage
(``eco_reset_hold.tcl``, run L6-26) repairs both reset inputs' shift-mode
hold with their minimum delay 30 ps before the reference of the extracted
routes: the offset of 25.8 ps between flat timing and the stage's session
on that path, and the ECO's hold margin of 3 ps. It inserted two hold
buffers, and ``checks-lanes6`` passes every check on L6-26. L6-26's
whole sign-off run was stopped when the machine ran out of memory with
three top runs side by side; its whole run from a clean checkout then gave
SIGNOFF PASS with 31 groups (Section 9.7). Its run under the release bars, which makes
every check of the whole run and compares its figures with L6-25's record,
gave SIGNOFF PASS with 32 groups; its setup slack is +0.4 ps, against
L6-25's +2.4 ps, on ``sp_ret_ready`` to a return rotator's read pointer.
The figures are in the following table beside release 1.6's L6-22.

=============================== ===================== =====================
Figure                          L6-22 (release 1.6)   L6-26 (release 1.7)
=============================== ===================== =====================
sign-off                        30 groups passed,     PASS, 32 groups under
                                clocks failed         the release bars
setup, function mode, SS        +13.6 ps              +0.4 ps
output setup, SS                +71.3 ps              +91.4 ps
hold, FF                        +2.5 ps               +3.3 ps
flat setup and hold             +8.2 ps, +2.9 ps      +7.2 ps, +3.0 ps
core insertion, flat            463.9 to 541.4 ps     454.5 to 548.7 ps
divider clock slew, TT          62.4 ps               57.5 ps
static drop                     1.75% VDD, 1.91% VSS  1.74% VDD, 1.90% VSS
power as run, TT                232.85 mW             229.52 mW
SLVT share                      9.1%                  8.8%
spine density, band             56.1%                 55.8%
=============================== ===================== =====================

``make handoff-lanes6`` at commit f316e5e wrote 23 files with a clean
manifest and read every plain constraint back in 12 sessions, all
passing.

9.5 Known limitations
---------------------

* The six-lane top's lane clock pins come 9.2 ps before the plan's window,
  the grade's up to 9.2 ps after it, and the six-lane divider's clock pin
  has 57.5 ps of slew at TT against 60 ps.
* The reset inputs' hold margin of the six-lane ECO rests on one path's
  measured offset between flat timing and the top's session (25.8 ps);
  flat timing, run by ``checks-lanes6``, is what shows that it holds.
* The 1.0 GHz top's run under the release bars did not end in release 1.7.

9.6 Reproduction and CI
-----------------------

The lanes, C6 and FT5 were built in the project's build folder from the
tree of commit 0f2f226. The pop wait's reworded comment of cb43f27 gave
the same synthesized lanes and tops byte for byte, so no later stage ran
again. FT6 is the build of commit 783785d, and L6-26 with its closing ECO
the build of commit f0b9da9, whose new stage and the final stage alone ran
on L6-25's database. CI on clean clones of cb43f27 and of c0e3af0 with an
empty home folder passed 18 of 18 steps in 27 and 23 minutes. On 3cf5f71
it failed, since sign-off's lock check takes no pending row that the
locked list does not hold, and 8fecdf2 had added three; those rows left ``signoff/pending`` (commit
8feed95), on which CI passed 18 of 18 in 38 minutes. CI on a clean clone
of efbdb52 with an empty home folder passed 18 of 18 steps in 33 minutes.

9.7 Release 1.7 from a clean checkout
-------------------------------------

The 22 steps of ``make signoff`` were run from a new clone of 9792f3a with
an empty build folder, on a machine with no earlier build, side by side in
the order of their inputs rather than as one ``make signoff`` call (record
"Pops yield the lane table to fetch reads", Section 8, runs/pops/). Three
changes were made for them:

- the six-lane closing ECO's port stage builds the 1.0 GHz lane's
  parasitics of each corner that it reads (9792f3a);
- the routed lane check follows scan links through the kit's clock
  inverters, which timing repair had placed on one link of CL1's lane
  (7ab0fcb), and its bad case holds a chain through a clock inverter that
  must pass and one through an AND gate that must fail (432b98d);
- the six-lane latency check needs the simulator's exit status to be 0 as
  well as ``BENCH PASS`` (efbdb52).

With them every step passed. The whole sign-off runs of CL1, FL4, C6 and FT6
gave SIGNOFF PASS and wrote ``runs/signoff.csv`` unchanged. L6-26's whole sign-off run, its
first, gave SIGNOFF PASS with 31 groups, with setup +0.4 ps at SS and hold
+3.3 ps at FF as under the release bars, and its figures took the place of
L6-25's in ``runs/signoff.csv``. The
own checks, the six-lane bench and latency steps and the lockstep bench
passed with the figures given above.

10 Release 1.8: a pop with a tile behind it reads first
=======================================================

Release 1.8 keeps a tile spilled behind a pop from waiting for a run of
hits, in every product. The mend lies in the lane partition, so both
grades' lanes and every product's top were laid out again. The runs are
recorded in "A pop with a tile behind it reads first" (runs/pops/).

10.1 Change
-----------

In release 1.7 a pop read its lane's allocation table only in a cycle with
no fetch read, and the groups of a later tile waited behind it in the
lane's write stream. At eight lanes back-to-back hits of one-beat tiles
read every lane's table in every cycle, so a tile spilled behind a due pop
ended only after the run of hits. ``eco/pop_ahead_rtl.patch``, applied by
``make clear-rtl`` after ``eco/pop_yield_rtl.patch``, counts the groups in
each lane's write stream queue and grants a waiting pop ahead of a fetch
read while that count is not zero. A pop with nothing behind it still
yields, so the workload run's paused cases stream as before (interface
datasheet, Sections 5 and 6; plan, Section 3).

The new run ``pop_spill`` (test plan, Section 2) spills a one-beat tile
behind the pop of a freed top tile during 300 back-to-back hits. Its status
now comes 16 cycles after its beat at eight lanes and 19 at six, where
release 1.7 gave 284 and 20; the eight-lane run fails without the patch
(``clear-tb-bad-pop-spill``). The run of hits loses three cycles to the
pop and the tile's end. Every other bench run gives release 1.7's figures,
the fetch latency is 11 cycles at worst at eight lanes and 12 at six, the
lockstep bench agrees over 16 seeds, and both protocol models pass with
the new rule.

10.2 Lanes and tops
-------------------

Both lanes (runs CL2 and FL5) and the 1.0 GHz top (run C7) were laid out
again from synthesis with release 1.7's settings. The grade's top (run FT7)
routed 5.3 ps short at SS on one scan input into a lane, which the flow's
repair had read in a session of both corners; a closing threshold swap
(``fast-top-eco``) gave five cells their SLVT twins without moving a cell
or a wire. The six-lane top laid out against the mended lane failed global
routing (run L6-27). Its RTL and the lane's LEF view are those of release
1.7, so the six-lane flow now lays the top out against release 1.7's lane
and takes it onto the mended lane by its closing ECO (run L6-28). The
whole sign-off runs gave the figures in the following table.

=============================== ============ ============ ============ ============ ============
Figure                          CL2          FL5          C7           FT7          L6-28
=============================== ============ ============ ============ ============ ============
sign-off                        PASS, 29     PASS, 29     PASS, 31     FAIL, 30     PASS, 31
setup, function mode, SS        +114.4 ps    +67.3 ps     +59.9 ps     +17.0 ps     +2.6 ps
output setup, SS                +187.7 ps    +160.8 ps    +126.3 ps    +134.1 ps    +91.2 ps
hold, FF                        +5.4 ps      +5.7 ps      +8.6 ps      +8.1 ps      +3.4 ps
port register skew              13.8 ps      6.0 ps       13.8 ps      18.2 ps      18.4 ps
flat setup, SS                  \-           \-           +46.1 ps     +8.3 ps      +7.0 ps
flat hold, FF                   \-           \-           +5.4 ps      +6.2 ps      +3.1 ps
static drop, worst rail         0.21%        0.23%        1.88%        2.07%        1.90%
power as run, TT                35.06 mW     38.52 mW     294.49 mW    323.89 mW    229.49 mW
mutants caught                  26/30, 17/20 26/30, 17/20 27/30, 20/20 27/30, 20/20 27/30, 19/20
=============================== ============ ============ ============ ============ ============

FT7 fails sign-off's clock check: its divider register's clock pin has
77.8 ps of slew at TT against 60 ps, where the grade's tree hung the
divider on a trunk output far from it (runs record, Section 7).
``checks-clear``, ``checks-fast`` and ``checks-lanes6`` pass every check on
their products. ``make handoff`` and ``make handoff-lanes6`` at commit
5224d82 wrote 23 files each with clean manifests, and every plain constraint
read back. The release bars were not run for release 1.8.

10.3 Known limitations
----------------------

* A new tile behind more due pops than the lanes' write streams can take
  (nine in every lane at eight lanes) waits until enough of them are
  applied, and at eight lanes a run of one-beat hits holds it until the run
  pauses (interface datasheet, Section 6). A probe with ten pops ahead of
  the tile gave its status 311 cycles after its beat.

10.4 Reproduction and CI
------------------------

The lanes, C7, FT7 and L6-28 were built in one build folder, which held
release 1.7's build, at commits 2433c65, a4b3b36 and 74fd625, and signed off
there. ``make -f tools/lanes6.mk lanes6`` in a new checkout of 74fd625 with
an empty build folder gave L6-25's routed top and L6-28's ECO database byte
for byte. The base levels and the kit-update ECO were not built again, and
``make signoff`` was not run as one call. CI on a clean clone of b7862f2
with an empty home folder passed 19 of 19 steps in 41 minutes.
