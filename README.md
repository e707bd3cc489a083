# Dalian-CKB

Dalian-CKB is the activation checkpoint buffer of one tensor core. It takes
1024-bit beats of BF16 activations from the scratchpad, codes every group of
eight values without loss, stores the coded stream in lane partitions of four
SRAM banks and one allocation table each, and returns each tile bit-exact for
the backward pass. It is hardened on ASAP7 at the SS corner as one lane
partition (`ckb_lane`, placed eight times) and a top level (`ckb_top`) in a
spine between two rows of four lanes, with 40 SRAM macros. There are three
products, all at release 1.4, which mends the top's queue depths and request
order: the 1.0 GHz block and the 1.1 GHz grade, both signed off, and the
six-lane derivative, whose release 1.4 top misses setup (see what is open).

<img src="doc/images/ckb_top_clear_routed.png" width="500" alt="Routed 1.0 GHz top level: eight lanes around the spine">

The picture is the routed 1.0 GHz top of release 1.4 (run C3), drawn by
`make clear-top-routed-image` from its final DEF.

## Targets and results

The table gives the targets of the specification and the measured figures of
each product, each with its run ([runs/runs.rst](runs/runs.rst)). Every
sign-off run was made with `--record`, with extracted parasitics and 5% OCV.
Release 1.4's tops were laid out anew from the mended RTL, and the lanes are
the layouts of runs E1 and FL1, signed off again with the release 1.4 bench
(E2 and FL2). The figures of E2, FL2, C3 and FT3 come from commit 65b820d and
those of L6-14 and L6-15 from commit 8a4b26b, built in the project's build
folder. `make signoff` on a clean checkout of 810f272 rebuilt these layouts
byte for byte, the six-lane closing ECO up to its fifth stage, and gave the
same sign-off figures
([runs/queues/release_1_4_clean.rst](runs/queues/release_1_4_clean.rst)).

| Target | Specification | 1.0 GHz block | 1.1 GHz grade | Six lanes |
|---|---|---|---|---|
| Sign-off, lane and top | SIGNOFF PASS | lane 29 checks (E2), top 31 (C3), release bars 30 and 32 | lane 29 (FL2), top 31 (FT3), release bars 30 and 32 | not signed off: setup missed (L6-15) |
| Clocks, SS 0.63 V 100 C | core 1.0 GHz, control clock divided by 2, shift 100 MHz | 1,000 ps, function and shift mode (C3) | 909 ps, `clk_ctrl` 1,818 ps (FT3) | 1,000 ps on the updated kit (L6-15) |
| Setup, uncertainty 30 ps | no negative slack in any mode | lane +113.7 ps (E2), top +97.1 ps (C3), flat +98.1 ps (C3) | lane +76.3 ps (FL2), top +11.4 ps (FT3), flat +14.8 ps (FT3) | missed: top -97.6 ps, 3,490 endpoints (L6-15, sign-off's slack check alone) |
| Hold, uncertainty 10 ps, met at FF | no negative slack at any corner | lane +8.0 ps (E2), top +8.3 ps (C3), flat +8.3 ps (C3) | lane +8.6 ps (FL2), top +8.2 ps (FT3), flat +8.4 ps (FT3) | missed: -5.1 ps at the spill inputs (L6-15) |
| Port budgets | 450 ps scratchpad, 1,000 ps AXI4-Lite, port register skew 50 ps (45 ps at 909 ps) | met, return outputs +175.7 ps, skew lane 16.3 ps (E2), top 8.5 ps (C3) | met, return outputs +125.9 ps, skew lane 12.6 ps (FL2), top 22.3 ps (FT3) | output setup -53.9 ps (L6-15) |
| Clock insertion and skew, flat | core 595 ps, control 714 ps, skew 100 ps | core 483.4 to 541.1 ps, skew 57.7 ps, control 522.8 to 525.2 ps (C3) | core 494.3 to 564.8 ps, skew 70.5 ps, control 535.5 to 537.6 ps (FT3) | flow: core 469.8 to 565.6 ps, skew 95.8 ps (L6-14) |
| Vt mix | SLVT at most 32% of cells | 1.8% lane (E2), 3.8% block (C3) | 2.3% lane (FL2), 5.4% block (FT3) | not measured on L6-15 |
| Floorplan | block about 2:1, lanes about 1.2:1, two rows of four, channels at most 12 um | die 460.080 x 233.280 um, lane 105.840 x 90.720 um, 10.8 um channels, spine 47.52 um (C3) | the same outlines (FL2, FT3) | die 343.440 x 263.520 um, three columns, 10.8 um channels, spine 77.76 um (L6-14) |
| Utilization | 52% in the lanes | 52.6% (E2) | 52.0% (FL2) | the kit-update lane's 52.6% (E2) |
| Pins | scratchpad ports north in order, AXI4-Lite and clock south | the kit-update top's pins and order (C3, sign-off `frozen`) | the same (FT3) | the committed six-lane pin order, placed by the flow (L6-14); the floorplan check was not run |
| Layers | lanes to M5, top to M7, M8 and M9 for power | sign-off routing limits met (E2, C3) | sign-off routing limits met (FL2, FT3) | not run on L6-15 |
| Static IR drop | 3% a rail, 0.5% lane and 2.5% top | 0.21% (E2), 1.85% VDD and 1.90% VSS (C3) | 0.23% (FL2), 2.04% VDD and 2.09% VSS (FT3) | not run on L6-15 |
| Power, workload (estimate) | 4 mW a bank, 2 mW a table | 35.4 mW lane (E2), 297.8 mW block (C3) | 38.8 mW lane (FL2), 327.7 mW block (FT3) | not run on L6-15 |
| Throughput, spill and fetch | 128 raw bits a lane a cycle | 1024 bits a cycle each way at 8 lanes in every run of back-to-back tiles of 1, 2, 3, 4 and 8 beats, fetched in spill order and in reverse, and over the whole run (`workload` run in the simulator, commit a23b2c1); sign-off goals met (C3) | the same RTL and bench, goals met (FT3) | spill 819, 780, 780, 780 and 771 bits a cycle for tiles of 1, 2, 3, 4 and 8 beats, fetch 780, 771, 774, 771 and 768 in spill order and the same in reverse, 770 and 768 over the whole run (`workload` run at six lanes in the simulator, commit a23b2c1) |
| Fetch latency | at most 12 cycles | 11 (bench, every run) | 11, the same RTL cycle for cycle | 12 at worst (`stalls,seed=2` and `lanes6-latency`) |
| Cells | 224,000 estimated, ceiling 52,000 lane and 32,000 top | 13,917 lane (E2), 41,942 top synthesized (C3), sign-off `size` (at most 48,000 at the top), 222,958 placed with the lanes (`checks-clear`) | 13,932 lane (FL2), 42,222 top (FT3), sign-off `size` | 55,294 top synthesized (L6-14) |
| Kit update | no banned cell, same limits, outlines and pins unchanged | 0 banned (E2, C3), the kit-update lane in all eight places | 0 banned (FL2, FT3) | the kit-update lane in all six places (L6-14) |
| Scan and modes | function and shift, full scan, clock gating | 4 lane and 36 top chains shifted (E2, C3) | 4 lane and 36 top chains shifted (FL2, FT3) | not run on L6-15 |

The flat figures are from `checks-clear` and `checks-fast`, which time the
hierarchy flat in both modes at SS and FF. The core skew leaves out the
divider register, which is clocked from the trunk about 180 ps early as the
control clock's source (plan, Section 4.1). Figures that rest on the SRAM
macros use their typical-corner Liberty with a 10% derate and are estimates.
The history of each release, with every run, table and power breakdown, is in
[doc/release_notes.rst](doc/release_notes.rst), and release 1.4's runs are
recorded in [runs/queues/mends.rst](runs/queues/mends.rst).

## What is closed and what is open

Closed: the specification, interface datasheet and protocol models, the RTL
with the payload clear and the queue and order mends, the testbench
(thirteen runs, twelve of them in sign-off), the lane at both grades, and
the 1.0 GHz block and the 1.1 GHz grade from the release RTL to signed-off
layout, release bars and hand-off.

Open:

- The six-lane derivative's release 1.4 top misses setup. The flow's routed
  database (L6-14) missed by 542.8 ps and the closing ECO's first five
  stages took it to -111.6 ps in the router's reading, -97.6 ps at
  sign-off, with hold -5.1 ps at the scratchpad inputs (L6-15). The worst
  paths run from the return aligner's answer read index to the output
  registers across the die, with the read index clocked about 95 ps after
  them. The ECO's port stage stops on `sp_ret_ready` to the output clock
  gates (-80.4 ps), a path it cannot move, so there is no final database,
  no whole sign-off run, hand-off or own checks of release 1.4 at six
  lanes. It stands in `signoff/pending`. No clock skew ECO can close it:
  the allocator's top-slot loop misses by about 100 ps on both sides of
  its register (`lanes6-launch-layers` on L6-15), and a middle region for
  the control units made global routing worse (L6-16). The loop, the
  answer queue's head and the return rotator's pointers need shortening in
  the RTL, or a floorplan that holds each of them together. Release 1.3's six-lane top (L6-13)
  is the last signed-off six-lane layout and carries the three faults that
  release 1.4 mends.
- Releasing fetches of back-to-back one-beat tiles run at about 780 bits a
  cycle at eight lanes and 712 at six, because each pop takes the lane's
  allocation table port ahead of the next hit (datasheet, Section 5). The
  workload run checks non-releasing fetches only.
- At seven lanes, a configuration that no product uses, back-to-back
  one-beat hits run at 885 bits a cycle against 896, and the workload run's
  seven-lane case fails.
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
- The top's tree reaches the lane clock pins at up to 346.2 ps (C3) and
  351.0 to 367.9 ps (FT3), past the plan's budget of 315 to 345 ps
  (plan, Section 4.1). The core flip-flops stay within the 595 ps and
  100 ps limits.
- The grade's critical path, `sp_ret_ready` to the output clock gate
  enables, has +11.4 ps at sign-off and -3.4 ps in the router's own reading
  (FT3).
- Release 1.1's top ECO scripts (`tools/clear_eco.mk`, and `insert.tcl`,
  `cut_inputs.py` and `report_paths.tcl` in `flow/clear/`), which the new
  1.0 GHz layout no longer needs, stay in the tree outside the build and
  CI, and run at commit 0101782.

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
| `make signoff` | every level from a clean checkout to GDS: the base levels and the kit-update ECO, on which the products stand, and the three products' tops, sign-off with `--record` on the five product configurations (both lanes and the three tops), the own checks |
| `make release` | sign-off's release bars on the kit-update lane, the 1.0 GHz top, both levels of the grade and the six-lane top |
| `make handoff`, `make handoff-fast`, `make handoff-lanes6` | hand-off views of the 1.0 GHz block, of the grade and of the six-lane derivative (`make handoff-eco` for release 1.0.1) |
| `make clear-top`, `make fast`, `make lanes6` | the 1.0 GHz top, the 1.1 GHz grade and the six-lane top to GDS (`make eco` for the kit-update ECO of both base levels) |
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
