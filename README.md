# Dalian-CKB

Dalian-CKB is the activation checkpoint buffer of one tensor core: it takes
1024-bit beats of BF16 activations from the scratchpad, codes every group of
eight values without loss, stores the coded stream in eight lane partitions
of four SRAM banks each, and returns each tile bit-exact for the backward
pass. It is hardened on ASAP7 at 1.0 GHz at the SS corner as one lane
partition (`ckb_lane`, placed eight times) and a top level (`ckb_top`) in a
spine between two rows of four lanes, with 40 SRAM macros.

![Placed top level: eight lanes around the spine](doc/images/ckb_top_placed.png)

The design is **not signed off**. The lane gives SIGNOFF PASS in a whole
sign-off run (runs/lane/signoff_pass.rst); the top is placed, and its clock
tree, routing and sign-off are open (see below).

## Targets and results

The figures below come from the sources of commit 43b899c (the layout
inputs are those of commit 468923b), built with
`make lane-final top-place checks-scan-lane checks-utilization` and the
testbench, except where a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, spill and fetch | 128 bits a lane a cycle | 128 and 128 (1024 each at 8 lanes) | bench `workload` |
| Spill beside a fetch | 128 bits a lane a cycle | 128 and 128 | bench `concurrent` |
| Fetch latency | at most 12 cycles | 11 | bench, all runs |
| Lane setup slack, SS, routed | at least 0 | +119.5 ps | lane sign-off |
| Lane hold slack, every corner | at least 0 | +8.1 ps | lane sign-off |
| Lane clock skew | at most 100 ps | 24.8 ps | lane sign-off |
| Top setup slack, SS, placed | at least -50 ps at placement | +104.1 ps | top flow, placement |
| Lane clock insertion | 150 to 210 ps, spread 60 ps | 150.1 to 175.5 ps | lane flow, slow corner |
| Core clock insertion, flat | at most 595 ps, skew 100 ps | open (108 ps skew at the first tree) | runs/top |
| Control clock insertion | at most 714 ps | open (463 ps at the first tree) | runs/top |
| Lane utilization, routed | 52% within 2 points | 52.1% | `make checks-utilization` |
| SLVT share | at most 32% of cells | 1.8% (lane), 1.2% (top, synthesized) | `make checks-vt-lane`, top synthesis |
| Lane power, workload | | 37.5 mW (estimate: SRAM at 4 and 2 mW) | lane sign-off |
| Lane static drop | 0.5% | 0.21% (estimate) | lane sign-off |
| Top static drop | 2.5% | open | |
| Lane DRC, LVS, router markers | none | 0, pass, 0 | lane sign-off |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS | `signoff run signoff/ckb_lane.toml` |
| Mutants caught, top | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | CI, commit 43b899c |
| Lane cells | 52,000 ceiling | 13,916 synthesized | lane synthesis |
| Top cells | 32,000 ceiling, 48,000 allowed | 37,278 synthesized | top synthesis |
| Block | 2:1, channels at most 12 um | 460.1 x 233.3 um (1.97), 10.8 um | top floorplan |

Figures that rest on the SRAM macros use their typical-corner Liberty with a
10% derate and are estimates.

## What is closed and what is open

Closed: the specification and interface datasheet (`doc/`), the protocol
models (`make model`), the RTL of both levels, the testbench (twelve runs,
all passing), the lane from RTL to GDS with its views, the top through
placement, and the project's own checks on the lane.

Open, each listed in `signoff/pending` with its figure:

- The top's clock tree missed the 100 ps skew window (108 ps) and global
  route overflowed after hold repair of the scan links; detailed routing,
  the top's GDS, its IR drop and its sign-off have not run.
- Flat insertion and flat timing across the hierarchy need the routed top.
- Sign-off's mutant draw passes at both levels, but four survivors remain at
  each. Two at the top are taken to be unreachable by reading the RTL, not
  by proof: a pop and a tile-end table write never meet at a lane's table
  port, and the table's tag field is never read. The protocol model's bench
  cases 6 and 8 and the exact-cycle part of case 1 are not in the bench.
- The lane's sign-off was run once; the lane's utilization (52.1%) leaves
  little room below the 54% edge for the kit-update ECO.
- A six-lane build fetches at 127.5 bits a lane a cycle, below 128 (design
  review S5); the design is built at eight lanes.
- RTL freeze is not declared, and coverage is not yet held in CI.

## Building

The project needs the `signoff` command (the project's sign-off) and the
synthesis, layout, simulation and equivalence tools listed in
`tools/README.rst`, with OpenROAD-flow-scripts and the ASAP7 kit installed.
`build/` may be a link to a folder elsewhere.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, checks the generated cases, runs
sign-off's lock, design, bench and mutants checks at both levels, takes the
lane through global placement with its floorplan check and equivalence
proof, and runs sign-off's early checks at both levels. `make signoff`
builds every level as far as it goes, runs sign-off at each and then the own
checks; `make help` lists the other targets.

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
