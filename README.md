# Dalian-CKB

Dalian-CKB is the activation checkpoint buffer of one tensor core. It takes
1024-bit beats of BF16 activations from the scratchpad, codes every group of
eight values without loss, stores the coded stream in lane partitions of four
SRAM banks and one allocation table each, and returns each tile bit-exact for
the backward pass. It is hardened on ASAP7 at the SS corner as one lane
partition (`ckb_lane`, placed eight times) and a top level (`ckb_top`) in a
spine between two rows of four lanes, with 40 SRAM macros. There are three
products: the 1.0 GHz block and the 1.1 GHz grade at release 1.5, which
makes a due pop wait out a run of hits so that releasing hits stream, both
signed off, and the six-lane derivative at release 1.6, which also registers
the controls of its rotators' wide selects. The six-lane top meets setup and
hold at 1.0 GHz, but its clock check fails on the divider's slew (see what
is open).

<img src="doc/images/ckb_top_clear_routed.png" width="500" alt="Routed 1.0 GHz top level: eight lanes around the spine">

The picture is the routed 1.0 GHz top of release 1.5 (run C5), drawn by
`make clear-top-routed-image` from its final DEF.

## Targets and results

The table gives the targets of the specification and the measured figures of
each product, each with its run ([runs/runs.rst](runs/runs.rst)). Every
sign-off run was made with `--record`, with extracted parasitics and 5% OCV.
Release 1.5's eight-lane tops were laid out anew from the patched RTL, and
the lanes are the layouts of runs E1 and FL1, signed off again with the
release 1.5 bench (E3 and FL3). The eight-lane figures come from the
project's build folder: FT4 from commit b28c5e5 with the port stage of
c377a2a, C5 from commit 8e1265a, and E3 and FL3 from b28c5e5. The patch of
release 1.6 changes none of their netlists, and rebuilt from the floorplan
at commit 3e5e968 the 1.0 GHz top and the grade's lane and top gave the
same DEF, netlist, parasitics and GDS (dates aside). The six-lane figures
(L6-21 and L6-22) come from commit 837bea8, built in a second checkout's
build folder, with the sign-off run and hand-off at d5ed579; rebuilt in the
project's build folder at f6b4aea, L6-22 came out with the same netlist,
parasitics and GDS (dates aside). The hand-offs
of both eight-lane products were written from a clean checkout of 857f219.

| Target | Specification | 1.0 GHz block | 1.1 GHz grade | Six lanes |
|---|---|---|---|---|
| Sign-off, lane and top | SIGNOFF PASS | lane 29 checks (E3), top 31 (C5), release bars 30 and 32 | lane 29 (FL3), top 31 (FT4), release bars 30 and 32 | not signed off: 30 of 31 groups passed, the clock check failed on 62.4 ps of slew at TT at the divider (L6-22); release bars not run |
| Clocks, SS 0.63 V 100 C | core 1.0 GHz, control clock divided by 2, shift 100 MHz | 1,000 ps, function and shift mode (C5) | 909 ps, `clk_ctrl` 1,818 ps (FT4) | 1,000 ps on the updated kit (L6-22) |
| Setup, uncertainty 30 ps | no negative slack in any mode | lane +113.7 ps (E3), top +71.2 ps (C5), flat +57.2 ps (C5) | lane +76.3 ps (FL3), top +5.6 ps (FT4), flat +11.1 ps (FT4) | top +13.6 ps (L6-22), flat +8.2 ps |
| Hold, uncertainty 10 ps, met at FF | no negative slack at any corner | lane +8.0 ps (E3), top +8.6 ps (C5), flat +8.3 ps (C5) | lane +8.6 ps (FL3), top +7.0 ps (FT4), flat +7.0 ps (FT4) | top +2.5 ps (L6-22), flat +2.9 ps |
| Port budgets | 450 ps scratchpad, 1,000 ps AXI4-Lite, port register skew 50 ps (45 ps at 909 ps) | met, worst output +141.6 ps, skew lane 16.3 ps (E3), top 12.8 ps (C5) | met, worst output +123.4 ps, skew lane 12.6 ps (FL3), top 23.1 ps (FT4) | met, worst output +71.3 ps, skew top 20.6 ps (L6-22) |
| Clock insertion and skew, flat | core 595 ps, control 714 ps, skew 100 ps | core 484.0 to 547.9 ps, skew 63.9 ps, control 538.3 to 539.5 ps (C5) | core 483.7 to 558.5 ps, skew 74.8 ps, control 543.8 to 545.2 ps (FT4) | core 463.9 to 541.4 ps, skew 77.4 ps, control 546.7 to 548.5 ps (L6-22) |
| Vt mix | SLVT at most 32% of cells | 1.8% lane (E3), 3.8% block (C5) | 2.3% lane (FL3), 5.7% block (FT4) | 9.1% block (L6-22) |
| Floorplan | block about 2:1, lanes about 1.2:1, two rows of four, channels at most 12 um | die 460.080 x 233.280 um, lane 105.840 x 90.720 um, 10.8 um channels, spine 47.52 um (C5) | the same outlines (FL3, FT4) | die 343.440 x 263.520 um, three columns, 10.8 um channels, spine 77.76 um, spine density 56.1% (L6-22, `checks-lanes6`) |
| Utilization | 52% in the lanes | 52.6% (E3) | 52.0% (FL3) | the kit-update lane's 52.6% (E3) |
| Pins | scratchpad ports north in order, AXI4-Lite and clock south | the kit-update top's pins and order (C5, sign-off `frozen`) | the same (FT4) | the committed six-lane pin order, 2,106 pins north and 168 south on M7 (L6-22, `checks-lanes6`) |
| Layers | lanes to M5, top to M7, M8 and M9 for power | sign-off routing limits met (E3, C5) | sign-off routing limits met (FL3, FT4) | sign-off routing limits met (L6-22) |
| Static IR drop | 3% a rail, 0.5% lane and 2.5% top | 0.21% (E3), 1.85% VDD and 1.90% VSS (C5) | 0.23% (FL3), 2.03% VDD and 2.09% VSS (FT4) | 1.75% VDD and 1.91% VSS (L6-22) |
| Power, workload (estimate) | 4 mW a bank, 2 mW a table | 35.4 mW lane (E3), 297.9 mW block (C5) | 38.8 mW lane (FL3), 327.4 mW block (FT4) | 232.8 mW block (L6-22) |
| Throughput, spill and fetch | 128 raw bits a lane a cycle | 1024 bits a cycle each way at 8 lanes in every run of 32 back-to-back tiles of 1, 2, 3, 4 and 8 beats, fetched in spill order, in reverse, and in reverse with release, and over the whole run (`workload` run in the simulator, commit 5466400); sign-off goals met (C5) | the same RTL and bench, goals met (FT4) | spill 819, 780, 780, 780 and 771 bits a cycle for tiles of 1, 2, 3, 4 and 8 beats, fetch 780, 771, 774, 771 and 768 in spill order, the same in reverse and the same in reverse with release, 770 and 768 over the whole run (`workload` run at six lanes in the simulator, commit 5466400) |
| Fetch latency | at most 12 cycles | 11 (bench, every run) | 11, the same RTL cycle for cycle | 12 at worst (`stalls,seed=2` and `lanes6-latency`) |
| Cells | 224,000 estimated, ceiling 52,000 lane and 32,000 top | 13,917 lane (E3), 41,915 top synthesized (C5), sign-off `size` (at most 48,000 at the top), 225,584 placed with the lanes (`checks-clear`) | 13,932 lane (FL3), 42,110 top (FT4), sign-off `size` | 56,043 top synthesized (L6-22, sign-off `size`) |
| Kit update | no banned cell, same limits, outlines and pins unchanged | 0 banned (E3, C5), the kit-update lane in all eight places | 0 banned (FL3, FT4) | 0 banned, the kit-update lane in all six places (L6-22, `checks-lanes6`) |
| Scan and modes | function and shift, full scan, clock gating | 4 lane and 36 top chains shifted (E3, C5) | 4 lane and 36 top chains shifted (FL3, FT4) | 28 top chains shifted, 24 of them through the lanes (L6-22, `checks-lanes6`) |

The flat figures are from `checks-clear`, `checks-fast` and `checks-lanes6`,
which time the hierarchy flat in both modes at SS and FF. The core skew leaves out the
divider register, which is clocked from the trunk about 180 ps early as the
control clock's source (plan, Section 4.1). Figures that rest on the SRAM
macros use their typical-corner Liberty with a 10% derate and are estimates.
The history of each release, with every run, table and power breakdown, is in
[doc/release_notes.rst](doc/release_notes.rst). Release 1.5's runs are
recorded in [runs/pops/pop_wait.rst](runs/pops/pop_wait.rst) and release
1.6's in [runs/lanes6/selects.rst](runs/lanes6/selects.rst).

## What is closed and what is open

Closed: the specification, interface datasheet and protocol models, the RTL
with the payload clear, the queue and order mends, the pop wait and the
rotated selects, the testbench (thirteen runs, twelve of them in sign-off)
and the six-lane lockstep bench, the lane at both grades, and the 1.0 GHz
block and the 1.1 GHz grade from the release RTL to signed-off layout,
release bars and hand-off.

Open:

- The six-lane top is not signed off. Its layout of release 1.6 (L6-22)
  meets setup (+13.6 ps) and hold (+2.5 ps) and passes 30 of sign-off's 31
  groups and every own check, but the clock check finds 62.4 ps of slew at
  TT at the divider's clock pin, against 60 ps: the tree hung the divider
  on a trunk output 111.5 um away. The 1.0 GHz top's cure, a divider reach
  of 80 um, gave a slower layout here that missed setup by 66.8 ps after
  the closing ECO's fifth stage (L6-23 and L6-24), so L6-22 stays the best
  routed database. Its hand-off was written (commit d5ed579), and its
  release bars were not run. Both stand in `signoff/pending`.
- At seven lanes, a configuration that no product uses, back-to-back
  one-beat hits run at 885 bits a cycle against 896, releasing ones at 744,
  and the workload run's seven-lane case fails.
- At six lanes the rate checks of the 2- and 3-beat runs would pass with
  one cycle lost, since 768 bits a cycle is then still reached.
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
- The grade's tree reaches the lane clock pins at 336.4 to 357.2 ps (FT4),
  past the plan's budget of 315 to 345 ps (plan, Section 4.1). The core
  flip-flops stay within the 595 ps and 100 ps limits. The 1.0 GHz top
  reaches them at 335.6 to 340.1 ps (C5).
- The grade's setup slack is +5.6 ps at sign-off and +4.9 ps in the
  router's own reading (FT4), and the six-lane top's hold slack is +2.5 ps
  at FF (L6-22).
- That the block never reads idle while the pop wait holds a pop rests on a
  probe of the fourteen bench runs at both lane counts, which the bench
  does not keep.
- The lockstep bench compares ports only. Inside the spill rotator the
  entries load through their open clock gates in reset cycles with the new
  select, which differs from the old one's there while `wr_valid` is low.
- `make signoff` was not run from a clean checkout for releases 1.5 and
  1.6.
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
| `make signoff` | every level from a clean checkout to GDS: the base levels and the kit-update ECO, on which the products stand, and the three products' tops, sign-off with `--record` on the five product configurations (both lanes and the three tops), the own checks and the six-lane lockstep bench |
| `make release` | sign-off's release bars on the kit-update lane, the 1.0 GHz top, both levels of the grade and the six-lane top |
| `make handoff`, `make handoff-fast`, `make handoff-lanes6` | hand-off views of the 1.0 GHz block, of the grade and of the six-lane derivative (`make handoff-eco` for release 1.0.1) |
| `make clear-top`, `make fast`, `make lanes6` | the 1.0 GHz top, the 1.1 GHz grade and the six-lane top to GDS (`make eco` for the kit-update ECO of both base levels) |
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
