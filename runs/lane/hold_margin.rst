=================================
Lane hold repair and its margin
=================================

Hold is repaired after the clock tree and again at global route, at the slow
and fast corners together, to a margin of 5 ps. A last repair on the
extracted routes brings every end back to that margin.

1 Cause
=======

With a margin of 15 ps the repair after the tree stopped at its cap of 20%
more cells, 2,940 buffers, without closing. The tree was built
with hold repair switched off to see which ends need the buffers. The hold
slack of each end at the fast corner, on placement estimates, is counted in
the following table.

=============================== ======== ======== ========
Ends by kind                    < 0 ps   < 5 ps   < 15 ps
=============================== ======== ======== ========
scan input (QN to SI)           328      1,301    3,065
port to input register          161      163      163
macro input                     42       51       155
register to register            0        0        95
=============================== ======== ======== ========

Every scan link joins a QN straight to the next SI, and most meet hold by 0 to
15 ps, so the margin decides how many of the 3,622 links get a buffer. The
port ends miss by up to 22 ps because the input registers are clocked up to
17 ps after the mean arrival that the 0 ps minimum input delay counts from.

2 Fix
=====

The margin is 5 ps. It covers the few ps by which flat timing at the top reads
hold worse than the lane alone, and leaves the scan links that meet by more
than that unbuffered.

The repair at global route works on estimated wires. The first sign-off run on
the routed lane read 2.4 ps of hold at the fast corner, on the port path from
``rd_slot[7]`` to ``fetch_slot[7]``, under the margin. The route step now
repairs setup and hold once more on extracted wires, reroutes and extracts
again. On the routed lane it read setup slack 102.365 ps and hold slack
1.877 ps, inserted 572 hold buffers, and kept its first round at setup
slack 102.536 ps and hold slack 9.079 ps, with no pin at or over its limits.

3 Result
========

The buffers that the repair after the tree inserted at each margin are given
in the following table. The tree was the same in every run. The runs at 0 and
15 ps were made before the macros' clock pins were hung on the right leaves
(see the record of the lane clock tree).

============= ============== ===================================
Margin (ps)   Hold buffers   Result
============= ============== ===================================
0             1,669          closed
5             2,765          closed
10            2,911          stopped at the cap
15            2,940          stopped at the cap
============= ============== ===================================

Sign-off's slack at the fast corner, the binding one for hold, is given in the
following table for the routed lane before and after the repair on extracted
wires.

========================== =============== ===============
Figure                     Before          After
========================== =============== ===============
hold slack, fast           2.4 ps          8.9 ps
hold slack, typical        7.3 ps          16.1 ps
hold slack, slow           17.9 ps         26.2 ps
setup slack, slow          111.8 ps        112.0 ps
utilization (plan's)       53.0 %          53.4 %
========================== =============== ===============

Of the 3,162 hold buffers in the lane at global route, 2,248 pad scan links. Clock-aware chain order would save most of them, but the
chains are stitched before the tree exists, and this was not tried.
