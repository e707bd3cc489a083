==========================================================
Release 1.1 from a clean checkout on a new machine
==========================================================

This record gives the run that builds and signs off every configuration of
release 1.1 from committed files alone. The machine was new: no build
folder, no earlier database and no cached stage of any kind.

1 What was run
==============

The commit was 53ae9f5 (the sources of release 1.1, commit 353a545, with
later changes to records only). It was cloned into a fresh folder whose
``build/`` was a link to an empty folder, on a machine of 15 cores and 47 GB,
and the following commands were run one after the other, nothing else
running beside them.

========================= ============ ====================================================
Command                   Wall clock   Outcome
========================= ============ ====================================================
``make signoff``          111 min      all 13 steps passed; SIGNOFF PASS for ``ckb_lane``
                                       (28 checks), ``ckb_top`` (30), ``ckb_lane_eco``
                                       (29), ``ckb_top_eco`` (31) and ``ckb_top_clear``
                                       (31), each with ``--record``; ``checks``,
                                       ``checks-eco`` and ``checks-clear`` passed
``make release``          36 min       SIGNOFF PASS under the release bars:
                                       ``ckb_lane_eco`` 30 checks, ``ckb_top_clear``
                                       32 checks, the record check included
``make handoff``          5 min        23 files, manifest ``53ae9f5 clean``, read-back
                                       PASS in 8 sessions
========================= ============ ====================================================

``--record`` writes each run's figures into ``runs/signoff.csv`` of the
checkout. ``make release`` read that file. A first ``make handoff``, run
while the file still held them, marked its manifest ``dirty``. The file
was then put back as committed and ``make handoff`` was run again, which
gave the clean manifest above.

2 Excerpt of the logs
=====================

The step headers, verdicts and summary lines of ``make signoff`` follow, with
each scan chain's line, each flat timing session's line and the figure
lines left out (section 3 gives the figures).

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
  === make --no-print-directory -f tools/checks.mk checks
  PASS scan shift lane: 4 chains, 1067 shift cycles
  PASS scan shift top: 36 chains, 4592 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS clock insertion: 47887 registers within their limits
  PASS flat timing top: 4 sessions
  === make --no-print-directory -f tools/checks.mk checks-eco
  PASS banned cells: none in 4 views
  PASS scan shift lane: 4 chains, 1067 shift cycles
  PASS scan shift top: 36 chains, 4592 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS clock insertion: 47887 registers within their limits
  PASS flat timing top: 4 sessions
  === make --no-print-directory -f tools/checks.mk checks-clear
  PASS banned cells: none in 4 views
  PASS scan shift top: 36 chains, 4592 shift cycles
  PASS reset four-state: 12 control outputs known in the 64 cycles after a 16-cycle rst_n
  PASS reset payload: 4 return payload outputs 0 in the 64 cycles after a 16-cycle rst_n
  PASS clock insertion: 47887 registers within their limits
  PASS flat timing top: 4 sessions
  signoff: all 13 steps passed

The release run ended with::

  SIGNOFF PASS ckb_lane_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS ckb_top_clear: 32 passed; not applicable: antenna, faults

3 Figures against the committed runs
=====================================

Every figure that ``--record`` wrote equals the committed one in
``runs/signoff.csv`` (runs 9, T9, E1, TE1 and TC1) but two, which were not
traced further and are left as committed:

===================== ========== ==========
Figure                Committed  This run
===================== ========== ==========
``ckb_top`` power     318.359 mW 318.492 mW
``ckb_top_eco`` power 319.361 mW 319.497 mW
===================== ========== ==========

Setup and hold slack, drop, cells and area of all five configurations came
out as committed. The own checks gave the README's figures again:

============== ===================== ============================== ==========
Database       Flat setup SS / hold  Core insertion, skew           SLVT share
============== ===================== ============================== ==========
base           85.3 / 8.3 ps         475.8 to 541.6 ps, 65.8 ps     2.4 %
kit-update ECO 78.1 / 8.3 ps         478.5 to 543.7 ps, 65.2 ps     2.3 %
release 1.1    77.6 / 8.3 ps         478.6 to 544.0 ps, 65.4 ps     2.3 %
============== ===================== ============================== ==========

4 The lane's timing views, one corner a session
================================================

With several corners loaded in one session, a block's fast view takes the
slow corner's clock-to-output and hides hold misses at the top. The lane's
views of the base and of the kit-update ECO are written one corner a
session (``flow/common/write_block_views.tcl``, called once a corner from
``tools/lane.mk`` and ``tools/eco.mk``), and the top's hand-off views the
same way. In the base lane's views of this run, the first output arc's
clock-to-output at the smallest slew and load is 246.5 ps at SS, 175.1 ps
at TT and 134.1 ps at FF, so each view carries its own corner's delays.
Only that one arc was read.

5 What was not run
==================

The further DRC draws of the DRC draws record were not repeated on this
machine, and the machine's build folder holds only this run's default
draws. CI ran separately on a clean clone of the commit that adds this
record.
