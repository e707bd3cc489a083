==========================================
Top clock tree and first global route
==========================================

The top's clock tree is built by the tree builder with the eight lane clock
pins hung early by the insertion delay of the lane's slow view (141 to 194 ps
at a 20 ps slew). The divider register is then moved up the trunk, and setup
and hold are repaired at both corners. The run stopped at global route,
which overflowed and missed setup, so detailed routing was not started.

1 Clock tree
============

The first tree spread the spine's flip-flops from 318 to 462 ps and left the
control domain at 548 to 572 ps, because the divider was clocked as a leaf
(339 ps) and the control flip-flops lie a divider, a clock mux and a tree of
95 flip-flops behind it. Hold from the core domain into the control domain
then missed by up to 180 ps, and hold repair stopped at its cap of 9,781
buffers. The tree builder reported a skew of 115.9 ps for ``clk``, to which
routing might add 26.8 ps, and the worst hold end was::

    u_ctrl_regs.read_data[14]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  629.21  448.79 -180.42 (VIOLATED)

The tree is now built without regard to the data paths and evened out by
``repair_clock_tree`` before anything else moves. The divider's clock pin is
then taken to the trunk buffer whose arrival, less the delay from divider to
control flip-flops, meets the spine's mean. Evening out first matters: with
the divider already early, the two clocks read as 215 ps apart and no round
was kept.

The following table gives the arrivals at the slow corner on placement
estimates, as the clock report of ``make -f tools/top.mk top-cts-clock``
prints them (mean of early and late arrival).

============================ ================== ==================
Sinks                        First tree         Evened, divider up
============================ ================== ==================
Spine flip-flops (17,759)    318 to 462 ps      372 to 464 ps
Control flip-flops (95)      548 to 572 ps      440 to 463 ps
Divider register             339 ps (leaf)      204 ps (trunk)
Lane clock pins              189 to 219 ps      213 to 238 ps
Lane flip-flops (from view)  333 to 417 ps      357 to 436 ps
All core flip-flops          318 to 462 ps      357 to 464 ps
============================ ================== ==================

The core window is 108 ps wide, 8 ps over the 100 ps skew limit, and lies
about 80 ps earlier than the planned 465 to 555 ps (lane pins 315 to 345 ps).
No delay was added at the root to move it there.

2 Hold repair
=============

About 10,800 endpoints missed hold after the tree, nearly all scan links from
QN to SI between neighbouring flip-flops that hang on different leaves, and
the divider's own chain link (236 ps early). With the cap raised to 40% of
the cells and a 3 ps margin, repair added 15,950 buffers, and global route
added 1,813 more. The spine rows went from 48% to 62% full.

3 Global route
==============

Global route took 600 s and left an overflow of 13,441 tracks, with its
tightest area at (274.7, 118.6) to (277.0, 120.8) um at 118% of what
detailed routing can fill and 0.8% of the die above 100%. The worst path ran
from ``u_tile_allocator.top_slot[4]`` to the enable of
``u_spill_ingress.gen_direct.gen_lane[1].u_gate.u_icg``, with a slack of
-219.871 ps.

On global-route parasitics the clock latency grew to as much as 1,096 ps
(``u_tile_allocator.gen_stack[90].entry_slot[3]``), against 464 ps at most on
the M5 estimate, so the tree's wires do not get the layers that it was
estimated on. Setup at the slow corner was -222 ps (TNS -55,155 ps).

The following table gives the runs' figures (setup at the slow corner,
estimated wires).

===================== ========= ============ ========== =================
Stage                 Setup WNS Setup TNS    Overflow   Spine rows filled
===================== ========= ============ ========== =================
Placement             -51 ps    not recorded             48%
Clock tree, repaired  not kept  not kept                 54%
Global route          -222 ps   -55,155 ps   13,441     62%
===================== ========= ============ ========== =================

4 Next steps
============

The clock nets need a layer range of their own (M5 to M7) and a
non-default rule on the trunks before global route, so that the tree keeps
the latency that it was built for. The scan links need fewer hold buffers,
either by stitching each chain within one leaf cluster after the tree or by
a hold margin of 0. Detailed routing, fill, the GDS merge and sign-off were
not run.
