# Dalian-CKB

Dalian-CKB is the activation checkpoint buffer of one tensor core. It takes
1024-bit beats of BF16 activations from the scratchpad, codes every group of
eight values without loss, stores the coded stream in lane partitions of four
SRAM banks and one allocation table each, and returns each tile bit-exact for
the backward pass. It is hardened on ASAP7 at the SS corner as one lane
partition (`ckb_lane`, placed eight times) and a top level (`ckb_top`) in a
spine between two rows of four lanes, with 40 SRAM macros. There are three
products at release 1.8, in which a lane's pop takes its allocation table
ahead of the fetch reads while a later tile's groups wait behind it, so a
tile spilled behind a pop no longer waits for a run of hits: the 1.0 GHz
block, the 1.1 GHz grade and the six-lane derivative. Sign-off gives SIGNOFF PASS on both lanes (runs CL2 and FL5), the 1.0 GHz top (C7) and the six-lane top (L6-28). The grade's top (FT7) fails one item of the clock check, its divider register's clock slew (see what is open). The project's own checks pass on all three tops.

<img src="doc/images/ckb_top_clear_routed.png" width="500" alt="Routed 1.0 GHz top level: eight lanes around the spine">

The picture is the routed 1.0 GHz top of release 1.8 (run C7), drawn by
`make clear-top-routed-image` from its final DEF.

## Targets and results

The table gives the targets of the specification and the measured figures of
each product, each with its run ([runs/runs.rst](runs/runs.rst)), all with
extracted parasitics and 5% OCV. The whole sign-off runs were made with
`--record`, whose figures are in [runs/signoff.csv](runs/signoff.csv).
Release 1.8 laid out both grades' lanes and the 1.0 GHz and 1.1 GHz tops
again from the patched RTL, the grade's top with a closing threshold swap,
and took the six-lane top of release 1.7 onto the mended lane by its
closing ECO. The builds and sign-off runs were made in one build folder at
commits 2433c65 (lanes and C7), a4b3b36 (FT7's swap) and 74fd625 (the
six-lane top's synthesis against release 1.7's lane), and the records at
5224d82 and, for L6-28, the commit after it. `make -f tools/lanes6.mk
lanes6` in a new checkout of 74fd625 gave L6-28's database byte for byte.
`make handoff` and `make handoff-lanes6` wrote clean hand-offs at 5224d82.

| Target | Specification | 1.0 GHz block | 1.1 GHz grade | Six lanes |
|---|---|---|---|---|
| Sign-off, lane and top | SIGNOFF PASS | lane 29 groups (CL2), top 31 groups (C7) | lane 29 (FL5), top 30 of 31 groups, clocks failed on the divider clock slew (FT7) | top 31 groups (L6-28), the 1.0 GHz lane's sign-off (CL2) |
| Clocks, SS 0.63 V 100 C | core 1.0 GHz, control clock divided by 2, shift 100 MHz | 1,000 ps, function and shift mode (C7) | 909 ps, `clk_ctrl` 1,818 ps (FT7) | 1,000 ps on the updated kit (L6-28) |
| Setup, uncertainty 30 ps | no negative slack in any mode | lane +114.4 ps (CL2), top +59.9 ps (C7), flat +46.1 ps (C7) | lane +67.3 ps (FL5), top +17.0 ps (FT7), flat +8.3 ps (FT7) | top +2.6 ps (L6-28), flat +7.0 ps |
| Hold, uncertainty 10 ps, met at FF | no negative slack at any corner | lane +5.4 ps (CL2), top +8.6 ps (C7), flat +5.4 ps in both modes (C7) | lane +5.7 ps (FL5), top +8.1 ps (FT7), flat +6.2 ps in both modes (FT7) | top +3.4 ps (L6-28), flat +3.1 ps in both modes |
| Port budgets | 450 ps scratchpad, 1,000 ps AXI4-Lite, port register skew 50 ps (45 ps at 909 ps) | met, worst output +126.3 ps, skew lane 13.8 ps (CL2), top 13.8 ps (C7) | met, worst output +134.1 ps, skew lane 6.0 ps (FL5), top 18.2 ps (FT7) | met, worst output +91.2 ps, skew top 18.4 ps (L6-28) |
| Clock insertion and skew, flat | core 595 ps, control 714 ps, skew 100 ps | core 480.7 to 565.9 ps, skew 85.2 ps, control 526.3 to 528.3 ps (C7) | core 484.3 to 565.4 ps, skew 81.2 ps, control 508.4 to 512.6 ps (FT7) | core 451.9 to 548.8 ps, skew 97.0 ps, control 618.9 to 622.1 ps (L6-28) |
| Vt mix | SLVT at most 32% of cells | 1.4% lane (CL2), 4.0% block (C7) | 1.5% lane (FL5), 5.4% block (FT7) | 8.6% block (L6-28) |
| Floorplan | block about 2:1, lanes about 1.2:1, two rows of four, channels at most 12 um | die 460.080 x 233.280 um, lane 105.840 x 90.720 um, 10.8 um channels, spine 47.52 um (C7) | the same outlines (FL5, FT7) | die 343.440 x 263.520 um, three columns, 10.8 um channels, spine 77.76 um, spine density 55.4% (L6-28, `checks-lanes6`) |
| Utilization | 52% in the lanes | 51.9% (CL2) | 51.6% (FL5) | the 1.0 GHz lane's 51.9% (CL2) |
| Pins | scratchpad ports north in order, AXI4-Lite and clock south | the kit-update top's pins and order (C7, sign-off `frozen`); the lane keeps the kit-update lane's (CL2, `frozen`) | the same (FL5, FT7) | the committed six-lane pin order, 2,106 pins north and 168 south on M7 (L6-28, `checks-lanes6`) |
| Layers | lanes to M5, top to M7, M8 and M9 for power | sign-off routing limits met (CL2, C7) | sign-off routing limits met (FL5, FT7) | sign-off routing limits met (L6-28) |
| Static IR drop | 3% a rail, 0.5% lane and 2.5% top | 0.21% (CL2), 1.84% VDD and 1.88% VSS (C7) | 0.23% (FL5), 2.02% VDD and 2.07% VSS (FT7) | 1.74% VDD and 1.90% VSS (L6-28) |
| Power, workload (estimate) | 4 mW a bank, 2 mW a table | 35.06 mW lane (CL2), 294.49 mW block (C7) | 38.52 mW lane (FL5), 323.89 mW block (FT7) | 229.49 mW block (L6-28) |
| Throughput, spill and fetch | 128 raw bits a lane a cycle | 1024 bits a cycle each way at 8 lanes in every run of 32 back-to-back tiles of 1, 2, 3, 4 and 8 beats, fetched in spill order, in reverse, and in reverse with release, in the runs of 32 hits after pauses of 12 to 64 cycles behind 32 releasing ones, and over the whole run (`workload` run in the simulator, commit 2433c65); a tile spilled behind a pop during 300 hits ends 16 cycles after its beat (`pop_spill`); sign-off goals met (C7) | the same RTL and bench, goals met (FT7) | spill 819, 780, 780, 780 and 771 bits a cycle for tiles of 1, 2, 3, 4 and 8 beats, fetch 780, 771, 774, 771 and 768 in spill order, the same in reverse and the same in reverse with release, 780 after every pause, 770 and 768 over the whole run (`workload` run at six lanes in the simulator, commit 2433c65); `pop_spill` 19 cycles |
| Fetch latency | at most 12 cycles | 11 (bench, every run) | 11, the same RTL cycle for cycle | 12 at worst (`stalls,seed=2` and `lanes6-latency`) |
| Cells | 224,000 estimated, ceiling 52,000 lane and 32,000 top | 14,006 lane (CL2), 42,288 top synthesized (C7), sign-off `size` (at most 48,000 at the top), 219,325 placed with the lanes (`checks-clear`) | 14,023 lane (FL5), 42,300 top (FT7), sign-off `size` | 55,672 top synthesized (L6-28, sign-off `size`) |
| Kit update | no banned cell, same limits, outlines and pins unchanged | 0 banned (CL2, C7), the new lane in all eight places | 0 banned (FL5, FT7) | 0 banned, the 1.0 GHz lane in all six places (L6-28, `checks-lanes6`) |
| Scan and modes | function and shift, full scan, clock gating | 4 lane and 36 top chains shifted (CL2, C7) | 4 lane and 36 top chains shifted (FL5, FT7) | 28 top chains shifted, 24 of them through the lanes (L6-28, `checks-lanes6`) |

The flat figures are from `checks-clear`, `checks-fast` and `checks-lanes6`,
which time the hierarchy flat in both modes at SS and FF. The core skew leaves out the
divider register, which is clocked from the trunk about 180 ps early as the
control clock's source (plan, Section 4.1). Figures that rest on the SRAM
macros use their typical-corner Liberty with a 10% derate and are estimates.
The history of each release, with every run, table and power breakdown, is in
[doc/release_notes.rst](doc/release_notes.rst). Release 1.8's runs are
recorded in [runs/pops/pop_ahead.rst](runs/pops/pop_ahead.rst), release
1.7's in [runs/pops/pop_yield.rst](runs/pops/pop_yield.rst) and release
1.6's in [runs/lanes6/selects.rst](runs/lanes6/selects.rst).

## What is closed and what is open

Closed: the specification, interface datasheet and protocol models, the RTL
with the payload clear, the queue and order mends, the pop wait, the rotated
selects, the lane tables' fetch-first grant and the pop-ahead grant, the
testbench (fourteen runs, twelve of them in sign-off, with the `pop_spill`
run at both lane counts) and the six-lane lockstep bench, the lanes of both grades, the 1.0 GHz top and
the six-lane top from the release RTL to signed-off layout, own checks and
hand-off (`make handoff` and `make handoff-lanes6` at commit 5224d82), and
the grade's top to layout and own checks.

Open:

- The grade's top (FT7) fails sign-off's clock check: the divider
  register's clock pin has 77.8 ps of slew at TT against 60 ps, in both
  modes. The grade's tree hung the divider on a trunk output far from it;
  the 1.0 GHz top holds it within 80 um (`TOP_DIVIDER_REACH`), the grade's
  settings set no reach, and FT6 of release 1.7 passed without one. The
  grade's top with that reach, or with the six-lane ECO's divider repeater,
  was not laid out in this session, since its sign-off run would not have
  ended in it. Its other 30 groups and `checks-fast` pass, and its
  hand-off was not written again.
- `make signoff` was not run as one call for releases 1.5 to 1.8. Its steps
  take about eleven hours one after another, more than a working session
  here. For release 1.8 the steps that the mend changes were run side by
  side in one build folder (runs record "A pop with a tile behind it reads
  first", Section 7); the base levels and the kit-update ECO, which the
  mend does not change, were not built again.
- Laid out from synthesis against the mended lane, the six-lane top fails
  global routing (L6-27).
- A new tile behind more due pops than the lanes' write streams can take
  (nine at eight lanes) waits, during a run of one-beat hits at eight
  lanes, until the run pauses. A probe, not kept, gave such a tile's status
  311 cycles after its beat with ten pops ahead of it.
- The release bars were not run for release 1.8. At release 1.7 the
  grade's top and the six-lane top passed theirs, and the 1.0 GHz top's run
  did not end.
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
  three of 30 at the eight-lane tops (C7, FT7) and three of 30 and one of 20 control at the six-lane top (L6-28) at the top. None changes a port in a way the specification
  fixes, and they stay listed as misses.
- The lane's allocation table stores a tag field that no logic reads. The RTL
  is frozen, so it is left as is.
- DRC is checked on sampled windows only, 36 of the lane's 110 and 226 of the 1.0 GHz and 1.1 GHz tops' 1,128 in each run, with no
  judged marker.
- In shift mode OpenSTA 3.1 drops the arc of every clock gate with its test
  enable held at 1, so the hand-off read-back leaves the registers behind
  clock gates unclocked.
- The six-lane tree reaches the lane clock pins at 305.8 to 315.2 ps
  (L6-25's tree, which L6-28 keeps), short of the plan's budget of 315 to
  345 ps (plan, Section 4.1). The core flip-flops stay within the 595 ps
  and 100 ps limits. The 1.0 GHz top reaches them at 330.5 to 340.3 ps (C7)
  and the grade's at 333.1 to 342.7 ps (FT7).
- That the block never reads idle while the pop wait holds a pop rests on a
  probe of the fourteen bench runs at both lane counts at release 1.7,
  which the bench does not keep.
- The lockstep bench compares ports only. Inside the spill rotator the
  entries load through their open clock gates in reset cycles with the new
  select, which differs from the old one's there while `wr_valid` is low.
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
