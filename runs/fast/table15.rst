================================================
Headroom paths from 1.0 GHz to the 1.1 GHz grade
================================================

The plan's headroom table (architecture plan, Table 15) gave the slack of
the paths that the grade would miss first, from release 1.1's runs, and an
estimate at 909 ps. These paths were read first on the grade's runs, at SS
in function mode, with ``make fast-paths`` (after the clock tree on
placement estimates, and on the flow's extraction of the routed database)
and ``make -f tools/checks.mk VARIANT=fast checks-paths-top`` (flat, lanes
and top with their extracted parasitics, as the flat check times them).
Sign-off lists only the worst path of each endpoint group, so its figure is
given where the path is among those.

1 Before and after
==================

The slacks are given in the following table. The 1.0 GHz columns are the
plan's, from the kit-update lane (E1), the base top (T9) and release 1.1
(TC1). The grade's columns are runs FL1 (lane) and FT2 (top).

================================= ============= =========== ========== ========== ======= ==========
Path                              1,000 ps,     909 ps,     FT2 clock  FT2        FT2     FT2
                                  sign-off /    plan's      tree,      routed,    flat    sign-off
                                  flow          estimate    placement  flow's
================================= ============= =========== ========== ========== ======= ==========
unpacker ``head`` to ``count``    +113.7 /      about +16   +90.2      +97.9              at least
(lane, FL1)                       +107.1                    (FL1)      (FL1)              +76.3
allocator ``fetch_count`` to      +87.6 /       about -13   +38.6      +49.7      +49.7   at least
``slot_state``                    +77.6                                                   +34.6
``sp_ret_ready`` to the eight     / +88.2       about -3    +1.9       +28.4      +37.6   +34.6
output clock gate enables
input ``sp_done_ready`` to the    +91.7 /       about +1    +41.5      +61.1      +70.3   at least
allocator's status count                                                                  +34.6
payload D inputs (data, tag,      / +99.2       about +8    +26.1      +33.9      +33.9   at least
last, error)                                                                              +34.6
``sp_ret_*`` outputs              / +111.0      about +20   +66.8      +65.7      +47.7   at least
                                                                                          +34.6
================================= ============= =========== ========== ========== ======= ==========

"At least" marks a path that is not among sign-off's reported paths, whose
worst setup slack at SS in function mode is +76.3 ps in the lane and
+34.6 ps at the top. The flat timing of the lane's own paths is the lane
run; the flat column times the lanes inside the top.

2 Gains against the plan's requirements
=======================================

The plan required the allocator's path to gain at least 33 ps on the flow's
parasitics (the flat miss of about 13 ps plus the repair's 20 ps margin),
the return port's ready paths and the payload inputs 10 to 25 ps each, and
``sp_done_ready`` to keep its 450 ps outside budget. Against the plan's
909 ps estimates the grade's routed figures give:

========================================= ============== ================ =========
Path                                      Required gain  Gain, flat       Met
========================================= ============== ================ =========
allocator ``fetch_count`` to              33 ps          62.7 ps          yes
``slot_state``
``sp_ret_ready`` to the gate enables      10 to 25 ps    40.6 ps          yes
payload D inputs                          10 to 25 ps    25.9 ps          yes
``sp_done_ready``, 450 ps budget kept     slack at least 70.3 ps          yes
                                          0
========================================= ============== ================ =========

The gains come from implementation alone. Synthesis and repair aimed at
909 ps from the start, took SLVT before upsizing (5.4% of the block's cells
are SLVT, 2.3% of the lane's), and the top's repair kept its 20 ps margin.
No path's cause was logic depth, so no RTL patch was made and the grade's
RTL is release 1.1's.

3 The return ready path
=======================

The return ready path is the grade's critical path. On FT2's placement it
read +1.9 ps after the clock tree, and most of it is wire: the port lies on
the north edge at (232.8, 233.2) um and the eight clock gates lie together
in the spine at about (287, 116) um, 94 um of it across the north lane
where no buffer can stand. In FT1 the path ran through two BUFx6f stages
(58.5 and 44.8 ps) before the enable logic, and the gate's clock arrived at
354.7 ps, 230 ps before the mean register, because each gate drives 128
flip-flops spread along its group. The routed wires, on M6 and M7 over the
lane, read about 26 ps better than the placement estimate.
