=================================
First sign-off of the routed lane
=================================

The routed lane was judged twice by timing and layout alone, before and after
the repair on extracted wires, and then by a whole run. Every check that
looks at the layout passes. What failed needed a testbench, a port budget for
shift mode, or recorded figures.

1 Timing and layout
===================

The first run passed slack with 2.4 ps of hold at the fast corner, on the
port path from ``rd_slot[7]`` to ``fetch_slot[7]``. The flow's last repair had
worked on global-route estimates, so the route step now repairs once more on
extracted wires (see the record of hold repair). The second run read 8.9 ps.

The lane's main figures from the whole run are given in the following table.

=============================== ==================================
Figure                          Value
=============================== ==================================
setup slack, slow corner        112.0 ps (u_ctrl.queue_read[0] to u_encoder.s1_width[0])
hold slack, fast corner         8.9 ps
clock latency, mean at SS       157.5 ps
clock skew                      22.7 ps
port skew                       13.5 ps (313 port registers, limit 50)
clock pin slew, typical         25.8 ps (limit 60)
cells placed                    17,762 (13,147 synthesized)
cell area                       2,786 um2
router markers, opens, shorts   0, 0, 0
DRC                             pass, 36 of 99 windows
LVS                             pass, macros as black boxes
equivalence to the RTL          3,622 registers and 145 outputs
=============================== ==================================

Sign-off's ``utilisation_pct`` reads 148% because it takes the core as the
rows alone, which lie in the north half. The plan's utilization, read from
the routed DEF by the floorplan check, is 53.4%.

2 Failing items
===============

The run ended as follows::

    SIGNOFF FAIL ckb_lane (not signed off): 19 passed; failed: design, bench,
    coverage, mutants, gatesim, power, ir, sdc, record; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults

``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and
``ir`` stopped on the same item, since the design description named no bench
at the time::

    error run: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'

The description has since named the top-level testbench, which tests the lane
where it stands, and power and drop were run again on the same layout. Both
pass at the workload's activity, at the typical corner::

    power total pass 37.11 mW on the run test=workload, mode func, corner TT
    ir drop/VDD pass 0.20586 % (at most 0.5), 1.44 mV at u_banks.g_bank[0].u_sram.u_macro (10.52, 23.328)
    ir drop/VSS pass 0.20214 % (at most 0.5), 1.42 mV at u_banks.g_bank[0].u_sram.u_macro (10.52, 22.944)

The flow's own estimate, at the slow corner and the timer's default activity,
had read 0.56% on VDD, worst on the first rows above banks 1 and 2. It
overstates the drop and is kept only as a guide between layouts.

The function checks were then run with that testbench. The routed netlist
passes seven of its eight tests in gate simulation. The test with a spill and
a fetch in every lane at once fails on the RTL and on both netlists, on the
throughput goal of 128 bits a lane a cycle::

    fail run/test=concurrent: BENCH FAIL, after: MISMATCH concurrent record 34 cycle 760: fetch rate 967 bits a cycle, 120 a lane, below 128
    fail final/test=concurrent: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH concurrent record 34 cycle 768: spill rate 952 bits a cycle, 119 a lane, below 128

The RTL was being reworked at the time (the bank scheduling), so the RTL run
shows the reworked state and the netlists the earlier one. Coverage and
mutants stop on the same failing run. The lane is to be built again once
that RTL lands.

``sdc`` fails on shift mode alone::

    fail input_delay/shift: rd_slot[0], rd_slot[1], rd_slot[2] and 164 more: no [[timing.port]] gives input_ns
    fail output_delay/shift: done_nospace, done_valid, free_words[0] and 146 more: no [[timing.port]] gives output_ns

The shift constraints keep the 600 ps port delays of function mode, and the
configuration gives port budgets for function mode only. This is a gap in the
configuration, not in the layout.

``record`` fails because no figures of the lane have been recorded yet.

3 Not checked
=============

The bench and the checks that need it were not part of the whole run, and
were run later on the same layout with an RTL that had moved on. DRC ran
on 36 of the 99 windows that sign-off draws. The macros are black boxes in DRC
and LVS.
