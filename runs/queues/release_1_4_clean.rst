=================================
Release 1.4 from a clean checkout
=================================

This record gives the run that builds and signs off every configuration of
release 1.4 from committed files alone.

1 What was run
==============

``make signoff`` was started on a clone of commit 810f272 in a fresh folder
whose ``build/`` was a link to an empty folder, on the machine of 15 cores
and 47 GB, with nothing else running beside it but the flow of the six-lane
top in the project's own build folder during the first 45 minutes. No lock
folder stood beside the clone, so sign-off's ``lock`` check was not
applicable in any run, one group fewer than in the runs recorded from the
project's folder. The later commits change documents and records only.

=================================== ============ ==========================================
Command                             Wall clock   Outcome
=================================== ============ ==========================================
``make signoff``                    229 min      17 of 20 steps passed; SIGNOFF PASS with
                                                 ``--record`` for ``ckb_lane_eco`` (28
                                                 checks), ``ckb_top_clear`` (30),
                                                 ``ckb_lane_fast`` (28) and
                                                 ``ckb_top_fast`` (30); ``checks``,
                                                 ``checks-eco``, ``checks-clear``,
                                                 ``checks-fast`` and the six-lane bench and
                                                 latency steps passed; ``lanes6`` stopped
                                                 at the closing ECO's port stage, so the
                                                 sign-off of ``ckb_top_lanes6`` and
                                                 ``checks-lanes6`` failed
=================================== ============ ==========================================

The three failed steps are the six-lane top's, as in the project's folder
(runs L6-14 and L6-15). The closing ECO's sixth stage stopped on the same
path, ``sp_ret_ready`` to ``u_return_aligner.gen_output[1].u_gate.u_icg/ENA``
at -80.38 ps, so ``make lanes6`` wrote no final database. Sign-off of
``ckb_top_lanes6`` then found no layout files: every check that reads them
failed, the six that need none passed (rebuilt, size, design, bench,
coverage and mutants), and its slack check stood open, as
``signoff/pending`` lists it. ``checks-lanes6`` asked for the final
database again and stopped at the same stage. The six-lane sign-off's
``--record`` rewrote the six-lane rows of ``runs/signoff.csv``: the bench
figures of release 1.4 stand there now, and the layout figures of release
1.3's top (run L6-13), which the file still held, are gone, since release
1.4 has no six-lane layout to measure.

Every database that ``make signoff`` built came out byte for byte as in
the project's build folder: the final DEFs of the base lane and top, both
kit-update levels, the 1.0 GHz top (C3), both levels of the grade (FL1 and
FT3) and the six-lane routed top (L6-14, with its netlist and SPEF), and
of the six-lane closing ECO (L6-15) the DEFs of stages 1, 3 and 4 and the
database of stage 5. The
four passing ``--record`` runs left ``runs/signoff.csv`` unchanged, so the
figures of E2, C3, FL2 and FT3 are those recorded from the project's
folder.

2 Excerpt of the log
====================

The step headers, verdicts and summary lines of ``make signoff`` follow,
with each scan chain's line, each flat timing session's line, the
sign-off groups' lines and the figure lines left out.

::

  === make --no-print-directory -f tools/lane.mk lane-final lane-abstract
  === make --no-print-directory -f tools/top.mk top-final top-bumps
  === make --no-print-directory -f tools/eco.mk eco
  PASS lane abstract: equal to the base lane's
  PASS banned cells: none in 2 views
  PASS utilization 52.1 % of 5611.2 um2, band 50 to 54 %
  PASS utilization 52.6 % of 5611.2 um2, band 50 to 54 %
  PASS banned cells: none in 2 views
  === make --no-print-directory -f tools/clear.mk clear-rtl
  === signoff run signoff/ckb_lane_eco.toml --record
  SIGNOFF PASS ckb_lane_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  === make --no-print-directory -f tools/clear_tb.mk clear-tb clear-design-check
  PASS designs/ckb_top_clear.json
  === make --no-print-directory -f tools/clear_top.mk clear-top
  === signoff run signoff/ckb_top_clear.toml --record
  SIGNOFF PASS ckb_top_clear: 30 passed; not applicable: lock, antenna, faults, record
  === make --no-print-directory -f tools/fast.mk fast-design-check fast-lane fast-lane-routed-check
  PASS designs/ckb_lane_fast.json
  PASS designs/ckb_top_fast.json
  PASS utilization: 52.0 % of 5611 um2 (band 50.0 to 54.0 % when routed)
  === signoff run signoff/ckb_lane_fast.toml --record
  SIGNOFF PASS ckb_lane_fast: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, 
  record
  === make --no-print-directory -f tools/fast.mk fast-top
  === signoff run signoff/ckb_top_fast.toml --record
  SIGNOFF PASS ckb_top_fast: 30 passed; not applicable: lock, antenna, faults, record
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
  PASS scan shift top: 36 chains, 4730 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS reset payload: 4 return payload outputs 0 in the 64 cycles after a 16-cycle rst_n
  PASS SLVT share 3.8 % of 222958 cells, limit 32 %
  PASS clock insertion: 48439 registers within their limits
  PASS flat timing top: 4 sessions
  === make --no-print-directory -f tools/checks.mk checks-fast
  PASS banned cells: none in 4 views
  PASS scan shift lane: 4 chains, 1067 shift cycles
  PASS scan shift top: 36 chains, 4730 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS reset payload: 4 return payload outputs 0 in the 64 cycles after a 16-cycle rst_n
  PASS SLVT share 2.3 % of 18604 cells, limit 32 %
  PASS SLVT share 5.4 % of 220485 cells, limit 32 %
  PASS utilization 52.0 % of 5611.2 um2, band 50 to 54 %
  PASS clock insertion: 48439 registers within their limits
  PASS flat timing top: 4 sessions
  === make --no-print-directory -f tools/lanes6_bench.mk lanes6-design-check lanes6-latency
  PASS six-lane RTL: the release copy with NUM_LANES = 6
  PASS designs/ckb_top_lanes6.json
  PASS six-lane fetch latency: LATENCY worst 12 cycles
  === make --no-print-directory -f tools/lanes6.mk lanes6
  PASS six-lane bumps: the committed feed points are the placed grid's
  Error: eco_ports.tcl, 36 port budgets: setup from sp_ret_ready to 
  u_return_aligner.gen_output[1].u_gate.u_icg/ENA (func slow) misses by -80.38 ps, a kind this stage 
  cannot move
  === signoff run signoff/ckb_top_lanes6.toml --record
  SIGNOFF FAIL ckb_top_lanes6 (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, 
  crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, 
  parasitics, clocks, electrical, sdc, constrained, exceptions, levels, goals; open: slack; not 
  applicable: lock, faults, record
  === make --no-print-directory -f tools/checks.mk checks-lanes6
  Error: eco_ports.tcl, 36 port budgets: setup from sp_ret_ready to 
  u_return_aligner.gen_output[1].u_gate.u_icg/ENA (func slow) misses by -80.38 ps, a kind this stage 
  cannot move
  signoff: 3 of 20 steps failed:
    make --no-print-directory -f tools/lanes6.mk lanes6
    signoff run signoff/ckb_top_lanes6.toml --record
    make --no-print-directory -f tools/checks.mk checks-lanes6
