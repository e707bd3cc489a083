======================================
Lane sign-off, RTL of commit 468923b
======================================

The whole sign-off run of ``ckb_lane`` on the routed lane built from the
sources of commit 468923b (``make lane-final lane-abstract``, then
``signoff run signoff/ckb_lane.toml -j 4 --record``) gave SIGNOFF PASS. The
bench was the top-level testbench, run where the lane stands. The checks'
summary lines are the following.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 7 s
    PASS  grid         7 of 7 items passed, 9 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  lvs          7 of 7 items passed, 57 s
    PASS  crossings    2 of 2 items passed, 67 s
    PASS  rtl          6 of 6 items passed, 117 s
    PASS  parasitics   3 of 3 items passed, 135 s
    PASS  electrical   13 of 13 items passed, 135 s
    PASS  slack        36 of 36 items passed, 135 s
    PASS  corners      11 of 11 items passed, 135 s
    PASS  routing      5 of 5 items passed, 294 s
    PASS  macros       11 of 11 items passed, 299 s
    PASS  constrained  19 of 19 items passed, 324 s
    PASS  clocks       10 of 10 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 324 s
    PASS  sdc          20 of 20 items passed, 324 s
    PASS  coverage     3 of 3 items passed, 369 s
    PASS  power        3 of 3 items passed, 375 s
    PASS  bench        15 of 15 items passed, 383 s
    PASS  ir           2 of 2 items passed, 402 s
    PASS  gatesim      24 of 24 items passed, 570 s
    PASS  drc          3 of 3 items passed, 573 s
    PASS  mutants      2 of 2 items passed, 681 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lanes=8 bench_spill_bits_per_cycle=1024 bench_fetch_bits_per_cycle=1024 bench_cycles=1645 synth_cells=13917 die_area_um2=9601.8 core_area_um2=4303.4 cell_area_um2=2903.6 wire_length_um=1.302e+05 power_mw=37.467 period_ns=1 setup_slack_ns=0.11947 hold_slack_ns=0.008122 timed_endpoints=16062 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS ckb_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Paths that touch the SRAM macros rest on their typical-only views with a 10%
derate and are estimates. The top level has not been signed off.
