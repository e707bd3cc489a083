# Dalian-CKB

Dalian-CKB is the activation checkpoint buffer of one tensor core. It takes
1024-bit beats of BF16 activations from the scratchpad, codes every group of
eight values without loss, stores the coded stream in lane partitions of four
SRAM banks and one allocation table each, and returns each tile bit-exact for
the backward pass. It is hardened on ASAP7 at the SS corner as one lane
partition (`ckb_lane`, placed eight times) and a top level (`ckb_top`) in a
spine between two rows of four lanes, with 40 SRAM macros. There are three
products at release 1.7, in which every lane's allocation table serves its
fetch reads ahead of pops, so back-to-back hits stream whatever pops came
before them: the 1.0 GHz block, the 1.1 GHz grade and the six-lane
derivative. Sign-off gives SIGNOFF PASS on every level of all three (runs
CL1, FL4, C6, FT6 and L6-26), and the project's own checks pass on all
three. The six-lane top (L6-26) and the grade's top (FT6) pass sign-off's release bars; the 1.0 GHz top's run under them did not end in time (see what is open).

<img src="doc/images/ckb_top_clear_routed.png" width="500" alt="Routed 1.0 GHz top level: eight lanes around the spine">

The picture is the routed 1.0 GHz top of release 1.7 (run C6), drawn by
`make clear-top-routed-image` from its final DEF.

## Targets and results

The table gives the targets of the specification and the measured figures of
each product, each with its run ([runs/runs.rst](runs/runs.rst)), all with
extracted parasitics and 5% OCV. The whole sign-off runs were made with
`--record`, whose figures are in [runs/signoff.csv](runs/signoff.csv);
L6-26's whole run and its run under the release bars gave the same figures.
Release 1.7 laid out both grades' lanes and all three tops again from the
patched RTL in the project's build folder: the lanes and C6 at commit
0f2f226 (the pop wait's reworded comment of cb43f27 gave the same
netlists), FT6 at commit 783785d, and L6-26, L6-25's closing ECO with its
reset hold stage, at commit f0b9da9. The sign-off runs read those builds,
and the hand-offs were written at c0e3af0 (1.0 GHz block) and f316e5e (the
grade and the six-lane derivative) with clean manifests. The steps of
`make signoff`, run from a clean checkout of 9792f3a brought to efbdb52,
built every level again with the same sign-off figures and made L6-26's
whole run (release notes, Section 9.7).

| Target | Specification | 1.0 GHz block | 1.1 GHz grade | Six lanes |
|---|---|---|---|---|
| Sign-off, lane and top | SIGNOFF PASS | lane 29 groups (CL1), top 31 (C6), lane's release bars 30; top's release bars not run to the end | lane 29 (FL4), top 31 (FT6), lane's release bars 30; top's release bars 32 | top 31 (L6-26), 32 under the release bars, the 1.0 GHz lane's sign-off (CL1) |
| Clocks, SS 0.63 V 100 C | core 1.0 GHz, control clock divided by 2, shift 100 MHz | 1,000 ps, function and shift mode (C6) | 909 ps, `clk_ctrl` 1,818 ps (FT6) | 1,000 ps on the updated kit (L6-26) |
| Setup, uncertainty 30 ps | no negative slack in any mode | lane +113.3 ps (CL1), top +58.8 ps (C6), flat +72.0 ps (C6) | lane +66.1 ps (FL4), top +31.6 ps (FT6), flat +41.3 ps (FT6) | top +0.4 ps (L6-26), flat +7.2 ps |
| Hold, uncertainty 10 ps, met at FF | no negative slack at any corner | lane +5.7 ps (CL1), top +7.8 ps (C6), flat +5.8 ps (C6) | lane +5.4 ps (FL4), top +8.1 ps (FT6), flat +5.3 ps in both modes (FT6) | top +3.3 ps (L6-26), flat +3.0 ps in both modes |
| Port budgets | 450 ps scratchpad, 1,000 ps AXI4-Lite, port register skew 50 ps (45 ps at 909 ps) | met, worst output +171.9 ps, skew lane 7.9 ps (CL1), top 36.7 ps (C6) | met, worst output +127.1 ps, skew lane 15.0 ps (FL4), top 20.0 ps (FT6) | met, worst output +91.4 ps, skew top 18.4 ps (L6-26) |
| Clock insertion and skew, flat | core 595 ps, control 714 ps, skew 100 ps | core 484.2 to 573.1 ps, skew 88.9 ps, control 525.1 to 527.0 ps (C6) | core 494.4 to 558.0 ps, skew 63.6 ps, control 540.3 to 542.3 ps (FT6) | core 454.5 to 548.7 ps, skew 94.2 ps, control 618.9 to 622.2 ps (L6-26) |
| Vt mix | SLVT at most 32% of cells | 1.8% lane (CL1), 3.6% block (C6) | 1.4% lane (FL4), 5.6% block (FT6) | 8.8% block (L6-26) |
| Floorplan | block about 2:1, lanes about 1.2:1, two rows of four, channels at most 12 um | die 460.080 x 233.280 um, lane 105.840 x 90.720 um, 10.8 um channels, spine 47.52 um (C6) | the same outlines (FL4, FT6) | die 343.440 x 263.520 um, three columns, 10.8 um channels, spine 77.76 um, spine density 55.8% (L6-26, `checks-lanes6`) |
| Utilization | 52% in the lanes | 51.2% (CL1) | 51.6% (FL4) | the 1.0 GHz lane's 51.2% (CL1) |
| Pins | scratchpad ports north in order, AXI4-Lite and clock south | the kit-update top's pins and order (C6, sign-off `frozen`); the lane keeps the kit-update lane's (CL1, `frozen`) | the same (FL4, FT6) | the committed six-lane pin order, 2,106 pins north and 168 south on M7 (L6-26, `checks-lanes6`) |
| Layers | lanes to M5, top to M7, M8 and M9 for power | sign-off routing limits met (CL1, C6) | sign-off routing limits met (FL4, FT6) | sign-off routing limits met (L6-26) |
| Static IR drop | 3% a rail, 0.5% lane and 2.5% top | 0.21% (CL1), 1.84% VDD and 1.88% VSS (C6) | 0.23% (FL4), 2.02% VDD and 2.07% VSS (FT6) | 1.74% VDD and 1.90% VSS (L6-26) |
| Power, workload (estimate) | 4 mW a bank, 2 mW a table | 35.05 mW lane (CL1), 294.66 mW block (C6) | 38.47 mW lane (FL4), 323.4 mW block (FT6) | 229.5 mW block (L6-26) |
| Throughput, spill and fetch | 128 raw bits a lane a cycle | 1024 bits a cycle each way at 8 lanes in every run of 32 back-to-back tiles of 1, 2, 3, 4 and 8 beats, fetched in spill order, in reverse, and in reverse with release, in the runs of 32 hits after pauses of 12 to 64 cycles behind 32 releasing ones, and over the whole run (`workload` run in the simulator, commit 57d1b96); sign-off goals met (C6) | the same RTL and bench, goals met (FT6) | spill 819, 780, 780, 780 and 771 bits a cycle for tiles of 1, 2, 3, 4 and 8 beats, fetch 780, 771, 774, 771 and 768 in spill order, the same in reverse and the same in reverse with release, 780 after every pause, 770 and 768 over the whole run (`workload` run at six lanes in the simulator, commit 57d1b96) |
| Fetch latency | at most 12 cycles | 11 (bench, every run) | 11, the same RTL cycle for cycle | 12 at worst (`stalls,seed=2` and `lanes6-latency`) |
| Cells | 224,000 estimated, ceiling 52,000 lane and 32,000 top | 14,098 lane (CL1), 42,217 top synthesized (C6), sign-off `size` (at most 48,000 at the top), 220,102 placed with the lanes (`checks-clear`) | 13,954 lane (FL4), 42,123 top (FT6), sign-off `size` | 55,674 top synthesized (L6-26, sign-off `size`) |
| Kit update | no banned cell, same limits, outlines and pins unchanged | 0 banned (CL1, C6), the new lane in all eight places | 0 banned (FL4, FT6) | 0 banned, the 1.0 GHz lane in all six places (L6-26, `checks-lanes6`) |
| Scan and modes | function and shift, full scan, clock gating | 4 lane and 36 top chains shifted (CL1, C6) | 4 lane and 36 top chains shifted (FL4, FT6) | 28 top chains shifted, 24 of them through the lanes (L6-26, `checks-lanes6`) |

The flat figures are from `checks-clear`, `checks-fast` and `checks-lanes6`,
which time the hierarchy flat in both modes at SS and FF. The core skew leaves out the
divider register, which is clocked from the trunk about 180 ps early as the
control clock's source (plan, Section 4.1). Figures that rest on the SRAM
macros use their typical-corner Liberty with a 10% derate and are estimates.
The history of each release, with every run, table and power breakdown, is in
[doc/release_notes.rst](doc/release_notes.rst). Release 1.7's runs are
recorded in [runs/pops/pop_yield.rst](runs/pops/pop_yield.rst), release
1.6's in [runs/lanes6/selects.rst](runs/lanes6/selects.rst) and release
1.5's in [runs/pops/pop_wait.rst](runs/pops/pop_wait.rst).

## What is closed and what is open

Closed: the specification, interface datasheet and protocol models, the RTL
with the payload clear, the queue and order mends, the pop wait, the rotated
selects and the lane tables' fetch-first grant, the testbench (thirteen
runs, twelve of them in sign-off) and the six-lane lockstep bench, the lane
at both grades from the release RTL to signed-off layout and release bars,
and all three products from the release RTL to signed-off layout, own
checks and hand-off.

Open:

- The 1.0 GHz top's (C6) run under the release bars did not end in the
  session; the grade's top (FT6) and the six-lane top (L6-26) pass theirs.
- L6-26's setup slack at SS is +0.4 ps, 2.0 ps below L6-25's, for a cause
  not traced.
- The six-lane ECO's reset hold margin of 30 ps rests on one path's offset
  (25.8 ps) between flat timing and the stage's session.
- At seven lanes, a configuration that no product uses, back-to-back
  one-beat hits run at 885 bits a cycle against 896, releasing ones at 744,
  and the workload run's seven-lane case fails.
- At six lanes the rate checks of the 2- and 3-beat runs would pass with
  one cycle lost, since 768 bits a cycle is then still reached. The locked
  bench cannot pause for less than 17 cycles at six lanes, so the paused
  cases of 12 and 16 cycles both run at 17 there.
- Mutants survive, four of 30 and three of 20 control in the lane's draw and
  three of 30 at the top. None changes a port in a way the specification
  fixes, and they stay listed as misses.
- The lane's allocation table stores a tag field that no logic reads. The RTL
  is frozen, so it is left as is.
- DRC is checked on sampled windows only, 36 of the lane's 110 and 226 of
  the top's 1,128 in each run, with no judged marker.
- In shift mode OpenSTA 3.1 drops the arc of every clock gate with its test
  enable held at 1, so the hand-off read-back leaves the registers behind
  clock gates unclocked.
- The grade's tree reaches the lane clock pins at 344.9 to 354.2 ps (FT6),
  past the plan's budget of 315 to 345 ps (plan, Section 4.1), and the
  six-lane tree at 305.8 to 315.2 ps (L6-26), short of it. The core
  flip-flops stay within the 595 ps and 100 ps limits. The 1.0 GHz top
  reaches them at 332.2 to 344.6 ps (C6).
- A pop that reaches a lane during a run of hits in that lane waits until
  the run pauses, and so do the groups of a new tile behind it. No bench
  run measures how long a spill waits so.
- That the block never reads idle while the pop wait holds a pop rests on a
  probe of the fourteen bench runs at both lane counts, which the bench
  does not keep.
- The lockstep bench compares ports only. Inside the spill rotator the
  entries load through their open clock gates in reset cycles with the new
  select, which differs from the old one's there while `wr_valid` is low.
- `make signoff` was not run as one call for releases 1.5 to 1.7. Its 22
  steps were run from a clean checkout of 9792f3a (brought to efbdb52 on
  the way), side by side in the order of their inputs, and all passed
  ([release notes](doc/release_notes.rst), Section 9.7). Their times in
  that run, each with other steps beside it, add up to 674 minutes; one
  `make signoff` call, which runs them one after another, was not timed.
- Scripts that the new layouts no longer need stay in the tree outside the
  build and CI: release 1.1's top ECO (`tools/clear_eco.mk`, and
  `insert.tcl`, `cut_inputs.py` and `report_paths.tcl` in `flow/clear/`),
  which runs at commit 0101782, and the kit-update lane's sign-off
  configuration (`signoff/ckb_lane_eco.toml`), whose bench passes at
  commit 3ead986, before the paused cases.

## Building

The project needs the installed `signoff` command, which is the project's
sign-off, OpenROAD-flow-scripts with its ASAP7 platform, and the synthesis,
place-and-route, simulation and equivalence tools listed with their versions
in [tools/README.rst](tools/README.rst). `build/` may be a link to a folder
elsewhere.

The test command, which CI runs through `.ci/run`:

    make ci

The main targets are listed in the following table. `make help` lists the
others.

| Target | Work |
|---|---|
| `make ci` | model tests, sign-off's lock, design, bench, coverage and mutants checks, the lane through global placement with its floorplan check and equivalence proof, early checks |
| `make signoff` | every level from a clean checkout to GDS: the base levels and the kit-update ECO, on which the products stand, and the three products' tops, sign-off with `--record` on the five product configurations (both lanes and the three tops), the own checks and the six-lane lockstep bench |
| `make release` | sign-off's release bars on both levels of the 1.0 GHz block and of the grade and on the six-lane top |
| `make handoff`, `make handoff-fast`, `make handoff-lanes6` | hand-off views of the 1.0 GHz block, of the grade and of the six-lane derivative (`make handoff-eco` for release 1.0.1) |
| `make clear-lane`, `make clear-top`, `make fast`, `make lanes6` | the 1.0 GHz lane and top, the 1.1 GHz grade and the six-lane top to GDS (`make eco` for the kit-update ECO of both base levels) |
| `make lockstep` | the six-lane RTL against its copy without the rotated selects, and two faults that must fail |
| `make model` | protocol models, outside CI |

The build and ECO scripts are `tools/*.mk`, `flow/` and `tools/synth.tcl`.

## Documents and records

The documents are in [doc/](doc): the [plan](doc/plan.rst), the
[interface datasheet](doc/interface.rst), the
[integration notes](doc/integration.rst), the
[design review](doc/design_review.rst), the [test plan](doc/testplan.rst),
the [checks beside sign-off](doc/checks.rst) and the
[release notes](doc/release_notes.rst). The [runs table](runs/runs.rst) and
the record of every run that decided something are in [runs/](runs), with
the sign-off figures in [runs/signoff.csv](runs/signoff.csv).
