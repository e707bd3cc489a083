===================================================
Return payload clear on the routed kit-update top
===================================================

Release 1.1 clears the return payload outside a beat (interface datasheet,
Section 5). The change is taken by ECO on the routed top of the kit-update
ECO, with ``make -f tools/clear_top.mk clear-top``, in the stages of that ECO:
insert, legalize with every other cell locked, repair on estimates,
incremental route with repair on extracted wires and shift mode's hold, fill
with the final views, and the top's views one corner a session. The stage
scripts are ``flow/clear/insert.tcl`` and those of ``flow/eco/``, called as
they are.

1 Netlist read before the edit
==============================

The aligner's nets in the flat routed netlist were traced by hand from its
flip-flops, clock gates and the ``sp_ret_ready`` port, and the insert stage
finds the same nets by query and stops when the shape differs. The nets are
listed in the following table.

=================== ============== ===================================================
RTL term            Net            Evidence
=================== ============== ===================================================
``~sp_ret_valid``   ``_17727_``    QN of ``u_return_aligner.sp_ret_valid$_SDFFE_PP0P_``
``sp_ret_ready``    ``net12686``   port, then ``rebuffer721`` and ``rebuffer13006``
``beat_ready``      ``_22500_``    OA21 ``_41562_``: (groups ready or not hit) and
                                   head valid, from the FIFO pointers and the answer
                                   queue's valid and hit flip-flops
``beat_take``       ``remap12792`` NOR2 of AND2(``~sp_ret_valid``, ``beat_ready``) and
                                   AND2(twin of ``beat_ready``, ``sp_ret_ready``); its
                                   inverse drives A1 of the tag muxes (AO32)
``reset_n``         ``_21941_``    INVx3 of the buffered QN of
                                   ``u_clock_reset.core_reset_n$_DFF_P_``, which
                                   ``ckb_top.sv`` wires to the aligner's ``reset_n``
gate enables 0 to 3 ``net30647``   AO21 ``remap31351``: ``beat_take`` or not reset
gate enables 4 to 7 ``_22503_``    OR2 ``remap14808``: the same function
stalled             ``_29076_``    NOR2 ``remap12333`` of ``~sp_ret_valid`` and
                                   ``sp_ret_ready``, in the valid flip-flop's next state
=================== ============== ===================================================

Each of the 1,037 payload flip-flops reaches its port through exactly one
inverter on QN, so D holds the port's value and a clear is an AND at D.

2 The change
============

The change is built by the insert script from these queries rather than taken
as a difference against a synthesized netlist. Synthesis of the patched RTL
gives 38,149 cells against 37,509 and remaps the whole output mux under new
gate names, so a difference would replace the routed mux instead of adding
to it.

The plan prefers the zero case carried on the group-select nets. The routed
netlist has no 64 such nets: synthesis and repair split the select decode
into 93 control roots, 8 to 15 for each group, and 27 of them also drive
logic outside their group's mux (one of them 180 loads). The select path is
also the payload's critical path. At SS the worst data input had 92.0 ps,
from ``answer_read_index[2]`` through a select root at 966.6 ps and five
buffer levels, while ``beat_ready`` settles at 1,040.4 ps. A qualified select
would put the ready term and a gate ahead of those levels, about 200 ps later
than today. An AND2 in front of each D was taken instead.

``ready_q`` is ``beat_ready & reset_n``. ``beat_take`` would serve as well,
because the two differ only while the register is stalled, and then the data
gates are closed and the 13 flip-flops without a gate select their own value.
It was not taken because it carries ``sp_ret_ready``, an input with 450 ps
outside, which the plan keeps off the 1,024 data inputs, and because it
settles at 1,202.2 ps against 1,040.4 ps.

The tag, last and error flip-flops keep their mux on ``beat_take``, and their
D is ANDed with ``payload_keep = beat_ready & reset_n | stalled & reset_n``
(one OA21). That product equals the plan's load-or-reset select with the new
value ANDed with ``ready_q``: it holds while stalled, loads the beat when
free with a beat ready, and loads 0 when free without one and in reset. The
two AO21 cells at the enable roots add ``sp_ret_valid & sp_ret_ready``. The
clock gates are dont_touch, so the old drivers move to new nets and the AO21
cells take over the root nets.

The cells that the script adds are given in the following table.

================================== ===== ================================================
Cell                               Count Use
================================== ===== ================================================
``AND2x2_ASAP7_75t_L``             1,037 in front of each payload D, beside its flip-flop
``AND2x4_ASAP7_75t_L``             1     ``ready_q``, at the ``beat_ready`` gate
``BUFx12f``, ``BUFx16f``           6     repeaters every 60 um or less, and two trunks
``BUFx12f``, ``BUFx8``             40    8 group buffers and 32 leaves of 32 gates each
``OA21x2``, ``INVx1``, ``AO21x2``  4     keep term, ``sp_ret_valid``, two enable roots
================================== ===== ================================================

A first tree without repeaters lost 175 ps on the wire from the root to the
west half, and repair then read -45.5 ps on estimates. A first keep term with
its own NOR2 on QN of the valid flip-flop cost the ``sp_ret_valid`` output
25 ps, and the existing NOR2 is taken since.

3 Stages
========

Legalization moved only the new cells, by at most 1.9 um. Repair read 19.5 ps
of setup on estimates, below the top's 20 ps margin, and repaired the
failing paths alone to 52.3 ps (52 cells resized or added, one of them a
buffer on the ``sp_ret_valid`` copy to the west enable root). The router
destroyed and rewired 1,147 nets and wired 1,089 new ones, with no violation
and no antenna. The repair on extracted wires kept one round of 10 hold
buffers, all at spill ingress and allocator flip-flops, and one more buffer
on that ``sp_ret_valid`` copy. Shift mode's hold session kept none.
The stage times were 1, 1, 9, 25, 2, 24 (final report and GDS merge with the
ECO lane's GDS), 9 (parasitics) and 18 s (views).

4 Result
========

The figures before and after are given in the following table. Both columns
come from ``flow/clear/report_paths.tcl`` and the project's routed report on
the final databases and parasitics, SS in function mode for setup and FF for
hold. The return port's slack is against its 450 ps outside budget.

===================================== =============== ===============
Figure                                Kit-update top  Release 1.1
===================================== =============== ===============
Setup, 1,024 data D inputs            92.0 ps         99.2 ps
Setup, 13 tag, last and error D       150.7 ps        125.3 ps
Setup, 8 output clock gate enables    105.5 ps        88.2 ps
Setup, ``sp_ret_*`` outputs           123.6 ps        111.0 ps
Hold at FF, data D inputs             14.9 ps         25.5 ps
Hold at FF, tag, last and error D     21.2 ps         35.7 ps
Routed WNS, func, SS                  78.1 ps         77.7 ps
Routed hold WNS, FF                   8.5 ps          8.5 ps
Cells                                 63,830          64,930
Spine cell area                       11,151.0 um2    11,252.2 um2
SLVT share of cells                   3.6 %           3.6 %
Router violations                     0               0
===================================== =============== ===============

The ``ready_q`` tree has 47 nets. Its worst slew at SS is 77.7 ps on the root
(21.3 fF, two repeaters), and its leaves carry at most 33.0 fF with 62.3 ps.
The worst path through it has 105.5 ps at SS:

.. code-block:: text

   1034.6 v _41562_/Y (OA21x2_ASAP7_75t_SL)
   1090.1 v u_return_aligner.ready_q_gate/Y (AND2x4_ASAP7_75t_L)
   1243.8 v u_return_aligner.ready_q_trunk_buffer_west/Y (BUFx16f_ASAP7_75t_L)
   1374.9 v u_return_aligner.gen_output[3].output_data[16]$_DFF_P_/D
    105.5   slack (MET)

Sign-off's timing and electrical checks were first run alone on the final DEF with
``signoff/ckb_top_clear.toml`` (kit-update top in run TE1: 88.2 ps and
7.9 ps):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 289 s
   PASS  slack        36 of 36 items passed, 291 s
   figures: period_ns=1 setup_slack_ns=0.087587 hold_slack_ns=0.007945

5 Equivalence
=============

The routed netlist and the synthesized netlist of the patched RTL are each
equivalent to a reference of that RTL, with the lanes as boxes, scan shift
held off and registers free, as for the base top. Against release 1.0 (the
kit-update netlist) the D inputs of the 1,037 payload flip-flops and the
enables of the 8 output clock gates are fed from new inputs in both
netlists, and every other register and output is then equivalent register
by register, scan included. Each comparison fails its bad case, a clear gate
made an OR2 and ``sp_ret_valid`` fed from itself (``make -f
tools/clear_top.mk clear-equivalence-bad``). The jobs and verdicts are kept
in ``tools/logs/return_clear_equivalence.txt``.

6 Sign-off and own checks
=========================

Run TC1 is the whole sign-off run of ``signoff/ckb_top_clear.toml`` with
``--record`` on this database (SIGNOFF PASS, 31 checks passed, antenna and
faults not applicable). Its last lines:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 189 s
   PASS  mutants      2 of 2 items passed, 3184 s
   PASS  drc          3 of 3 items passed, 4048 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: ... synth_cells=38141 cell_area_um2=11252 power_mw=319.67 setup_slack_ns=0.087587
            hold_slack_ns=0.007945 ...
   SIGNOFF PASS ckb_top_clear: 31 passed; not applicable: antenna, faults, record

Sign-off counted 1,100 cells added, 49 resized, 4 moved and 2,273 nets
rerouted against the kit-update top, 0 router violations, 0 judged DRC
markers in its 226 windows, a static drop of 1.97% (VDD) and 2.02% (VSS),
and 319.67 mW (run TE1: 319.36 mW). The bench's fourteen runs pass in
sign-off's twelve-run list (the clear run in place of the second stalls
seed), with 99.8% of lines and 99.7% of branches and mutants 27 of 30 and
20 of 20 (survivors 5, 17 and 26, test plan Section 8).

The own checks on this database (``make checks-clear``) pass: no banned
cell in the four views, 36 top chains shifted, 12 control outputs known and
the 4 payload outputs at 0 after the minimum reset on the routed netlists,
SLVT 2.3% of 216,818 cells, ``clk`` insertion 478.6 to 544.0 ps flat with
65.4 ps of skew and ``clk_ctrl`` 531.7 to 533.3 ps, and flat setup at least
77.6 ps and hold at least 8.3 ps in both modes at SS and FF.

The new payload check was seen to fail on release 1.0's RTL with the
release 1.1 bench (``make -f tools/clear_tb.mk clear-tb-old``). The first
lines of the clear run, from registers at 0 and then from an unknown
four-state start:

.. code-block:: text

   RUN clear seed 1 period 1.000 ns from tests/cases/clear_l8.hex
   MISMATCH clear record 4 cycle 34: return payload not 0 with sp_ret_valid 0: tag 514 last 1 error 1 data zero
   MISMATCH clear record 4 cycle 35: return payload not 0 with sp_ret_valid 0: tag 514 last 1 error 1 data zero
   MISMATCH clear record 0 cycle 8: return payload not 0 with sp_ret_valid 0: tag xxx last x error x data zero
   MISMATCH clear record 0 cycle 9: return payload not 0 with sp_ret_valid 0: tag xxx last x error x data zero

7 Not checked
=============

The gate-level bench on the routed netlist was not run beyond sign-off's
gatesim check. The kit update derives one extraction rule set for all
three corners, so the three parasitics files are equal, as they are for the
kit-update top. The plan's preferred form, the zero case on the group-select
nets, was not built, for the reasons of Section 2.
