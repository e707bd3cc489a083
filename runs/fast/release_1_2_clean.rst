=================================
Release 1.2 from a clean checkout
=================================

This record gives the run that builds and signs off every configuration,
the 1.1 GHz grade's two among them, from committed files alone.

1 What was run
==============

The commit was 8ac911f. It was cloned into a fresh folder whose ``build/``
was a link to an empty folder, on the machine of 15 cores and 47 GB, and
``make signoff`` was run. The later commits up to the release change the
hand-off rules, documents and records only, so the build and sign-off
inputs are those of the release. The grade's lane and top were being
signed off in the working build at the same time, and the hand-off and the
grade's release runs below ran beside the last steps, so the wall clock is
longer than on an idle machine.

=================================== ============ ==========================================
Command                             Wall clock   Outcome
=================================== ============ ==========================================
``make signoff``                    195 min      all 18 steps passed; SIGNOFF PASS with
                                                 ``--record`` for ``ckb_lane`` (28 checks),
                                                 ``ckb_top`` (30), ``ckb_lane_eco`` (29),
                                                 ``ckb_top_eco`` (31), ``ckb_top_clear``
                                                 (31), ``ckb_lane_fast`` (29) and
                                                 ``ckb_top_fast`` (31); ``checks``,
                                                 ``checks-eco``, ``checks-clear`` and
                                                 ``checks-fast`` passed
lane's release bars                 18 min       SIGNOFF PASS under the release bars,
                                                 30 checks, the record check included
top's release bars                  67 min       SIGNOFF PASS under the release bars,
                                                 32 checks, the record check included
``make handoff-fast``               not timed    23 files, read-back PASS in 12 sessions;
                                                 manifest ``dirty`` at first, then
                                                 ``559cc4d clean`` (see below)
=================================== ============ ==========================================

The grade's release bars were run as ``signoff run
signoff/ckb_lane_fast.toml --release`` and the same for
``signoff/ckb_top_fast.toml``, the two steps that ``make release`` adds for
the grade, each with an ``--out`` folder of its own, so that the top's
sign-off run kept reading the lane's report of ``make signoff``. The top's
ran after ``make signoff`` had ended, beside the hand-off and CI.

2 Excerpt of the log
====================

The step headers, verdicts and summary lines of ``make signoff`` follow,
with each scan chain's line, each flat timing session's line and the figure
lines left out.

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
  7 of 7 checks passed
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
  signoff: all 18 steps passed

The first ``make handoff-fast`` ran while ``--record`` had rewritten
``runs/signoff.csv`` in the checkout, so its manifest read ``dirty``. The
file was committed with this run's figures and the hand-off was run again
(section 4).

3 Figures
=========

Every database of the 1.0 GHz builds (the lane, the top, both kit-update
ECO levels and the release 1.1 top, DEF and netlist) is byte-identical to
the one of the clean run of release 1.1's sources (53ae9f5), and the
grade's DEFs are those of runs FL1 and FT2 in the working build.
``--record`` wrote the figures of the five 1.0 GHz configurations again:
they equal the committed ones but the power of ``ckb_top`` and
``ckb_top_eco``, 318.492 and 319.497 mW against 318.359 and 319.361 mW, as
in the clean run of release 1.1. The figures of this run, the grade's
among them, are the ones now in ``runs/signoff.csv``.

4 Not run
=========

- CI's steps ran separately, on a clean clone of 559cc4d with an empty
  home folder: 15 of 15 steps passed in 901 s.

- ``make release``'s steps of the 1.0 GHz grade (``ckb_lane_eco`` and
  ``ckb_top_clear`` under the release bars) were not run again. Their
  databases are byte-identical to those that passed them in the clean run
  of release 1.1.
