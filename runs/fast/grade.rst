===========================================
1.1 GHz speed grade of the lane and the top
===========================================

The grade is built by ``make fast`` (``tools/fast.mk``) in ``build/fast``
with the level rules of the 1.0 GHz build: synthesis on the updated kit's
Liberty, the frozen lane outline of ``flow/fast/lane.mk``, the grade's
constraints, and a platform folder whose layer RC and extraction rules are
the kit update's, so that every stage of the flow reads them. The top takes
release 1.1's RTL copy from ``build/clear/rtl``. Both levels repair setup
with SLVT swaps first (``REPAIR_VT_FIRST``). No RTL patch was needed (see
the record of the headroom paths).

1 Lane, run FL1
===============

The first lane of the grade was routed in 2 minutes and not changed after.
Synthesis at 909 ps gave 13,937 cells and 5,314.0 um2 with the macros,
against 13,922 cells and 5,325.3 um2 at 1.0 GHz, and the frozen outline of
105.840 by 90.720 um held it at 52.0%.

=================================== ====================== ======================
Figure                              FL1, flow's extraction Sign-off
=================================== ====================== ======================
setup at SS, function mode          +70.2 ps               +76.3 ps
hold at FF                          +8.8 ps                +8.6 ps
standard cells                      2,916.7 um2 with taps, 2,898.3 um2 without
                                    52.0%                  taps
SLVT share                          2.3% of 18,604 cells
gcell edges over adjusted capacity  47, all with free
                                    tracks
router violations                   0
lane tree, slow corner              156.4 to 185.5 ps
=================================== ====================== ======================

Sign-off's worst setup path runs from ``u_unpacker.group_bits[3]`` to
``u_decoder.ret_data[62]``, in the logic band, so the macro placement of
the 1.0 GHz lane was kept. The global route left 47 gcell edges over the
adjusted capacity, each with free tracks, against 56 in the 1.0 GHz lane of
run 8; where they lie was not mapped. The unpacker's header loop, which Table 15 of
the plan expected at about +16 ps, reads +97.9 ps on the flow's extraction.
The lane's whole sign-off run with ``--record`` gave SIGNOFF PASS (29
checks), with cell area 2,898.3 um2 against the goal of 3,011 um2 and
41.23 mW.

2 Top, run FT1
==============

The first top reached GDS in 6 minutes with +29.9 ps setup at SS and
+7.7 ps hold at FF on the flow's extraction and no router violation, but
the routed clock report put 96 spine flip-flops late:

.. code-block:: text

   spine flip-flops  17760  arrival  508.7 to  595.3 ps  mean  528.2  skew  86.7
   core flip-flops, spine and lanes:  477.9 to  595.3 ps, skew 117.5 ps

All 96 were spill ingress registers (``in_data``, ``wr_tag``, ``wr_slot``
and five control bits). Their clock path showed one slow trunk stage:

.. code-block:: text

     1    0.4    8.2   16.4  382.2 ^ clkbuf_6_30_0_clk/Y (BUFx2_ASAP7_75t_L)
     2   21.4  141.1   60.1  442.3 ^ clkbuf_7_29_0_clk/Y (BUFx2_ASAP7_75t_L)

The clock tree script had hung the control clock mux's test input on that
trunk net, 146.0 um from the mux, because its cost prices wire at half a
picosecond a micron toward the mux's aim of 520.1 ps. The wire loaded a
BUFx2 with 21.4 fF, which the placement estimate had not shown (no register
was past 560 ps at the clock tree, at global route or on the routed
database before extraction). The 1.0 GHz top took a net 18.0 um away.

The fix keeps that tap within 40 um of the mux (``TOP_MUX_REACH`` in
``flow/fast/top.mk``; the 1.0 GHz build keeps its choice). The repair at
the clock tree had also shown the grade's critical path before routing:
``sp_ret_ready`` to the output clock gate enables at +1.6 ps after repair on
placement estimates.

3 Top, run FT2
==============

FT2 is FT1 with the mux tap fix, from placement on. The tap went on a leaf
net 31.2 um from the mux, at 505.6 ps. The figures are given in the
following table.

=================================== ============ ============ ================
Figure                              FT1          FT2          FT2, sign-off
=================================== ============ ============ ================
setup at SS, function mode          +29.9 ps     +28.4 ps     +34.6 ps
hold at FF                          +7.7 ps      +7.6 ps      +7.5 ps
core flip-flops, flat at SS         477.9 to     473.6 to
                                    595.3 ps     539.7 ps
skew over spine and lanes           117.5 ps     66.1 ps
gcell edges over adjusted capacity  24           23
router violations                   0            0
=================================== ============ ============ ================

Sign-off's worst setup path is ``sp_ret_ready`` to the enable of
``u_return_aligner.gen_output[0].u_gate.u_icg`` in both the flow and
sign-off. The own checks on FT2 (``make checks-fast``) passed: flat setup
+33.9 ps and hold +13.1 ps at SS, +4.9 ps hold at FF, every core flip-flop
flat between 478.1 and 539.7 ps with 61.5 ps of skew, the control
flip-flops at 543.1 to 544.6 ps, SLVT 5.4% of the block's 216,785 cells,
scan shift through all 36 chains, the reset check with the payload at 0,
and no banned cell in either level.

4 Not run or not shown
======================

- The first whole sign-off run of FT2 in the working build was made before
  ``build/fast/ckb_top_fast.json`` existed, so its rebuilt check stopped
  with an error, and the lane's GDS had been written again after the
  lane's run had judged it (next item), so its levels check failed and its
  power left out the lanes. The whole run of the clean checkout passed
  every check (SIGNOFF PASS, 31 checks, record "Release 1.2 from a clean
  checkout"); the sign-off figures above are that run's.
- A comment edit in ``flow/fast/lane.mk`` made the lane's stages run again
  while the lane's ``--record`` run was reading its final files. The
  database and netlist came out the same; only the GDS's dates differed.
- The global route column of the headroom record comes from a timer that
  took the route guides with a warning that it does not estimate from them;
  its figures lie between the placement and the routed ones and are given
  only as a trend.
