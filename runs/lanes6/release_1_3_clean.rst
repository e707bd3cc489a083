=================================
Release 1.3 from a clean checkout
=================================

This record gives the run that builds and signs off every configuration,
the six-lane derivative's among them, from committed files alone.

1 What was run
==============

``make signoff`` was started on a clone of commit fdb8de1 in a fresh folder
whose ``build/`` was a link to an empty folder, on the machine of 15 cores
and 47 GB. During its tenth step (sign-off of ``ckb_top_clear``) the clone
was fast-forwarded to 1781d9e, which adds the closing ECO's port stage: the
files that changed between the two (``tools/lanes6.mk``,
``tools/hooks/lanes6_eco_port_repair.tcl`` and four new scripts in
``flow/lanes6/``) are read by the derivative's steps only, which had not
started. The later commits change documents, records and the pending list
only.

=================================== ============ ==========================================
Command                             Wall clock   Outcome
=================================== ============ ==========================================
``make signoff``                    238 min      20 of 22 steps passed; SIGNOFF PASS with
                                                 ``--record`` for ``ckb_lane`` (28 checks),
                                                 ``ckb_top`` (30), ``ckb_lane_eco`` (29),
                                                 ``ckb_top_eco`` (31), ``ckb_top_clear``
                                                 (31), ``ckb_lane_fast`` (29) and
                                                 ``ckb_top_fast`` (31); ``checks``,
                                                 ``checks-eco``, ``checks-clear``,
                                                 ``checks-fast``, the six-lane bench and
                                                 latency steps and ``lanes6`` passed; the
                                                 sign-off of ``ckb_top_lanes6`` was killed
                                                 by the kernel for lack of memory, and
                                                 ``checks-lanes6`` failed on the spine's
                                                 density alone
sign-off of ``ckb_top_lanes6``      37 min       SIGNOFF PASS with ``--record``, 31
again, ``--record``, same clone                  checks; figures equal to those recorded
                                                 from the project's build folder
=================================== ============ ==========================================

The derivative's sign-off was killed because the release bars of the same
layout (run L6-13) were running in the project's build folder at the same
time, so that two whole sign-off runs shared the 47 GB; the kernel's log
names the process (``Out of memory: Killed process 14123 (python3)``). It
was run again alone in the same clone, with nothing else beside it.

Every database that ``make signoff`` built came out byte for byte as in
the project's build folder: the final DEFs of ``ckb_lane``, ``ckb_top``,
both kit-update levels, release 1.1's top, both levels of the grade, the
six-lane routed top (run L6-10) and the six-lane top after the closing ECO
(run L6-13, with its final netlist, both threshold swap DEFs and the port
stage's database).

2 Excerpt of the log
====================

The step headers, verdicts and summary lines of ``make signoff`` follow,
with each scan chain's line, each flat timing session's line, the
sign-off groups' lines and the figure lines left out.

::

  === make --no-print-directory -f tools/lane.mk lane-final lane-abstract
  === signoff run signoff/ckb_lane.toml --record
  SIGNOFF PASS ckb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  === make --no-print-directory -f tools/top.mk top-final top-bumps
  === signoff run signoff/ckb_top.toml --record
  SIGNOFF PASS ckb_top: 30 passed; not applicable: frozen, antenna, faults, record
  === make --no-print-directory -f tools/eco.mk eco
  PASS lane abstract: equal to the base lane's
  PASS banned cells: none in 2 views
  PASS utilization 52.1 % of 5611.2 um2, band 50 to 54 %
  PASS utilization 52.6 % of 5611.2 um2, band 50 to 54 %
  PASS banned cells: none in 2 views
  === signoff run signoff/ckb_lane_eco.toml --record
  SIGNOFF PASS ckb_lane_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  === signoff run signoff/ckb_top_eco.toml --record
  SIGNOFF PASS ckb_top_eco: 31 passed; not applicable: antenna, faults, record
  === make --no-print-directory -f tools/clear_tb.mk clear-tb clear-design-check
  PASS designs/ckb_top_clear.json
  === make --no-print-directory -f tools/clear_top.mk clear-top clear-top-synth clear-top-report clear-equivalence
  PASS lane abstract: equal to the base lane's
  PASS banned cells: none in 2 views
  === signoff run signoff/ckb_top_clear.toml --record
  SIGNOFF PASS ckb_top_clear: 31 passed; not applicable: antenna, faults, record
  === make --no-print-directory -f tools/fast.mk fast-design-check fast-lane fast-lane-routed-check
  PASS designs/ckb_lane_fast.json
  PASS designs/ckb_top_fast.json
  PASS utilization: 52.0 % of 5611 um2 (band 50.0 to 54.0 % when routed)
  PASS keepout: halo 2.0 x 2.0 um around 5 macros, rows at least 14.0 um
  PASS macro_row: 5 macros in one row at y 2.16
  PASS macro_orientation: bank pairs mirrored about their pin channels, table upright
  PASS pin_side: 319 pins on the north edge, M5
  PASS scan_chain: 4 chains of 938, 939, 938, 939 flops cover all 3754 scan flops
  PASS routing_layer: signals on M1 to M5
  === signoff run signoff/ckb_lane_fast.toml --record
  SIGNOFF PASS ckb_lane_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  === make --no-print-directory -f tools/fast.mk fast-top
  === signoff run signoff/ckb_top_fast.toml --record
  SIGNOFF PASS ckb_top_fast: 31 passed; not applicable: antenna, faults, record
  === make --no-print-directory -f tools/checks.mk checks
  PASS scan shift lane: 4 chains, 1067 shift cycles
  PASS scan shift top: 36 chains, 4592 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS SLVT share 1.8 % of 18471 cells, limit 32 %
  PASS SLVT share 2.4 % of 211494 cells, limit 32 %
  PASS utilization 52.1 % of 5611.2 um2, band 50 to 54 %
  PASS clock insertion: 47887 registers within their limits
  PASS flat timing top: 4 sessions
  === make --no-print-directory -f tools/checks.mk checks-eco
  PASS banned cells: none in 4 views
  PASS scan shift lane: 4 chains, 1067 shift cycles
  PASS scan shift top: 36 chains, 4592 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS SLVT share 1.8 % of 18987 cells, limit 32 %
  PASS SLVT share 2.3 % of 215718 cells, limit 32 %
  PASS utilization 52.6 % of 5611.2 um2, band 50 to 54 %
  PASS clock insertion: 47887 registers within their limits
  PASS flat timing top: 4 sessions
  === make --no-print-directory -f tools/checks.mk checks-clear
  PASS banned cells: none in 4 views
  PASS scan shift top: 36 chains, 4592 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS reset payload: 4 return payload outputs 0 in the 64 cycles after a 16-cycle rst_n
  PASS SLVT share 2.3 % of 216818 cells, limit 32 %
  PASS clock insertion: 47887 registers within their limits
  PASS flat timing top: 4 sessions
  === make --no-print-directory -f tools/checks.mk checks-fast
  PASS banned cells: none in 4 views
  PASS scan shift lane: 4 chains, 1067 shift cycles
  PASS scan shift top: 36 chains, 4592 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS reset payload: 4 return payload outputs 0 in the 64 cycles after a 16-cycle rst_n
  PASS SLVT share 2.3 % of 18604 cells, limit 32 %
  PASS SLVT share 5.4 % of 216785 cells, limit 32 %
  PASS utilization 52.0 % of 5611.2 um2, band 50 to 54 %
  PASS clock insertion: 47887 registers within their limits
  PASS flat timing top: 4 sessions
  === make --no-print-directory -f tools/lanes6_bench.mk lanes6-design-check lanes6-latency
  PASS six-lane RTL: release 1.1's with NUM_LANES = 6
  PASS designs/ckb_top_lanes6.json
  PASS six-lane fetch latency: LATENCY worst 12 cycles
  === make --no-print-directory -f tools/lanes6.mk lanes6
  PASS six-lane bumps: the committed feed points are the placed grid's
  PASS threshold swap: 10052 of 175425 instances changed threshold; places, pins and wires equal
  PASS threshold swap: 1413 of 83824 instances changed threshold; places, pins and wires equal
  === signoff run signoff/ckb_top_lanes6.toml --record
  bash: line 3: 14123 Killed                  signoff run signoff/ckb_top_lanes6.toml --record
  === make --no-print-directory -f tools/checks.mk checks-lanes6
  PASS banned cells: none in 4 views
  PASS scan shift top: 28 chains, 4886 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS reset payload: 4 return payload outputs 0 in the 64 cycles after a 16-cycle rst_n
  PASS SLVT share 13.3 % of 195987 cells, limit 32 %
  PASS clock insertion: 41552 registers within their limits
  PASS flat timing top: 4 sessions
  PASS pin_edge: 2106 pins on the north edge, 168 on the south, 28 scan ports each way
  PASS pin_order: west to east as the pin order (2106 north, 168 south)
  PASS pin_layer: 2274 pins on M7
  PASS lane_place: 6 lanes of ckb_lane at their places, north row FS (MX), south row N (R0)
  PASS channel: widest channel 10.800 um, at most 12 um
  PASS die_area: 343.440 x 263.520 um, 90503.3 um2, at most 91200 um2
  FAIL spine_density: 53.6 % (84422 cells of 13830.5 um2 in the band from 93.960 to 169.560 um, 25800.8 um2; 55.1 % of its 25092.5 um2 of rows), outside
  PASS routing_layer: signal wiring on M1 M2 M3 M4 M5 M6 M7, MAX_ROUTING_LAYER M7
  signoff: 2 of 22 steps failed:
    signoff run signoff/ckb_top_lanes6.toml --record
    make --no-print-directory -f tools/checks.mk checks-lanes6
