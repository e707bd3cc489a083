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
   (the layout tool's grid analysis with the bump points as sources, the timer's default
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

``signoff run signoff/ckb_top.toml`` (4,419 s with -j 4, DRC 2,400 s of it)
passed 22 checks: lock, rebuilt, placement, size, design, grid, parasitics,
electrical, slack, corners, routing, macros, bench, power, ir, coverage,
exceptions, constrained, clocks, sdc, mutants and goals. Gatesim, equiv,
rtl, lvs and levels passed too, but failed on the pending rows that still
stood for them. Its figures::

    setup_slack_ns=0.094974 hold_slack_ns=0.007632 power_mw=318.76
    cell_area_um2=11250 wire_length_um=7.4932e+05 timed_endpoints=77573
    drop/VDD 1.96 %, drop/VSS 2.02 % (limit 2.5)

Four checks stayed open::

    structure: 4 constant outputs ... axi_bresp[0], axi_bresp[1], axi_rresp[0], axi_rresp[1]
               25 unread inputs ... axi_araddr[0], axi_araddr[1], axi_awaddr[0], ...
    crossings: 28 crossings with no [[crossing]] entry: axi_aresetn (asynchronous) to
               u_clock_reset.u_ctrl_sync.stage_first_n (clk), rst_n (asynchronous) to ...
    drc:       rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 : 40nm' at
               (89.02, 225.45) in ckb_top ... stock blocks have none
    record:    runs/signoff.csv has no row for ckb_top

The constant outputs and unread inputs are the datasheet's (every response
OKAY, address bits [1:0] ignored, no writable field above bit 10) and are
listed under [[allow]]. The resets enter their synchronizers; rst_n also
reaches the flip-flops behind the core reset through the synchronizers'
test-mode bypass, which test_mode = 0 holds in function mode but which
synthesis merged into OA222 gates that the structural search follows. Both
resets are listed under [[crossing]], the bypass path as scheme "other",
which sign-off takes on its reason alone.

4 DRC at the banks' pin edge
============================

All 24 markers lie at the same place in each lane: x = 86.856 to 86.893 um
from the lane's origin, every 2.304 um in y, on data bank 3's west edge,
where its M4 signal pins are. In the lane's GDS, the signal pins end at
86.856 um and an M4-M5 supply via's M4 enclosure begins at 86.893 um::

    40/0 (80.88,5.664;86.856,5.688)     signal route onto a bank pin
    40/0 (86.893,5.652;86.939,5.676)    VIA45 of VDD, M4 enclosure
    50/0 (86.832,2.544;86.952,88.313)   M5 strap over the bank's west edge

The bank's M4 supply stripes start 48 nm from its edge, 24 nm beyond the
signal pins, and one of the lane's M5 straps (pitch 2.16 um) runs over bank
3's edge, so its vias to those stripes land 37 nm from the pins. The lane's
own sign-off DRC passed because it drew 36 of the lane's 110 windows, none
of them there. The fix takes out every supply via whose box meets a macro
signal pin's shape grown by 45 nm on the via's bottom layer, after the grid
is built (flow/lane/post_pdn.tcl): 26 vias in the lane. Each of the bank's
stripes keeps its vias to the other straps that cross it. The lane's
netlist, its routed DEF apart from the supply wires, its LEF and its
Liberty views came out identical, and so did the top's layout; only the
GDS of both changed.

5 Run T8: whole sign-off of both levels with the fix
====================================================

Layout inputs of commit 423c526; the lane and the top were rebuilt and
their GDS compared equal, shape for shape, to those that these runs read.

``signoff run signoff/ckb_lane.toml`` (-j 4) gave::

    SIGNOFF PASS ckb_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``signoff run signoff/ckb_top.toml --record`` (-j 8, 2,900 s; DRC 2,407 s)
gave::

    PASS  drc          3 of 3 items passed, 2407 s
            note: the deck ran on 226 of the die's 1128 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS ckb_top: 30 passed; not applicable: frozen, antenna, faults, record

The windows that held the 24 markers in run T7 were among the 226 drawn.
Figures of the top: setup +95.0 ps and hold +7.6 ps (every mode and
corner), static drop 2.02%, power 318.8 mW, 86.7% of mutants caught (all of
the control ones), 99.8% of lines and 99.4% of branches covered. Sign-off's
clock skew figure, 214 ps, counts the divider register, which is clocked
about 200 ps early on purpose; the project's flat check leaves it out as a
source of the control clock and measures 64.1 ps over the core domain's
47,792 flip-flops. The run wrote the top's figures into runs/signoff.csv.

The pictures of the routed lane and top are doc/images/ckb_lane_routed.png
and doc/images/ckb_top_routed.png.
