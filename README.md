# Dalian-CKB

Dalian-CKB is the activation checkpoint buffer of one tensor core: it takes
1024-bit beats of BF16 activations from the scratchpad, codes every group of
eight values without loss, stores the coded stream in eight lane partitions
of four SRAM banks each, and returns each tile bit-exact for the backward
pass. It is hardened on ASAP7 at 1.0 GHz at the SS corner as one lane
partition (`ckb_lane`, placed eight times) and a top level (`ckb_top`) in a
spine between two rows of four lanes, with 40 SRAM macros.

![Routed top level after the kit-update ECO: eight lanes around the spine](doc/images/ckb_top_eco_routed.png)

Both levels are signed off before and after the kit update: the whole runs
of `signoff/ckb_lane.toml`, `signoff/ckb_top.toml`,
`signoff/ckb_lane_eco.toml` and `signoff/ckb_top_eco.toml` give SIGNOFF
PASS (28, 30, 29 and 31 checks) in function and shift mode, and the
project's own checks pass on the base and the ECO databases. Release 1.1
clears the return payload outside a beat by a functional ECO on the routed
kit-update top; its whole run of `signoff/ckb_top_clear.toml` gives SIGNOFF
PASS (31 checks, run TC1) and its own checks pass. The picture is of the
kit-update top; release 1.1 adds 1,100 small cells in the spine. The ECO
databases hold no banned cell, and the lane's outline, pins and abstract
are those of the base, so one ECO lane serves all eight placements.
Release 1.2 adds the 1.1 GHz grade, both levels built again at 909 ps on
the updated kit with the same outlines and pins; its whole runs of
`signoff/ckb_lane_fast.toml` and `signoff/ckb_top_fast.toml` give SIGNOFF
PASS (29 and 31 checks, runs FL1 and FT2) and its own checks pass at
909 ps. What stays open is listed at the end.

## Targets and results

The figures below come from the sources of commit 32566da (release 1.0),
built with the steps of `make signoff` and signed off with `--record`;
each row names its run (runs/runs.rst). Sign-off figures have extracted
parasitics and 5% OCV. The kit-update ECO (runs E1 and TE1) is the
delivered design; the base (runs 9 and T9) is given beside it.

| Target | Limit | Base | ECO | Run |
|---|---|---|---|---|
| Throughput, spill and fetch | 128 bits a lane a cycle | 128 and 128 (1024 each at 8 lanes) | same RTL | bench `workload`, sign-off goals |
| Six-lane build, fetch | 128 bits a lane a cycle | 128.0 (768 a cycle) | same RTL | `make -f tools/sim.mk sim-lanes6` |
| Fetch latency | at most 12 cycles | 11 | same RTL | bench, all runs |
| Setup slack, SS, every mode | at least 0 | lane +119.5 ps, top +91.7 ps | lane +113.7 ps, top +88.2 ps | sign-off `slack` (9, T9, E1, TE1) |
| Hold slack, every corner and mode | at least 0 | lane +8.1 ps, top +7.8 ps | lane +8.0 ps, top +7.9 ps | sign-off `slack` |
| Flat timing across the hierarchy | met in both modes, SS and FF | setup +85.3 ps, hold +8.3 ps | setup +78.1 ps, hold +8.3 ps | `checks-timing-top` |
| Core clock insertion, flat, SS | at most 595 ps, window 460 to 560 ps, skew 100 ps | 475.8 to 541.6 ps, skew 65.8 ps | 478.5 to 543.7 ps, skew 65.2 ps | `checks-insertion-top` |
| Control clock insertion, flat, SS | at most 714 ps | 529.9 to 531.4 ps | 531.5 to 533.1 ps | `checks-insertion-top` |
| Lane clock pins, SS | 315 to 345 ps (plan) | 327.5 to 338.4 ps | 328.4 to 339.3 ps | top routed clock report (T9, TE1) |
| Lane clock insertion | 150 to 210 ps (plan) | 150.1 to 175.5 ps | 151.9 to 179.2 ps | lane routed report (9, E1) |
| Port register skew, SS | 50 ps | lane 15.3 ps, top 12.7 ps | lane 16.3 ps, top 12.8 ps | sign-off `clocks` |
| Static drop | 0.5% lane, 2.5% top | 0.21%; 1.96% VDD, 2.02% VSS | 0.21%; 1.97% VDD, 2.02% VSS | sign-off `ir` |
| Power, workload, as run | | 37.5 mW a lane, 318.4 mW the block | 37.6 mW, 319.4 mW | sign-off `power` (estimate: SRAM views) |
| Power with the specification's SRAM figures alone | | 23.1 mW a lane, 203.1 mW the block | 23.1 mW, 204.0 mW | logic power from sign-off `power`, plus 4 mW a bank and 2 mW a table |
| Banned cells (kit update) | none | lane 516, top 274 | 0 and 0 | `make checks-eco` (`checks-banned`) |
| Lane utilization, routed | 52% within 2 points | 52.1% | 52.6% | `checks-utilization` |
| SLVT share | at most 32% of cells | 1.8% lane, 2.4% block | 1.8% lane, 2.3% block | `checks-vt-lane`, `checks-vt-top` |
| Scan shift through every chain | all chains | 4 lane, 36 top chains | 4 lane, 36 top chains | `checks-scan-lane`, `checks-scan-top` |
| Control outputs after reset, four-state | none unknown | 12 of 12 known (RTL) | 12 of 12 known (routed netlists) | `checks-reset`, `checks-reset-netlist` |
| Outline and pins | die at most 9,602 and 107,328 um2 | 9,601.8 and 107,327.5 um2 | unchanged (frozen check) | sign-off `goals`, `frozen` |
| DRC, LVS | none beyond a stock block's | 0 and pass | 0 and pass | sign-off `drc`, `lvs` |
| DRC, further draws of the ECO | none beyond a stock block's | | 0 judged markers in every draw | `make drc-draws` (DRC draws record) |
| Hand-off SDC read back alone | no error, unmatched object or unconstrained endpoint | | function mode clean at both levels; shift mode see below | `make handoff` (`handoff-sdc-check`) |
| Mutants caught | 26 of 30, 14 of 20 control | lane 26 of 30 (16 of 20), top 27 of 30 (20 of 20) | same RTL | sign-off `mutants` |
| Line and branch coverage | 90% | lane 100% and 100%; top 99.8% and 99.7% | same RTL | sign-off `coverage`, CI |
| Cells | 52,000 lane, 32,000 top (1.5 times allowed) | 13,917 lane, 37,501 top, synthesized | 18,992 lane, 63,830 top, routed netlist instances | sign-off `size` |

The core skew leaves out the divider register, which is clocked from the
trunk about 180 ps early as the control clock's source (plan, Section 4.1);
sign-off's own skew figure for the top counts it. Sign-off's DRC draws a
sample of windows (226 of the top's 1,128 and 36 of the lane's 110).
Figures that rest on the SRAM macros use their typical-corner Liberty with
a 10% derate and are estimates.

Sign-off adds the specification's SRAM figures (4 mW a bank, 2 mW a table)
to each macro's own Liberty power, so its power figure holds both. The parts
of sign-off's power reports are given in the following table, with the
figure at the specification's SRAM figures alone (logic power plus 18 mW a
lane) beside it. Sign-off's static drop was computed at the larger macro
current, so it bounds the drop at the specification's figures.

| Part | Lane, E1 | Block, TE1 |
|---|---|---|
| Macros as run (lanes at the top) | 32.43 mW | 300.58 mW |
| Clock network | 0.84 mW | 4.70 mW |
| Sequential cells | 1.84 mW | 7.42 mW |
| Combinational cells | 2.47 mW | 6.66 mW |
| Leakage, within the parts above | 0.67 mW | 0.14 mW |
| Total as run | 37.57 mW | 319.36 mW |
| With the specification's SRAM figures alone | 23.15 mW | 203.95 mW |

## Outlines

The outlines below are those of the routed databases, from the 52%
utilization of the lane (standard cells, taps, tree and repair buffers over
the core area less the macros). The ECO keeps them.

| Level | Die | Core | Macros | Standard cells |
|---|---|---|---|---|
| `ckb_lane` | 105.840 x 90.720 um (9,601.8 um2) | 101.520 x 86.400 um at (2.160, 2.160) | 3,160.1 um2 | 2,922.0 um2 base and 2,952.1 um2 ECO with taps, 52.1% and 52.6% of 5,611.2 um2 |
| `ckb_top` | 460.080 x 233.280 um (107,327.5 um2) | 457.920 x 231.120 um at (1.080, 1.080) | 8 lanes | 11,140 um2 base and 11,151 um2 ECO in the spine |

## RTL freeze

The RTL is frozen. It changed twice after the freeze at 468923b, each for
a reason from a run:

- 4ab5e38 builds the reset synchronizers' test bypass as a kept kit cell,
  because run T7's crossing report could not prove function mode's reset
  crossing (synthesis had merged the bypass into OA222 gates). Design
  review C1.
- a8baf8b sends a pop's first return credit in the next cycle in the
  return rotator, which is built only below eight lanes, because the
  six-lane build fetched 127.5 bits a lane (design review S5 and C3). The
  eight-lane netlist is byte-identical and proved equal to the one before
  (tools/logs).

Every run above is of the RTL of a8baf8b.

## Kit update and hand-off

The kit update is taken by ECO on the routed base databases (plan,
Section 10). `flow/eco/platform.py` derives the changed platform from the
installed kit into `build/eco/platform` (46 banned cells marked
`dont_use`, M1 to M5 capacitance raised by 8% in the extraction rules and
the layer RC); `make eco` runs the ECO stages in `flow/eco/` on each
level's routed database, lane first, and proves each ECO netlist equal to
its base. `make handoff` collects GDS, LEF, Liberty at SS, TT and FF,
netlist, parasitics and the constraints of each mode of both ECO levels
into `build/handoff` with a manifest. The integration notes are in
`doc/integration.rst`, and the runs record in `runs/`.

## Release 1.0

Release 1.0 is commit 32566da. On a clean checkout of it, `make signoff`
gave SIGNOFF PASS for all four configurations and passed every own check on
the base and the ECO, `make release` gave SIGNOFF PASS under the release
bars for `ckb_lane_eco` (30 checks) and `ckb_top_eco` (32 checks), and
`make handoff` collected 22 files with a clean manifest. CI passed on the
same commit (8 of 8 steps). Later commits change documents only.

## Release 1.0.1

Release 1.0.1 is commit a0f303f. It corrects the hand-off of release 1.0
and its records, and keeps release 1.0's layout, RTL and locked limits. On
that commit, `make handoff` collected 23 files from the ECO databases into
a clean manifest and read every hand-off constraint back (PASS, 8 sessions),
and CI passed on a clean clone (10 of 10 steps). Release 1.0 remains commit
32566da. What changed between them:

- `make signoff` runs on after a failed step, and then exits non-zero with
  the list of failed steps (`make signoff-status` shows both outcomes, in
  CI; checks datasheet, Section 5).
- The hand-off constraints are plain SDC written by the timer's
  `write_sdc` from each routed ECO database, with every port delay against
  a named register clock pin, and `make handoff` reads each one back in a
  fresh OpenSTA session with only the hand-off files and the installed
  kit's libraries (runs record, hand-off constraints). The chip fragment
  `constraints/ckb_top_integration.sdc` carries the AXI4-Lite ports'
  two-cycle multicycle; the bench proves it in every run with random
  AXI4-Lite inputs between control edges and an output check at every edge
  (test plan, Sections 1.2 and 3).
- The power table above, and the ECO's clock pins and lane insertion,
  which release 1.0 left unmeasured.
- Further DRC draws of both ECO levels under other seeds.

## Release 1.1

Release 1.1 is commit 353a545. From it, `sp_ret_data`, `sp_ret_tag`,
`sp_ret_last` and `sp_ret_error` are 0 in every cycle in which
`sp_ret_valid` is low in function mode, from the cycle in which a reset
first drives `sp_ret_valid` low, and a waiting beat keeps its whole payload
(datasheet, Sections 5 and 8.2; plan Section 13, review E1 and E2). The
frozen RTL and bench stay release 1.0.1's: the changes are the patches in
`eco/`, which make applies to copies in `build/clear/`. The layout change is
a scripted ECO on the routed kit-update top (`make clear-top`), with the
kit-update lane in all eight places, so the lane, its views and its
sign-off are release 1.0's. The figures of release 1.1 are given in the
following table, with run TE1's beside them.

| Target | Limit | Release 1.0 (TE1) | Release 1.1 (TC1) | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | 31 checks | 31 checks | `ckb_top_clear`, whole run with `--record` |
| Setup slack, SS, every mode | at least 0 | +88.2 ps | +87.6 ps | sign-off `slack` |
| Hold slack, every corner and mode | at least 0 | +7.9 ps | +7.9 ps | sign-off `slack` |
| Return port outputs against 450 ps | at least 0 | +123.6 ps | +111.0 ps | ECO record (SS) |
| Payload D inputs, setup SS / hold FF | at least 0 | 92.0 / 14.9 ps | 99.2 / 25.5 ps | ECO record |
| Flat timing, both modes, SS and FF | no negative slack | setup +78.1, hold +8.3 ps | setup +77.6, hold +8.3 ps | `checks-clear` |
| Core clock insertion, flat | 595 ps, skew 100 ps | 478.5 to 543.7 ps, 65.2 ps | 478.6 to 544.0 ps, 65.4 ps | `checks-clear` |
| Payload outputs after reset, four-state | 0 | not cleared | 0 in 64 of 64 cycles (RTL and netlist) | `checks-reset-clear`, `checks-clear` |
| Static drop | 2.5% top | 1.97% VDD, 2.02% VSS | 1.97% VDD, 2.02% VSS | sign-off `ir` |
| Power, workload, as run | | 319.4 mW | 319.7 mW | sign-off `power` |
| Cells added, spine cell area | about 1,100, about 1% | | 1,100 cells, 11,252 um2 (+0.9%) | sign-off `frozen`, goals |
| Ports, pins, pin order, outline | unchanged | | unchanged | sign-off `frozen` |
| Mutants, coverage | 26 of 30, 90% | 27 of 30, 99.8% lines | 27 of 30 (20 of 20 control), 99.8% lines, 99.7% branches | sign-off `mutants`, `coverage` |
| Equivalence | | | ECO netlist equal to the patched RTL, and to release 1.0 with the payload inputs cut | `make clear-equivalence` |

With the sources of release 1.1, `make release` gave SIGNOFF PASS under the
release bars for `ckb_lane_eco` (30 checks) and `ckb_top_clear` (32 checks,
record included) in the working build, `make handoff` on a clean checkout
of 353a545 collected
23 files with a clean manifest and read every constraint back (PASS, 8
sessions), and CI passed on a clean clone (12 of 12 steps, the release 1.1
bench, coverage and mutants among them).

On a clean checkout of 53ae9f5 (release 1.1's sources, later changes to
records only), on a new machine with an empty build folder, `make signoff`
passed all 13 steps in 111 minutes: SIGNOFF PASS with `--record` for all
five configurations (28, 30, 29, 31 and 31 checks) and the own checks on
the base, the kit-update ECO and release 1.1. `make release` then gave
SIGNOFF PASS for `ckb_lane_eco` (30 checks) and `ckb_top_clear` (32), and
`make handoff` 23 files with a clean manifest and read-back PASS. Every
recorded figure equals the committed one but the power of `ckb_top` and
`ckb_top_eco`, 0.04% higher (runs record, "Release 1.1 from a clean
checkout on a new machine").

`make signoff` now also builds and signs off the release 1.1 top and runs
`checks-clear`; `make release` runs the release bars on `ckb_lane_eco` and
`ckb_top_clear` (`RELEASE_TOP=ckb_top_eco` for release 1.0's top), and `make
handoff` collects release 1.1's hand-off into `build/handoff` (`make
handoff-eco` release 1.0.1's into `build/handoff_eco`).

## Release 1.2: the 1.1 GHz grade

Release 1.2 is commit 9eac587; its build and sign-off inputs are those of
8ac911f, and the commits between change the hand-off rules, documents and
records only.

Release 1.2 adds a second product beside the 1.0 GHz one: the block built
again at 1.1 GHz at SS (909 ps, plan Section 12) from synthesis on, on the
updated kit, with release 1.1's RTL and bench, cycle for cycle the same
function, and the outlines, pin positions and pin order of the kit-update
databases at both levels. `make fast` builds it in `build/fast`
(`tools/fast.mk`, flow settings in `flow/fast/`, constraints
`constraints/ckb_*_fast_*.sdc`), and its configurations are
`signoff/ckb_lane_fast.toml` and `signoff/ckb_top_fast.toml`. No RTL patch
was needed: every headroom path of the plan closed by implementation (runs
record, "Headroom paths from 1.0 GHz to the 1.1 GHz grade").

![Routed top level of the 1.1 GHz grade (run FT2)](doc/images/ckb_top_fast_routed.png)

The grade's targets and results are given in the following table, beside
release 1.1's. The grade's figures are from runs FL1 and FT2 as rebuilt by
`make signoff` from a clean checkout of 8ac911f, whose sign-off runs
were made with `--record`.

| Target | Limit | Release 1.1 (E1, TC1) | 1.1 GHz grade (FL1, FT2) | Source |
|---|---|---|---|---|
| Sign-off, whole runs | SIGNOFF PASS | lane 29, top 31 checks | lane 29, top 31 checks | `ckb_lane_fast`, `ckb_top_fast` with `--record` |
| Clock, function mode | 1,000 / 909 ps | 1,000 ps | 909 ps (`clk_ctrl` 1,818 ps) | constraints |
| Setup slack, SS, every mode | at least 0 | lane +113.7 ps, top +87.6 ps | lane +76.3 ps, top +34.6 ps | sign-off `slack` |
| Hold slack, every corner and mode | at least 0 | lane +8.0 ps, top +7.9 ps | lane +8.6 ps, top +7.5 ps | sign-off `slack` |
| Flat timing across the hierarchy | met in both modes, SS and FF | setup +77.6 ps, hold +8.3 ps | setup +33.9 ps, hold +4.9 ps | `checks-fast` (`checks-timing-top`) |
| Core clock insertion, flat, SS | at most 595 ps, window 460 to 560 ps, skew 100 ps | 478.6 to 544.0 ps, 65.4 ps | 478.1 to 539.7 ps, 61.5 ps | `checks-insertion-top` |
| Control clock insertion, flat, SS | at most 714 ps | 531.7 to 533.3 ps | 543.1 to 544.6 ps | `checks-insertion-top` |
| Lane clock pins, SS | 315 to 345 ps | 328.4 to 339.3 ps (TE1) | 330.8 to 341.5 ps | top routed clock report |
| Lane clock insertion | 150 to 210 ps | 151.9 to 179.2 ps | 156.4 to 185.5 ps | lane routed report |
| Port register skew, SS | 50 / 45 ps | lane 16.3 ps, top 12.5 ps | lane 12.6 ps, top 10.7 ps | sign-off `clocks` |
| Outside budgets | 450 ps scratchpad and `ctrl_phase`, 1,000 ps AXI4-Lite | met | met | sign-off port budgets |
| Reset inputs, max delay | 1,000 / 909 ps | met | met (+676.5 ps at SS) | sign-off `slack` |
| Allocator `fetch_count` to `slot_state`, flat | gain of 33 ps over the plan's -13 ps | +77.6 ps at 1,000 ps | +49.7 ps | `checks-paths-top` |
| `sp_ret_ready` to the output gate enables | gain of 10 to 25 ps over -3 ps | +88.2 ps at 1,000 ps | +37.6 ps flat, +34.6 ps sign-off | `checks-paths-top`, sign-off |
| Payload D inputs | gain of 10 to 25 ps over +8 ps | +99.2 ps at 1,000 ps | +33.9 ps | `checks-paths-top` |
| Lane cells under the frozen outline | at most 3,030 um2 (54%) | 2,952 um2 | 2,917 um2 with taps, 52.0% | `checks-utilization`, sign-off goal |
| SLVT share | at most 32% | 1.8% lane, 2.3% block | 2.3% lane, 5.4% block | `checks-vt-lane`, `checks-vt-top` |
| Banned cells | none | 0 | 0 in both levels, DEF and netlist | `checks-banned` |
| Scan shift, every chain | all chains | 4 lane, 36 top | 4 lane, 36 top | `checks-scan-lane`, `checks-scan-top` |
| Reset, four-state, payload at 0 | none unknown, payload 0 | 12 known, payload 0 | 12 known, payload 0 (routed netlists) | `checks-reset-netlist-clear` |
| Static drop | 0.5% lane, 2.5% top | 0.21%; 1.97% VDD, 2.02% VSS | 0.23%; 2.16% VDD, 2.22% VSS | sign-off `ir` |
| Power, workload, as run | | 37.6 mW lane, 319.7 mW block | 41.2 mW lane, 351.9 mW block | sign-off `power` |
| Floorplan of the routed lane | 7 targets | pass | pass | `fast-lane-routed-check` |
| Ports, pins, pin order, outline | those of the kit-update databases | | unchanged at both levels | sign-off `frozen` |
| Mutants, coverage | 26 of 30, 90% | as release 1.1 | lane 26 of 30 (16 of 20 control), top 27 of 30 (20 of 20); 100% and 99.8% of lines | sign-off `mutants`, `coverage` |

Sign-off adds the SRAM figures of the grade (4.4 mW a bank, 2.2 mW a
table, scaled with the access rate) to each macro's own Liberty power, and
the top counts each lane with its own run's total. The parts are given in
the following table, with the figure at the specification's SRAM figures
alone (logic power plus 18 mW a lane at 1.0 GHz and 19.8 mW at 1.1 GHz)
beside it.

| Part | Lane, E1 | Lane, FL1 | Block, TC1 | Block, FT2 |
|---|---|---|---|---|
| Macros as run (lanes at the top) | 32.43 mW | 35.61 mW | 300.59 mW | 329.86 mW |
| Clock network | 0.84 mW | 0.92 mW | 4.70 mW | 5.37 mW |
| Sequential cells | 1.84 mW | 2.02 mW | 7.44 mW | 8.16 mW |
| Combinational cells | 2.47 mW | 2.68 mW | 6.95 mW | 8.50 mW |
| Leakage, within the parts above | 0.67 mW | 0.67 mW | 0.15 mW | 0.25 mW |
| Total as run | 37.57 mW | 41.23 mW | 319.67 mW | 351.90 mW |
| With the specification's SRAM figures alone | 23.15 mW | 25.42 mW | 204.3 mW | 225.4 mW |

The workload's energy is 526.0 nJ at 1.0 GHz and 526.9 nJ at 1.1 GHz, so
the power grows with the clock and the SRAM access rate. The static drop is
0.23% in the lane and 2.22% at the top (VSS), 2.45% together against 3%.

Sign-off's port-register skew bar at 909 ps is 5% of the period (45.45 ps),
and the reset inputs' maximum delay is 909 ps (`set_max_delay` in
`constraints/ckb_top_fast_func.sdc`). The grade's lane and top LEFs are
byte-identical to release 1.1's, so the chip's floorplan takes either grade.

`make signoff` from a clean checkout of 8ac911f into an empty build folder
passed all 18 steps in 195 minutes: SIGNOFF PASS with `--record` for the
five 1.0 GHz configurations and both of the grade (`ckb_lane_fast` 29
checks, `ckb_top_fast` 31), and `checks`, `checks-eco`, `checks-clear` and
`checks-fast`. Every 1.0 GHz database came out byte-identical to the clean
build of release 1.1's sources, so `make` still rebuilds releases 1.0,
1.0.1 and 1.1 unchanged. In the same checkout the grade's lane and top
passed sign-off's release bars (30 and 32 checks, the steps that `make
release` adds for the grade), and `make handoff-fast` collected 23 files
with the manifest `559cc4d clean` and read every plain constraint back at
SS, TT and FF (PASS, 12 sessions). CI passed on a clean clone of 559cc4d
(15 of 15 steps in 901 s). The record "Release 1.2 from a clean checkout"
gives the log and what was not run: `make release`'s two 1.0 GHz steps,
whose databases are byte-identical to those that passed them for release
1.1. The 1.1 GHz grade is signed off.

## What is closed and what is open

Closed: the specification and interface datasheet (`doc/`), the protocol
models (`make model`), the RTL of both levels, the testbench (thirteen
runs, twelve of them in sign-off), both levels from RTL to GDS with scan,
clock trees, routing, fill and views, the top's clock tree in the plan's
budget, the kit-update ECO of both levels, the hand-off target and the
project's own checks on the base and the ECO, the plain hand-off
constraints of release 1.0.1, release 1.1's payload clear from patch to
signed-off layout, and release 1.2's 1.1 GHz grade of both levels from
synthesis to signed-off layout and hand-off.

Open:

- Mutants survive at both levels, eight in the lane's draw (four of 30 and
  four of 20 control) and three of 30 at the top. Each was traced at the
  ports in all twelve runs (test plan, Section 7): eight leave every port
  unchanged (unreachable, a tag field that is written and never read, or
  test mode only), two move a status within the measured worst case, and
  the top's clock-mux mutant moves AXI4-Lite readies only in cycles 2 and 3
  of a core reset, where the datasheet leaves them open. No check true to
  the specification was found that catches them, and they stay as listed
  misses.
- The lane's allocation table stores a tag field that no logic reads
  (found by the mutant analysis); the RTL is frozen and it is left as is.
- DRC is checked on sampled windows only. Over every draw of the DRC
  draws record (32 lane and 6 top draws, each release run's own draw
  included), 89 of the lane's 110 windows and 506 of the top's 1,128 were
  drawn, with no judged marker. Sign-off's draw favours
  windows with logic: the lane's windows that were never drawn lie over its
  SRAM macros (rows 0 to 4), and the top's over the lanes, which the lane's
  own draws cover.
- In shift mode OpenSTA 3.1 drops the rising arc of every kit clock gate
  whose test enable is held at 1, so the read-back leaves 4,026 lane and
  17,160 top endpoints behind clock gates unclocked. The check reads the
  shift figures as they are, then releases `test_mode` and requires every
  endpoint but the gates' own test enables to be constrained. The router's
  timer clocks those registers with the same files (runs record, hand-off
  constraints). The grade's read-back shows the same 4,026 and 17,160.
- The grade's mutants and coverage are release 1.1's RTL's, with the same
  survivors, and DRC of the grade, as of the 1.0 GHz levels, is sign-off's
  sampled windows only; the further DRC draws were not made for the grade.
- The grade's critical path is `sp_ret_ready` to the eight output clock
  gate enables, +34.6 ps at sign-off and +1.9 ps on placement estimates
  after the clock tree; most of it is the 94 um wire across the north lane
  (runs record, headroom paths).
## Building

The project needs the `signoff` command (the project's sign-off) and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with OpenROAD-flow-scripts and the ASAP7 kit installed.
`build/` may be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, checks the generated cases and the
integration notes' pin table, runs sign-off's lock, design, bench, coverage
and mutants checks at both levels, takes the lane through global placement
with its floorplan check and equivalence proof, and runs sign-off's early
checks at both levels, the release 1.1 bench and RTL checks, and the
1.1 GHz grade's design descriptions, lock and design checks and the early
check of its lane. `make signoff` builds both levels from a clean checkout
to GDS, takes the kit-update ECO of both and the release 1.1 ECO of the
top, builds the 1.1 GHz grade of both levels, runs sign-off with `--record`
on all seven configurations and then the own checks on the base, both ECOs
and the grade (195 minutes on 15 cores from an empty build folder with
other runs beside it, 111 minutes for the 1.0 GHz steps alone on an idle
machine), and exits non-zero with a list if any step failed. `make release`
runs sign-off's release bars on the ECO lane, the release 1.1 top and both
levels of the grade, `make handoff` collects release 1.1's hand-off files
and `make handoff-fast` the grade's; `make help` lists the other targets. The build and ECO scripts are `tools/*.mk`, `flow/` (with
`flow/eco/` for the ECO) and `tools/synth.tcl`.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the SRAM macros and of the kit cells the RTL names |
| `tb/`, `tests/` | top-level testbench, generated and hand-written cases, unit benches |
| `model/` | Python reference model, case generator, Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | floorplan, grid, scan, placement, clock, routing and ECO scripts; tool rules |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks beside sign-off, CI steps |
| `doc/` | plan, interface datasheet, integration notes, design review, test plan, checks |
| `runs/` | records of the decisive runs, sign-off figures (`runs/signoff.csv`) |
