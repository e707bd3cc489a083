# Dalian-CKB

Dalian-CKB is the activation checkpoint buffer of one tensor core: it takes
1024-bit beats of BF16 activations from the scratchpad, codes every group of
eight values without loss, stores the coded stream in eight lane partitions
of four SRAM banks each, and returns each tile bit-exact for the backward
pass. It is hardened on ASAP7 at 1.0 GHz at the SS corner as one lane
partition (`ckb_lane`, placed eight times) and a top level (`ckb_top`) in a
spine between two rows of four lanes, with 40 SRAM macros.

![Routed top level: eight lanes around the spine](doc/images/ckb_top_routed.png)

Both levels are signed off: the whole runs `signoff run
signoff/ckb_lane.toml` and `signoff run signoff/ckb_top.toml` give SIGNOFF
PASS (28 and 30 checks) in function and shift mode, and the project's own
checks pass on the routed block. What stays open is listed at the end.

## Targets and results

The figures below come from the sources of commit ab7c4fe, built with
`make signoff` (both levels to GDS, sign-off of each, the own checks), and
the testbench; each row names its run. Sign-off figures are from the whole
runs `signoff run signoff/ckb_lane.toml` and `signoff run
signoff/ckb_top.toml`, with extracted parasitics and 5% OCV.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, spill and fetch | 128 bits a lane a cycle | 128 and 128 (1024 each at 8 lanes) | bench `workload`, sign-off goals |
| Spill beside a fetch | 128 bits a lane a cycle | 128 and 128 | bench `concurrent` |
| Fetch latency | at most 12 cycles | 11 | bench, all runs |
| Setup slack, SS, every mode | at least 0 | lane +119.5 ps, top +95.0 ps | sign-off `slack` |
| Hold slack, every corner and mode | at least 0 | lane +8.1 ps, top +7.6 ps | sign-off `slack` |
| Flat timing across the hierarchy | met in both modes, SS and FF | setup +87.8 ps, hold +6.6 ps | `make checks-timing-top` |
| Core clock insertion, flat, SS | at most 595 ps, skew 100 ps | 455.6 to 519.7 ps, skew 64.1 ps | `make checks-insertion-top` |
| Control clock insertion, flat, SS | at most 714 ps, skew 100 ps | 498.3 to 499.7 ps | `make checks-insertion-top` |
| Lane clock insertion | 150 to 210 ps | 150.1 to 175.5 ps, skew 24.8 ps | lane flow, lane sign-off |
| Static drop | 0.5% lane, 2.5% top | 0.21% lane, 1.96% VDD and 2.02% VSS top | sign-off `ir` |
| Power, workload | | 37.5 mW a lane, 318.8 mW the block | sign-off `power` (estimate: SRAM views) |
| Lane utilization, routed | 52% within 2 points | 52.1% | `make checks-utilization` |
| SLVT share | at most 32% of cells | 1.8% lane, 3.2% block | `make checks-vt-lane`, `checks-vt-top` |
| Scan shift through every chain | all chains | 4 lane chains, 36 top chains | `make checks-scan-lane`, `checks-scan-top` |
| Control outputs after reset, four-state | none unknown | 12 of 12 known | `make checks-reset` |
| DRC, LVS | none beyond a stock block's | 0 and pass at both levels | sign-off `drc`, `lvs` |
| Mutants caught | sign-off's bar | lane 26 of 30 (16 of 20 control); top 27 of 30 (20 of 20 control) | sign-off `mutants`; the top's at commit a458bae |
| Line and branch coverage | 90% | lane 100% and 100%; top 99.8% and 99.4% | sign-off `coverage`, CI |
| Cells | 52,000 lane, 32,000 top (1.5 times allowed) | 13,917 lane, 37,280 top, synthesized | sign-off `size` |
| Block outline | 2:1, channels at most 12 um | 460.080 x 233.280 um (1.97), 10.8 um | top floorplan |

The core skew leaves out the divider register, which the plan clocks from
the trunk about 200 ps early as the control clock's source; sign-off's own
skew figure for the top, 214 ps, counts it. Sign-off's DRC draws a sample of
windows (226 of the top's 1,128 and 36 of the lane's 110); the top's first
run found 24 spacing markers at a bank's pin edge in each lane, which the
lane's own sample had missed, and they are fixed (runs/top).

Figures that rest on the SRAM macros use their typical-corner Liberty with a
10% derate and are estimates.

## Outlines

The outlines below are those of the routed databases, from the 52%
utilization of the lane (standard cells, taps, tree and repair buffers over
the core area less the macros).

| Level | Die | Core | Macros | Standard cells |
|---|---|---|---|---|
| `ckb_lane` | 105.840 x 90.720 um (9,601.8 um2) | 101.520 x 86.400 um at (2.160, 2.160) | 3,160.1 um2 | 2,922.0 um2, 52.1% of 5,611.2 um2 |
| `ckb_top` | 460.080 x 233.280 um (107,327.5 um2) | 457.920 x 231.120 um at (1.080, 1.080) | 8 lanes | 11,250 um2 in the spine |

## RTL freeze

The RTL is frozen at commit 468923b, the last commit that changed `rtl/`;
every run above is of that RTL. A later RTL change needs a reason from a
report, a review finding or a failing test.

## What is closed and what is open

Closed: the specification and interface datasheet (`doc/`), the protocol
models (`make model`), the RTL of both levels (frozen), the testbench
(twelve runs, all passing), both levels from RTL to GDS with scan, clock
trees, routing, fill and views, the top's clock tree in one window with the
control domain aligned (runs/top), the top's supply grid to the bumps, and
the project's own checks on both levels.

Open, and listed in `signoff/pending` where a check covers it:

- A six-lane build fetches at 127.5 bits a lane a cycle, below 128 (design
  review S5, `make -f tools/sim.mk sim-lanes6`); the design is built at
  eight lanes.
- Mutants survive at both levels: four in the lane and three at the top
  (a table port's `!pop_request` stuck at 1, the control clock mux's test
  select stuck at 1, and a queue entry bit inverted); two of the top's are
  argued unreachable from the RTL, not proved. A fourth at the top, the
  reset age counter's bit 2 inverted, is caught since the bench checks that
  `ctrl_phase` stays low in a core reset (run of commit a458bae,
  `signoff run signoff/ckb_top.toml --only lock,design,bench,coverage,mutants`).
  The protocol model's bench cases 6 and 8 and the exact-cycle part of
  case 1 are not in the bench.
- rst_n also reaches the flip-flops behind the core reset through the
  synchronizers' test-mode bypass, which function mode holds off; synthesis
  merged the bypass into OA222 gates, so the crossing is listed with its
  reason (scheme "other") and not proved by sign-off.
- The lane clock pins are reached at 299 to 315 ps against the plan's 315
  to 345 ps, and the earliest lane flip-flop at 455.6 ps against the
  architecture's window of 460 to 560 ps; the limits (595 ps, 100 ps of
  skew) are met.
- Only the sampled DRC windows are checked (see above).
- The kit-update ECO (plan, Section 10) has not started. The lane's
  utilization (52.1%) leaves little room below the 54% edge for it.

## Building

The project needs the `signoff` command (the project's sign-off) and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with OpenROAD-flow-scripts and the ASAP7 kit installed.
`build/` may be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, checks the generated cases, runs
sign-off's lock, design, bench, coverage and mutants checks at both levels,
takes the lane through global placement with its floorplan check and
equivalence proof, and runs sign-off's early checks at both levels. `make
signoff` builds every level from a clean checkout to GDS, runs sign-off at
each and then the own checks (about 2 hours, most of it in the top's DRC and
port audit); `make help` lists the other targets.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation models of the SRAM macros and of the kit cells the RTL names |
| `tb/`, `tests/` | top-level testbench, generated and hand-written cases, unit benches |
| `model/` | Python reference model, case generator, Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/`, `tools/` | floorplan, grid, scan, placement, clock and routing scripts; tool rules |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | own checks beside sign-off, CI steps |
| `doc/` | plan, interface datasheet, design review, test plan, checks |
| `runs/` | records of the decisive runs |
