# Dalian-CKB

Dalian-CKB is the activation checkpoint buffer of one tensor core. It takes
1024-bit beats of BF16 activations from the scratchpad, codes every group of
eight values without loss, stores the coded stream in lane partitions of four
SRAM banks and one allocation table each, and returns each tile bit-exact for
the backward pass. It is hardened on ASAP7 at the SS corner as one lane
partition (`ckb_lane`, placed eight times) and a top level (`ckb_top`) in a
spine between two rows of four lanes, with 40 SRAM macros. There are three
products: the 1.0 GHz block (release 1.1), the 1.1 GHz grade (release 1.2) and
the six-lane derivative (release 1.3), signed off with one floorplan
target open (see what is open).

<img src="doc/images/ckb_top_eco_routed.png" width="500" alt="Routed 1.0 GHz top level: eight lanes around the spine">

The picture is the routed kit-update top. Release 1.1 adds 1,100 small cells
in its spine, with the outline, pins and lanes unchanged.

## Targets and results

The table gives the targets of the specification and the measured figures of
each product, each with its run ([runs/runs.rst](runs/runs.rst)). Release
1.1 is commit 353a545, and its figures were rebuilt unchanged from a clean checkout of
53ae9f5. Release 1.2 is commit 9eac587, and its figures come from runs FL1
and FT2 as rebuilt by `make signoff` from a clean checkout of 8ac911f. Every
sign-off run was made with `--record`, with extracted parasitics and 5% OCV.
Runs 9 and T9 are the base of commit 32566da (release 1.0), and E1 and TE1 its
kit-update ECO, which release 1.1 keeps in the lanes and under its top ECO
(TC1). Release 1.3's design and flow are commit 1781d9e, and later
commits change documents only. The six-lane figures come from run L6-13,
the closing ECO with its port stage on the routed database of run L6-10,
built by commit 1781d9e in the project's build folder and again by
`make signoff` from a clean checkout, with its whole sign-off run
(`--record`, SIGNOFF PASS), its release bars, its own checks and its
hand-off.

| Target | Specification | Release 1.1, 1.0 GHz | Release 1.2, 1.1 GHz grade | Release 1.3, six lanes |
|---|---|---|---|---|
| Sign-off, lane and top | SIGNOFF PASS | lane 29 checks (E1), top 31 (TC1), release bars 30 and 32 | lane 29 (FL1), top 31 (FT2), release bars 30 and 32 | top 31 checks, SIGNOFF PASS (L6-13, also from a clean checkout), release bars 32 (L6-13) |
| Clocks, SS 0.63 V 100 C | core 1.0 GHz, control clock divided by 2, shift 100 MHz | 1,000 ps, function and shift mode (TC1) | 909 ps, `clk_ctrl` 1,818 ps (FT2) | 1,000 ps on the updated kit (L6-12) |
| Setup, uncertainty 30 ps | no negative slack in any mode | lane +113.7 ps (E1), top +87.6 ps (TC1), flat +77.6 ps (TC1) | lane +76.3 ps (FL1), top +34.6 ps (FT2), flat +33.9 ps (FT2) | top +13.4 ps, flat +0.5 ps (L6-13) |
| Hold, uncertainty 10 ps, met at FF | no negative slack at any corner | lane +8.0 ps (E1), top +7.9 ps (TC1), flat +8.3 ps (TC1) | lane +8.6 ps (FL1), top +7.5 ps (FT2), flat +4.9 ps (FT2) | top +1.9 ps, flat +2.7 ps (L6-13) |
| Port budgets | 450 ps scratchpad, 1,000 ps AXI4-Lite, port register skew 50 ps (45 ps at 909 ps) | met, return outputs +111.0 ps (TC1), skew lane 16.3 ps (E1), top 12.5 ps (TC1) | met, reset inputs +676.5 ps (FT2), skew lane 12.6 ps (FL1), top 10.7 ps (FT2) | met at sign-off and flat, outputs +66.8 ps at SS; skew 23.4 ps (L6-13) |
| Clock insertion and skew, flat | core 595 ps, control 714 ps, skew 100 ps | core 478.6 to 544.0 ps, skew 65.4 ps, control 531.7 to 533.3 ps (TC1) | core 478.1 to 539.7 ps, skew 61.5 ps, control 543.1 to 544.6 ps (FT2) | core 466.1 to 539.3 ps, skew 73.2 ps, control 600.7 to 602.3 ps (L6-13), lane pins 317.3 to 322.3 ps (L6-10) |
| Vt mix | SLVT at most 32% of cells | 1.8% lane (E1), 2.3% block (TC1) | 2.3% lane (FL1), 5.4% block (FT2) | 13.3% block (L6-13, `checks-lanes6`) |
| Floorplan | block about 2:1, lanes about 1.2:1, two rows of four, channels at most 12 um | die 460.080 x 233.280 um, lane 105.840 x 90.720 um, 10.8 um channels (TE1, frozen in TC1) | outlines of release 1.1 at both levels, routed lane floorplan check pass (FL1) | die 343.440 x 263.520 um (90,503 um2, 84.3% of eight lanes), 1.30:1, three columns of the kit-update lane, 10.8 um channels; spine 53.6% of its band (55.1% of its rows) against the plan's 55 to 65%, open (L6-13) |
| Utilization | 52% in the lanes | 52.6% (E1) | 52.0%, 2,917 um2 with taps (FL1) | the kit-update lane's 52.6% (E1) |
| Pins | scratchpad ports north in order, AXI4-Lite and clock south | unchanged against the kit-update top (TC1, sign-off `frozen`) | those of the kit-update databases at both levels (FL1, FT2) | scratchpad pins north in order on M7, the rest south (L6-13, `checks-lanes6` floorplan check, sign-off `frozen` against L6-10) |
| Layers | lanes to M5, top to M7, M8 and M9 for power | sign-off routing limits met (E1, TC1) | sign-off routing limits met (FL1, FT2) | sign-off routing limits met (L6-13) |
| Static IR drop | 3% a rail, 0.5% lane and 2.5% top | 0.21% (E1), 1.97% VDD and 2.02% VSS (TC1) | 0.23% (FL1), 2.16% VDD and 2.22% VSS (FT2) | 1.87% VDD and 2.04% VSS top (L6-13), 0.21% lane (E1) |
| Power, workload (estimate) | 4 mW a bank, 2 mW a table | 37.6 mW lane (E1), 319.7 mW block (TC1), 204.3 mW at the specification's SRAM figures | 41.2 mW lane (FL1), 351.9 mW block (FT2), 225.4 mW at those figures | 254.8 mW block (L6-13), 168.3 mW at the specification's SRAM figures |
| Throughput, spill and fetch | 128 raw bits a lane a cycle | 128 and 128, 1024 each at 8 lanes (bench `workload`, T9), sign-off goal met (TC1) | same RTL and bench, sign-off goal met (FT2) | 770 and 768 bits a cycle at 6 lanes, no lost cycle (`lanes6-sim`, sign-off bench and goals, L6-13) |
| Fetch latency | at most 12 cycles | 11 (bench, every run) | 11, the same RTL cycle for cycle (FT2) | 12 at worst, both start-lane groups at 132 bits (`stalls,seed=2` and `lanes6-latency`) |
| Cells | 224,000 estimated, ceiling 52,000 lane and 32,000 top | 13,917 lane (9), 37,501 top (T9) synthesized, 1,100 added (TC1) | within the ceiling, sign-off `size` (FL1, FT2) | 52,647 synthesized with the lanes (L6-13), ceiling 90,000 |
| Kit update | no banned cell, same limits, outlines and pins unchanged | 0 banned (E1, TE1), outline, pins and abstract of the base, one ECO lane in all eight places | built on the updated kit, 0 banned in DEF and netlist (FL1, FT2), LEFs byte-identical to release 1.1's | built on the updated kit with the kit-update lane in all six places, 0 banned (L6-13) |
| Scan and modes | function and shift, full scan, clock gating | 4 lane and 36 top chains shifted (E1, TC1) | 4 lane and 36 top chains (FL1, FT2) | 28 top chains shifted (L6-13, `checks-lanes6`) |

The flat figures are from `checks-clear`, `checks-fast` and `checks-lanes6`, which time the
hierarchy flat in both modes at SS and FF. The core skew leaves out the
divider register, which is clocked from the trunk about 180 ps early as the
control clock's source (plan, Section 4.1). Figures that rest on the SRAM
macros use their typical-corner Liberty with a 10% derate and are estimates.
The history of each release, with every run, table and power breakdown, is in
[doc/release_notes.rst](doc/release_notes.rst).

## What is closed and what is open

Closed: the specification, interface datasheet and protocol models, the RTL,
the testbench (thirteen runs, twelve of them in sign-off), both levels from
RTL to GDS with the kit-update ECO, release 1.1's return payload clear from
patch to signed-off layout, the 1.1 GHz grade of both levels from
synthesis to signed-off layout and hand-off, and the six-lane derivative
from its RTL copy to signed-off layout and hand-off.

Open:

- Mutants survive, four of 30 and four of 20 control in the lane's draw and
  three of 30 at the top. None changes a port in a way the specification
  fixes, and they stay listed as misses.
- The lane's allocation table stores a tag field that no logic reads. The RTL
  is frozen, so it is left as is.
- DRC is checked on sampled windows only, 89 of the lane's 110 and 506 of the
  top's 1,128 over every draw, with no judged marker.
- In shift mode OpenSTA 3.1 drops the arc of every clock gate with its test
  enable held at 1, so the hand-off read-back leaves 4,026 lane and 17,160
  top endpoints unclocked at both grades.
- The 1.1 GHz grade's mutants and coverage are release 1.1's, and its DRC is
  sign-off's sampled windows only.
- The grade's critical path, `sp_ret_ready` to the eight output clock gate
  enables, has +34.6 ps at sign-off and +1.9 ps on placement estimates.
- Release 1.3, the six-lane derivative, misses one floorplan target: the
  spine's density is 53.6% of its band (55.1% of its rows) against the
  plan's 55 to 65%, at the spine height that the crossings need (a shorter
  spine failed global routing). The flow's best routed database, run
  L6-10, missed setup by 324.8 ps after three different attempts; a
  closing ECO on it (runs record "Six-lane top: closing ECO") met
  sign-off (run L6-12) and, with its port stage, the project's flat timing
  against the hierarchy's mean clock arrival (run L6-13). The density item
  stands in `signoff/pending`.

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
| `make signoff` | every level from a clean checkout to GDS, both ECOs, the 1.1 GHz grade and the six-lane top, sign-off with `--record` on all eight configurations, the own checks |
| `make release` | sign-off's release bars on the ECO lane, the release 1.1 top, both levels of the grade and the six-lane top |
| `make handoff`, `make handoff-fast`, `make handoff-lanes6` | hand-off views of release 1.1, of the grade and of the six-lane derivative (`make handoff-eco` for release 1.0.1) |
| `make eco`, `make fast`, `make lanes6` | kit-update ECO of both levels, the 1.1 GHz grade to GDS, the six-lane top to GDS |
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
