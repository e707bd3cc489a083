=====================================
Lane clock tree: macro clock pins
=====================================

The five macro clock pins are taken off ``clk`` before the tree is built and
hung on the register tree afterwards. Each gets a copy of the nearest leaf
buffer, fed from that buffer's own input.

1 Cause
=======

In the first run the search for the nearest leaf counted every cell with a
clock pin as a register. Leaves that drive only clock gates lie two levels
above the registers, and the macros were hung on such leaves. Bank 2 was
clocked at 83 ps at the slow corner while the registers behind the gates
arrived at up to 194 ps, which the timer showed as skew::

    Clock clk
      82.72 source latency u_banks.g_bank[2].u_sram.u_macro/clk ^
    -193.92 target latency u_unpacker.g_window[1].word[57]$_DFF_P_/CLK ^
    -115.17 hold skew

A second try left the clock gates out but still counted macro clock pins as
register pins, so a later macro was hung on the copy made for an earlier one.

2 Fix
=====

A leaf now counts only if its net reaches the clock pin of an edge-triggered
register that is not a macro, so clock gates and macros are left out. The
macros then sit at the register level of the tree.

3 Result
========

The late arrivals at the slow corner, derates included, are given in the
following table. The first run was read on placement estimates, the fixed
one on the extracted routed lane.

=================================== ================ ================
Clock pins                          First run        After the fix
=================================== ================ ================
registers                           up to 194 ps     166 to 192 ps
bank 2                              83 ps            209 ps
all five macros                                      188 to 209 ps
=================================== ================ ================

The tree itself was the same in both runs: 257 buffers, five levels, and a
register insertion of 152 to 176 ps at the slow corner (mean of early and
late), with a spread of 24 ps, against the lane's budget of 150 to 210 ps and
60 ps. Sign-off's clocks check passed with a clock skew of 22.7 ps, a port
skew of 13.5 ps and a clock pin slew of 25.8 ps.

Banks 2 and 3 hang on a leaf 31 to 33 um from their pins and arrive 17 ps
after the latest register. Their input paths meet hold with buffers, and no
path through them limits setup.
