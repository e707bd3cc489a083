==========================================
Routed top, first sign-off runs
==========================================

These runs take the tree of "Top clock tree rebuilt, scan stitched by leaf"
through global route, detailed route, fill, the final database and a GDS
merged with the lane's, then through sign-off. Flow figures come from
``make -f tools/top.mk top-routed-report``; sign-off figures from
``signoff run signoff/ckb_top.toml``. Global route took 49 s, detailed
routing 24 s on eight threads, and the final stage with the GDS 24 s.

1 Run T6: first route, sign-off of timing and layout
====================================================

Layout inputs of commit cea9359. Detailed routing ended with no router
marker. The flow's own report on the extracted routes::

    corner slow constraints ckb_top_func.sdc    setup wns  87.4 ps  hold wns  23.5 ps
    corner fast constraints ckb_top_func.sdc    setup wns 265.7 ps  hold wns   8.2 ps
    corner slow constraints ckb_top_shift.sdc   setup wns 4902.9 ps hold wns -23.8 ps
    corner fast constraints ckb_top_shift.sdc   setup wns 4930.4 ps hold wns -21.8 ps

``signoff run signoff/ckb_top.toml --only timing,layout`` (1,950 s, most
of it in the port audit of the sdc and constrained checks) passed
placement, macros, grid, routing, antenna, power, corners, parasitics,
clocks, sdc, constrained and exceptions, and failed three items::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: axi_awvalid
    fail hold/shift/FF: -0.025477 ns (at least 0), axi_aresetn to
         u_clock_reset.u_ctrl_sync.stage_first_n$_DFF_P_/D; 2 of 37657 endpoints miss
    fail drop/VDD: 3.8626 % (at most 2.5), 27 mV at gen_lane[7].u_lane (405, 45.717)
    fail drop/VSS: 4.1587 % (at most 2.5), 29.1 mV at gen_lane[2].u_lane (171.72, 187.947)

2 Diagnosis and fixes
=====================

Port buffer
   The top's ports get no buffers, since nearly every input goes straight to
   a flip-flop. axi_awvalid and axi_wvalid also reach logic. Placement
   repair now gives an input that still reaches logic other than flip-flops
   and buffers one kept buffer (flow/top/place_repair.tcl).

Shift-mode hold
   The two misses are the resets' paths to the synchronizers' first stages,
   which shift mode times (test mode bypasses the synchronizers, and the
   tester drives the resets with a minimum delay of 0) and function mode
   does not. Shift constraints read on top of function mode's in one session
   mixed with them (the repair read setup as -4.1 ns and saw no hold miss).
   The route stage now repairs shift mode's hold in a session of its own on
   the routed database, before fillers (tools/hooks/top_shift_hold.tcl):
   it found 2 endpoints at -40.3 ps and added 30 hold buffers.

Static drop
   The worst points were the lanes, whose current enters through the top's
   M7 straps. The M8 and M9 straps, 1.6 um every 10 um for each rail, put
   one M9 strap under each 16 um bump pad. The project's own estimate
   (laypnr's analysis with the bump points as sources, the timer's default
   activity) read 2.69% and 3.33% on this grid. Straps of 1.4 um every 5 um
   on M8 and M9 (three under each pad; 1.4 um keeps the kit's 1.0 um spacing
   for straps over 1 um wide) took it to 1.65% and 1.74%, and M7 straps every
   5.4 um instead of 10.8 um to 1.25% and 1.34%. Routing stayed clean (5
   overflowing gcell edges with free tracks, no router marker).

3 Run T7: routed with the fixes, whole sign-off
===============================================

Layout inputs of commit b57f40f. The flow's own report::

    corner slow constraints ckb_top_func.sdc    setup wns  90.0 ps  hold wns  28.5 ps
    corner fast constraints ckb_top_func.sdc    setup wns 274.6 ps  hold wns   7.9 ps
    corner slow constraints ckb_top_shift.sdc   setup wns 4903.8 ps hold wns  28.5 ps
    corner fast constraints ckb_top_shift.sdc   setup wns 4931.5 ps hold wns   5.8 ps
    core flip-flops, spine and lanes:  448.8 to  519.7 ps, skew  71.0 ps (slow)
    router violations 0

SIGNOFF_RESULTS
