======================================
Closure of the first pass's open items
======================================

This record covers run T9 of the top and run 9 of the lane, the whole
sign-off runs that closed the first full pass. T9 differs from T8 in three
points found in T7 and T8: the reset synchronizers' bypass, the clock root's
aim and the six-lane credit loop. The lane's layout is that of run 8. Both
runs were taken with ``signoff run signoff/NAME.toml --record`` on the
sources of the commit that the README names.

1 Reset bypass kept as a cell
=============================

T7's crossing report listed ``rst_n`` at the flip-flops behind the core
reset (in ``u_clock_reset`` and ``u_ctrl_regs``), past the synchronizer.
Synthesis had merged the bypass (``reset_out_n = test_mode ? reset_in_n :
stage_second_n``) with the logic behind it into OA222 gates, whose ``rst_n``
input the structural search follows although ``test_mode`` is 0 in function
mode. The crossing was therefore listed as scheme "other", on its reason.

The bypass is now an inverter and an AO22 kit cell instantiated in
``ckb_reset_sync``, as the control clock mux is, so synthesis keeps it and
function mode's case analysis stops at its B2 pin. The crossing entry of
scheme "other" is kept for shift mode alone, where the ports drive the
resets through the bypass. The crossings check then reads::

  func  axi_aresetn  asynchronous  u_clock_reset.u_ctrl_sync.stage_first_n  clk  reset/axi_aresetn
  func  rst_n        asynchronous  u_clock_reset.u_core_sync.stage_first_n  clk  reset/rst_n
  PASS  crossings    5 of 5 items passed

The synthesized top has 37,278 cells, as before, with the two bypass cells
in place of the merged gates.

2 Clock root aim
================

T8's tree reached the lane clock pins at 299 to 315 ps in the flat check,
below the plan's 315 to 345 ps, and the earliest lane flip-flop at 455.6 ps,
below the 460 ps edge of the window. The root delay stops when the spine's
mean on placement estimates reaches its aim, and routing takes about 30 ps
off that estimate (530 ps aimed, 497 ps routed). The aim was raised to
555 ps, which added one root buffer (eight in all).

The figures below are the top's routed clock report at SS
(``make -f tools/top.mk top-routed-report``) and the flat insertion check
(``make -f tools/checks.mk checks-insertion-top``).

=============================== ================== ==================
Figure                          T8 (aim 530 ps)    T9 (aim 555 ps)
=============================== ================== ==================
spine mean at placement         522.6 ps           548.5 ps
spine flip-flops, routed        483.2 to 519.7 ps  508.3 to 541.6 ps
lane clock pins, routed         307.8 to 320.6 ps  327.5 to 338.4 ps
control flip-flops              498.3 to 499.8 ps  529.9 to 531.4 ps
divider register                317.0 ps           348.9 ps
core flip-flops, flat           455.6 to 519.7 ps  475.8 to 541.6 ps
core skew, flat                 64.1 ps            65.8 ps
setup at SS, flow's report      not kept           85.3 ps
setup at SS, sign-off           95.0 ps            91.7 ps
hold at FF, sign-off            7.6 ps             7.8 ps
=============================== ================== ==================

The lane pins read 8 ps lower in the flat check than in the routed clock
report of T8, which times the lanes by their views; both sets of T9 figures
lie in the budget. Sign-off's worst setup path in T9 runs from the input
``sp_done_ready`` to the allocator's status count, and port skew stays at
12.7 ps of the 50 ps allowed.

3 Six-lane credit loop
======================

``make -f tools/sim.mk sim-lanes6`` fetched 765 bits a cycle in the
workload run, 127.5 a lane. The workload's 3,784 groups give lanes 0 to 3
631 groups each, so with no stall the fetch spans 630 cycles (768 bits a
cycle), and every cycle that a busy lane loses moves the last beat out by
one. The run's handshake trace showed lanes 0 and 1 idle in cycles 864,
1053 and 1362 with a group ready and no credit: in cycle 862 lane 0's eight
credits sat in its group register (1), ``ret_valid`` (1), the rotator's
FIFO (2), ``credits_owed`` (2), ``ret_credit`` (1) and ``credit_in`` (1).

Below eight lanes the return rotator counted every credit in
``credits_owed`` before it drove ``ret_credit``, one cycle more than the
eight-lane aligner, so the credit loop took 7 cycles. At six lanes a lane
gives one or two groups to a beat, and lanes that ran ahead of the two
giving two groups filled three FIFO entries, which eight credits over a
7-cycle loop cannot keep. Now a pop sends its first credit in the next
cycle and only the second of a pair waits.

==================================== ======================= =======================
Run                                  Before                  After
==================================== ======================= =======================
six lanes, workload fetch            765 bits a cycle        768 (128.0 a lane)
six lanes, all runs                  11 of 12 pass           12 of 12 pass
seven lanes, workload fetch          892 (127.4 a lane)      897 (128.1 a lane)
eight lanes, all runs                1024 and 1024, 12 pass  1024 and 1024, 12 pass
==================================== ======================= =======================

The rotator is built only when ``NUM_LANES`` is below 8. The eight-lane top
synthesized from the new RTL is byte-identical to the one from the RTL
before the change, and the equivalence check proved them equal with the
lanes as boxes (the job and verdict are kept in tools/logs). A reference
with one credit line of the eight-lane aligner altered was found unequal.
768 is exactly the lanes' own limit, so one more lost cycle would fail the
six-lane figure again, and only the workload's fetch order was tried.

4 Worst hold endpoints
======================

Hold is the closest margin at both levels, and the kit update's 8% of wire
capacitance moves it. The worst endpoints of the sign-off runs are given
in the following table, with the margin that the flow's hold repair
aimed at.

======= ======== ==================================================== ========= =============
Level   Slack    Worst endpoint (FF, function and shift mode)         Path      Repair margin
======= ======== ==================================================== ========= =============
lane    8.1 ps   scan input of ``u_ctrl.g_queue[4].entry[80]``        scan link 5 ps
top     7.8 ps   scan input of                                        scan link 3 ps
                 ``u_tile_allocator.gen_slot[35].slot_tag_high[0]``
======= ======== ==================================================== ========= =============

At both levels the worst paths are scan links, a flip-flop's inverted
output to the next one's scan input with no logic between: in the lane
between neighbouring queue entries, at the top between two slots' tag
registers (from slot 163). The repair aims at its margin on the flow's own
extraction, and sign-off's reads a few picoseconds more. At SS the same
links have 24.9 ps (lane) and 27.2 ps (top). The kit update adds wire
capacitance to these links as to their clock nets, so the ECO's repair
keeps the same margins and its sign-off is read for hold again.
