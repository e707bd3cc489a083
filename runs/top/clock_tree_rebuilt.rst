==================================================
Top clock tree rebuilt, scan stitched by leaf
==================================================

This run follows "Top clock tree and first global route" (run T3), whose
tree spread the core flip-flops over 108 ps and whose hold repair and clock
routes overflowed global route. Each cause was read off the tree and the
hold paths of the placed top and fixed in the tree's scripts
(flow/top/pre_cts.tcl, post_cts.tcl, scan_restitch.tcl and pre_grt.tcl).
Figures are on placement estimates at the slow corner unless marked fast,
from ``make -f tools/top.mk top-cts-clock`` and ``top-grt`` at commit
3ccd014.

1 Causes found
==============

Middle region
   Tracing the clock path to the latest spine flip-flops showed the trunk
   zig-zagging between x = 178 um and x = 280 um, the two edges of the
   placement region that holds the control units in the middle of the spine.
   The tree builder keeps its buffers out of that region, so every flip-flop
   inside it was reached over long wires::

     clkbuf_1_1_0_clk/A   BUFx24  (280.3,122.8) arr 149.5
     clkbuf_2_1__f_clk/A  BUFx24  (347.1,118.8) arr 204.8
     clkbuf_4_2_0_clk/A   BUFx24  (280.3,115.0) arr 287.8
     clkbuf_5_3_0_clk/A   BUFx16f (178.6,116.9) arr 338.6
     ...
     u_ctrl_regs.clear_counters$_DFF_P_/CLK (230.2,106.1) arr 584.9

   Flip-flops with x below 180 um arrived at 441 ps on average, those in the
   region at 483 to 511 ps (up to 548 ps). With the region lifted after
   placement (the cells stay where they are), the same tree put 98% of the
   spine's flip-flops within 12 ps.

Control clock entries
   The divider register, the clock gate that passes the core clock during
   reset and the test input of the control clock mux sat on the clock port's
   net. The tree builder hung them as leaves and also traced the clock
   through the mux, so that the control flip-flops arrived at 780 to 810 ps
   and it reported a skew of 421 ps "between clk, clk_ctrl, which paths
   join". They are now taken off the net before the tree and hung on the
   trunk afterwards. The divider's trunk point is chosen by the arrival that
   brings the control domain's mean to the spine's, measured and chosen again
   up to four times (the wire to the point is priced only roughly; the first
   choice was 35 ps early).

Gate copies and sizes
   The tree builder copied the control clock mux 16 times, each copy with
   its own test input, and sized the spine's clock gates to SLVT ICGx8DC.
   The tree is now built with ``-no_gate_clones``, and clock gates keep their
   synthesized LVT cells.

Arrivals with both corners loaded
   The first root delay was judged by the mean of early and late arrival,
   which with both corners loaded mixes the fast corner's early arrival into
   the slow one's late arrival; the thirteen buffers so chosen put the spine
   120 ps later than meant. The step now reads the late arrival with the
   derates taken off (the slow corner's nominal arrival), and reads the
   constraints again before repair.

Repair moving the tree
   The setup repair's last steps spend skew on near misses, and took the
   spine's spread from 12 to 45 ps. They are left out (SKIP_LAST_GASP).

Scan links across leaves
   On the tree as first built, 5,785 endpoints missed hold at the fast
   corner, 2,160 of them scan links from QN to SI. The placed stitch crossed
   from one clock leaf to another 13,699 times. Stitching each chain again by
   leaf (the leaves in the order in which the chain first reached them)
   leaves 1,258 crossings. The divider register, clocked about 180 ps early
   on purpose, needs a delay on its own scan link, which hold repair refused
   (its net also sources the control clock); twelve buffers now stand before
   the next flip-flop's SI.

Clock routes
   The trunk nets are routed on M5 to M7, the layer whose values the tree
   was built on.

2 Figures
=========

============================== ================== ===================
Figure                          Run T3             This run
============================== ================== ===================
Spine flip-flops                372 to 464 ps      505 to 529 ps
Control flip-flops              440 to 463 ps      526 to 527 ps
Lane clock pins                 213 to 238 ps      317 to 330 ps
Lane flip-flops (from view)     357 to 436 ps      456 to 528 ps
All core flip-flops, skew       108 ps             73 ps
Hold endpoints before repair    about 10,800       4,036
Hold buffers at the tree        15,950             5,608
Global route overflow           13,441             23 edges
Setup after global route        -222 ps            +75 ps
Hold after global route         not met            met
============================== ================== ===================

The lane flip-flops' range is the lane pin's arrival plus the view's minimum
and maximum clock tree path, whose spread (about 52 ps) carries the view's
derates; the routed flat check measures them.

3 Open
======

Global route also buffered 2,652 long nets with 9,982 buffers (the ports'
paths over the lanes to the spine) and added 3,662 hold buffers. The route,
fill, GDS and sign-off follow in the next record.
