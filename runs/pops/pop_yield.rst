=========================================
Pops yield the lane table to fetch reads
=========================================

Release 1.7 mends one fault of the lane's RTL that every product shares:
hits after a pause lost return cycles to pops issued in the pause. The mend
is one patch on the release copy of the RTL (``eco/pop_yield_rtl.patch``,
after the rotated selects). It lies in the lane partition, so both grades'
lanes were laid out again, and every product's top with them.

1 Fault and mend
================

Each lane's allocation table is one single-port SRAM that serves fetch
reads, tile-end writes and pop reads, and its arbiter granted a pop first.
Release 1.5's pop wait holds a due pop only while hits are dispatched and
for eight cycles after the last one. In a longer pause the allocator issued
the due pops of the last run, and each lane's write stream took up to eight
of them. A lane applies one pop in three cycles, so when the next run's
hits arrived the queued pops took the table ahead of their reads one cycle
in three until every pop was applied.

In the patch the table grants a fetch read first, and a pop waits in the
lane controller's ``READ`` state until a cycle with no fetch read. A waiting
pop still holds back tile-end writes and the groups behind it in the write
stream, so the pop order and the spill hold are those of release 1.6. The
pop wait of release 1.5 stays, and only sets when pops are issued. Its
comment in ``eco/pop_wait_rtl.patch`` gave the old table order as its
reason and was reworded (commit cb43f27). The synthesized tops and lanes
were byte for byte those before the rewording.

2 Bench
=======

The workload run now ends with six cases. Each spills 64 one-beat tiles,
fetches the upper 32 with release in reverse spill order, leaves
``sp_fetch_valid`` low for a pause, and fetches the lower 32 the same way,
with release at pauses of 12, 16, 24, 40 and 64 cycles and without it at
40. The locked bench pauses by a fetch-only sync and a wait, which at six
lanes gives no less than 17 cycles, so the pauses of 12 and 16 cycles both
come out at 17 there. The rates of the run after the pause in the
simulator, before the patch (commit 6e3f8aa) and after it (commit 57d1b96),
are given in the following table (bits a cycle).

================ =========== =========== =========== ===========
Pause            8 lanes,    8 lanes,    6 lanes,    6 lanes,
                 before      after       before      after
================ =========== =========== =========== ===========
12 cycles        992         1,024       762         780
16 cycles        963         1,024       762         780
24 cycles        936         1,024       744         780
40 cycles        862         1,024       744         780
64 cycles        819         1,024       728         780
40, no release   862         1,024       744         780
================ =========== =========== =========== ===========

Before the patch the workload run failed at both lane counts on these six
checks alone, for example::

  fetch rate 862 bits a cycle, 107 a lane, below 128

After it the thirteen runs of ``sim`` and of ``sim-lanes6`` pass, with a
worst fetch latency of 11 cycles at eight lanes and 12 at six. The six-lane
lockstep bench passed 16 seeds of 50,000 cycles with its reference taking
the patch too, and caught both planted faults. The lane's unit bench
(``tests/unit``, outside the build) passed on the patched lane.

Both protocol models now apply a pop only in a cycle in which the lane
takes no read. They passed with 17,512,240 and 241,104 states. Three bad
variants, run once and not kept, failed: a read waiting for a pop, in each
model, and a write stream entry overtaking a waiting pop.

3 Lanes
=======

The 1.0 GHz product's lane was the kit-update ECO of release 1.0's routed
lane, whose RTL the patch changes. It is now laid out afresh from the
release copy on the updated kit at 1.0 GHz (run CL1, ``flow/clear/lane.mk``),
with the kit-update lane's outline. Its LEF view is byte for byte that
lane's, so every top keeps its lane pins. The grade's lane was laid out
again with its own settings (run FL4). Both routed with no violation in
about two minutes. Their whole sign-off runs and their release bars gave
SIGNOFF PASS, as listed in the following table.

=================== ================= =================
Figure              CL1 (1,000 ps)    FL4 (909 ps)
=================== ================= =================
Setup at SS         +113.3 ps         +66.1 ps
Hold at FF          +5.7 ps           +5.4 ps
Port register skew  7.9 ps            15.0 ps
Synthesized cells   14,098            13,954
Cell area           2,854 um2         2,879 um2
Static drop         0.21%             0.23%
Power               35.05 mW          38.47 mW
Mutants caught      26 of 30,         26 of 30,
                    17 of 20 control  17 of 20 control
Sign-off groups     29, release 30    29, release 30
=================== ================= =================

The kit-update lane (E3) read +113.7 ps and +8.0 ps. Its lane pins carried
port timing up to about 65 ps away from CL1's in the lanes' slow views, so
the tops were laid out again from synthesis rather than swapped onto the
new lane.

4 Tops
======

The 1.0 GHz top (run C6), the grade's top (run FT5) and the six-lane top
(run L6-25) were laid out again from synthesis with their release 1.6
settings and the new lanes. The synthesized tops differ from release 1.6's
because synthesis reads the lanes' timing views.

C6 routed at +62.1 ps and FT5 at +34.7 ps in the flow's own reading, and
C6's whole sign-off run gave SIGNOFF PASS with 31 groups (+58.8 ps setup,
+7.8 ps hold, 36.7 ps of port register skew against 50 ps, 294.66 mW).
FT5's gave SIGNOFF PASS with 31 groups (+32.5 ps setup at an output clock
gate's enable from ``sp_ret_ready``, +8.1 ps hold, 20.0 ps of port
register skew against 45 ps, 323.36 mW), where FT4 had +5.6 ps.

L6-25 routed at -209.3 ps, against L6-21's -498.7 ps, and its closing ECO
reached +7.3 ps in the router's reading. Three faults then came from
sign-off's slack, electrical and clock checks, each mended by a stage of
the closing ECO:

* The tree hung the divider on a trunk output 115.5 um away, as in L6-22.
  ``eco_divider.tcl`` puts a BUFx8 halfway, 57.4 um from the output. The
  control domain moves about 70 ps later (618.9 to 622.2 ps flat, against
  the limit of 714 ps).
* One buffer of ``test_mode`` drove lane 3's pin at 421 ps of slew against
  the new lane's limit of 281 ps, and ICG scan enables at 425 ps against
  320 ps. The repair leaves nets under case analysis alone (RSZ-9702), and
  the threshold swaps keep sizes. ``eco_slew.tcl`` sizes up three buffers
  in two rounds.
* Sign-off read -10.0 ps at three return clock gates' enables from
  ``sp_ret_ready`` where the router read +8.0 ps::

    fail setup/func/SS: -0.00999 ns (at least 0), sp_ret_ready to
      u_return_aligner.gen_output[1].u_gate.u_icg/ENA; 3 of 40841 endpoints miss

  The constraints take each port's reference at the register nearest the
  mean clock arrival when they are read (``at_mean_arrival``). Sign-off
  reads them after the extracted wires with one corner loaded and took a
  register at 557 ps. The ECO's sessions read them before any wire, with
  both corners, and took another: a single-corner session laid out as
  sign-off's read -12.1 ps on the same database. A setup repair in that
  session found nothing to size, since the enable already ran through
  BUFx12f repeaters, but two of them lay 20 and 31 um off the line between
  their neighbours. ``eco_straighten.tcl`` puts them back on it for paths
  that miss by 5 ps or more. A first form that moved every repeater of
  every path under the margin, with neighbours taken as cell centres, made
  a scan input 16 ps slower and was dropped.
* The port stage stopped on ``axi_aresetn``, whose flat shift-mode hold
  miss has no path in function mode to calibrate (``eco_port_budgets.tcl``
  now leaves it to sign-off).

After these stages sign-off's slack and electrical checks passed on
L6-25's final database (setup +2.4 ps).
The whole sign-off run of L6-25 then gave SIGNOFF PASS with 31 groups:
setup +2.4 ps at SS, output setup +89.4 ps, hold +3.3 ps at FF, port register
skew 18.4 ps, 1.74% (VDD) and 1.90% (VSS) of static drop, 229.52 mW, and
57.5 ps of slew at TT at the divider's clock pin against 60 ps.

5 Flat hold: FT6 and L6-26
==========================

``checks-fast`` on FT5 and ``checks-lanes6`` on L6-25 failed flat hold at
FF, which times the hierarchy flat and takes each port's reference at the
mean clock arrival of every register, lanes included. Both misses are port
paths whose reference comes earlier there than in the top's own session.

* The grade's top (run FT6) takes the scratchpad inputs with 24 ps more hold
  margin in its last repair, as the 1.0 GHz top does
  (``TOP_INPUT_HOLD_MARGIN`` in ``flow/fast/top.mk``), and was laid out
  again from synthesis, which gave FT5's netlist and tree (lane pins 344.9
  to 354.2 ps). The repair took 1,052 scratchpad inputs with the margin.
  The top's own report reads setup +34.6 ps at SS and hold +8.1 ps at FF.
  ``checks-fast`` passes every check: flat setup +41.3 ps at SS, flat hold
  +21.8 ps at SS and +5.3 ps at FF in both modes.
* In shift mode the reset synchronizers are bypassed, so ``rst_n`` and
  ``axi_aresetn`` are timed as data against ``clk``; function mode times no
  hold from them, so the port stage, which calibrates in function mode,
  cannot move them. A seventh ECO stage (``eco_reset_hold.tcl``, run L6-26
  on L6-25's straightened database) sets their minimum delay
  ``RESET_HOLD_MARGIN`` before the reference of the extracted routes in a
  shift-mode session at both corners, repairs with no margin, and sets it
  back. Its first form, with 24 ps (the 1.0 GHz top's input margin), read
  ``axi_aresetn`` at +15.8 ps before the repair, where flat timing had read
  -10.0 ps: 25.8 ps apart, more than the margin. The margin is now 30 ps,
  that offset and the ECO's hold margin of 3 ps, rounded up. With either
  margin the stage inserted two hold buffers, with no router violation, and
  read at FF:

  ============= ========== ==========
  Reset input   before     after
  ============= ========== ==========
  rst_n         +52.9 ps   +52.9 ps
  axi_aresetn   +15.8 ps   +34.2 ps
  ============= ========== ==========

  The worst hold from ``axi_aresetn`` after the repair is at a control
  register. ``checks-lanes6`` on the 24 ps form passed every check: flat
  setup +7.2 ps at SS, flat hold +10.2 ps at SS and +3.0 ps at FF in both
  modes, the spine's density 55.8%.

6 Sign-off and release bars
===========================

FT6's whole sign-off run gave SIGNOFF PASS with 31 groups: setup +31.6 ps at
SS, on ``sp_ret_ready`` to an output clock gate's enable, output setup
+127.1 ps, hold +8.1 ps at FF, port register skew 20.0 ps against 45 ps,
2.02% (VDD) and 2.07% (VSS) of static drop and 323.36 mW. Its figures went
into ``runs/signoff.csv``.

L6-26's whole run, with C6's run under the release bars and FT6's whole run
beside it, was stopped when the machine ran out of memory (the kernel
ended the sign-off process, 8.8 GB). Two top runs side by side, one of
them on four cores (``-j 4``), fitted. L6-26's run under the release bars
then gave SIGNOFF PASS with 32 groups, its record check within 2% of
L6-25's row on all 25 figures:

::

    PASS  record       25 of 25 items passed, 0 s
    SIGNOFF PASS ckb_top_lanes6: 32 passed; not applicable: antenna, faults

Setup is +0.4 ps at SS on ``sp_ret_ready`` to a return rotator's read
pointer (L6-25: +2.4 ps), output setup +91.4 ps, hold +3.3 ps at FF, port
register skew 18.4 ps, 57.5 ps of divider clock slew at TT, 1.74% (VDD)
and 1.90% (VSS) of static drop and 229.52 mW; mutants 27 of 30 and 19 of
20 control.

FT6's run under the release bars gave SIGNOFF PASS with 32 groups, its record check within 2% of FT6's row. C6's run under the release bars was stopped twice to free memory while three top runs shared the machine, and its third run had not ended when the work was landed.

``make handoff-fast`` and ``make handoff-lanes6`` at commit f316e5e wrote
23 files each with the manifest ``commit f316e5e clean``; the read-back of
every plain constraint passed in 12 sessions each.

7 Not run or not met
====================

* L6-26's setup slack at SS is +0.4 ps, 2.0 ps below L6-25's, from
  ``sp_ret_ready``. Its cause was not traced: the reset hold
  stage inserted two buffers on the reset nets alone, and fill was laid
  again after it.
* The reset margin of 30 ps rests on one path's offset of 25.8 ps between
  flat timing and the stage's session.
* C6's run under the release bars did not end in this release.
* ``make signoff`` was not run as one call. Its 22 steps were run from a
  clean checkout side by side (Section 8).

8 Release 1.7 from a clean checkout
===================================

The 22 steps of ``make signoff`` were run on a machine with no earlier
build, in a new clone of commit 9792f3a with an empty build folder, each
with its own command from the target, in the order of their inputs: the
base levels and the kit-update ECO in one chain, the 1.0 GHz lane and top in
a second, the grade in a third, the six-lane top after the 1.0 GHz lane, and
each sign-off run once its levels and its lane's run had ended. They were
not run as one ``make signoff`` call, which runs them one after another.
The 1.1 GHz grade's two sign-off runs used five cores (``-j 5``) so that
two top runs fitted in memory side by side; the others used sign-off's
default. The steps began at 21:03; the table gives each step's time with
the others beside it.

==== =================================================== ======= =============================================
Step Command                                             Minutes Outcome
==== =================================================== ======= =============================================
1    ``lane.mk lane-final lane-abstract``                2       passed
2    ``top.mk top-final top-bumps``                      19      passed
3    ``eco.mk eco``                                      7       passed, both equivalence proofs
4    ``clear.mk clear-rtl``                              0       passed
5    ``clear_tb.mk clear-tb clear-design-check``         0       passed
6    ``clear_top.mk clear-lane clear-lane-routed-check`` 3       failed at 9792f3a, passed at 432b98d
7    ``signoff run ckb_lane_clear.toml --record``        22      SIGNOFF PASS, 29 groups (CL1)
8    ``clear_top.mk clear-top``                          22      passed
9    ``signoff run ckb_top_clear.toml --record``         141     SIGNOFF PASS, 31 groups (C6)
10   ``fast.mk fast-design-check fast-lane ...``         3       passed
11   ``signoff run ckb_lane_fast.toml --record``         39      SIGNOFF PASS, 29 groups (FL4)
12   ``fast.mk fast-top``                                23      passed
13   ``signoff run ckb_top_fast.toml --record``          159     SIGNOFF PASS, 31 groups (FT6)
14   ``checks.mk checks``                                2       passed
15   ``checks.mk checks-eco``                            1       passed
16   ``checks.mk checks-clear``                          2       passed
17   ``checks.mk checks-fast``                           2       passed
18   ``lanes6_bench.mk lanes6-design-check ...``         0       passed at 9792f3a and at efbdb52
19   ``lockstep.mk lockstep``                            1       passed, 16 seeds alike, 2 faults caught
20   ``lanes6.mk lanes6``                                137     passed
21   ``signoff run ckb_top_lanes6.toml --record``        86      SIGNOFF PASS, 31 groups (L6-26)
22   ``checks.mk checks-lanes6``                         3       passed
==== =================================================== ======= =============================================

Step 6's routed check failed its ``scan_chain`` item on the lane of run
CL1: timing repair had placed a clock inverter (``CKINVDCx16``) on one scan
link, which the check did not follow. The check now follows the kit's clock
inverters (commit 7ab0fcb), and step 6 passed 7 of 7 items, with four
chains of 938, 939, 938 and 939 flops as recorded. Step 20's port stage
builds the 1.0 GHz lane's parasitics of each corner that it reads (commit
9792f3a), and passed in this run. Step 18's latency check now also needs the simulator's exit status to be 0
(commit efbdb52); it passed again at that commit. The clone was brought to
432b98d before step 6 ran again and to efbdb52 before step 18 and step 21
ran; no build stage reads the files that these commits change.

The sign-off runs of steps 7, 9, 11 and 13 wrote ``runs/signoff.csv``
unchanged, so their figures are those of the rows of CL1, C6, FL4 and FT6.
The own checks gave the figures of the README's table: flat setup +72.0,
+41.3 and +7.2 ps at SS and flat hold +5.8, +5.3 and +3.0 ps at FF (C6,
FT6, L6-26), and the six-lane ECO's reset stage read ``axi_aresetn`` at
+15.8 ps before and +34.2 ps after its two buffers, as for L6-26.

Step 21 is L6-26's first whole sign-off run. It gave SIGNOFF PASS with 31
groups and the figures of L6-26's run under the release bars: setup +0.4 ps
at SS on ``sp_ret_ready`` to a return rotator's read pointer, output setup
+91.4 ps, hold +3.3 ps at FF, port register skew 18.4 ps, 57.5 ps of divider
clock slew at TT, 1.74% (VDD) and 1.90% (VSS) of static drop, 229.52 mW,
and mutants 27 of 30 and 19 of 20 control. Its figures took the place of
L6-25's in ``runs/signoff.csv`` (setup 0.000396 ns for 0.002446 ns, and the
cell area and density in their last digits):

::

    PASS  slack        36 of 36 items passed, 970 s
    PASS  clocks       13 of 13 items passed, 5134 s
    N/A   record       23 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ckb_top_lanes6: 31 passed; not applicable: antenna, faults, record

The steps' times add up to 674 minutes, each with other steps beside it.
CI on a clean clone of efbdb52 with an empty home folder passed 18 of 18
steps in 33 minutes, beside steps 9, 13 and 21.
