=====================================================
Six-lane top: outline, placement and global route
=====================================================

The six-lane top (release 1.3) was taken from synthesis to global route four
times at 1.0 GHz on the updated kit, with the kit-update lane in all six
places. Each run below changed what the one before showed to be the cause of
its overflow. Runs L6-1 to L6-3 failed global routing; run L6-4 passed it.
The figures are the flow's own (``make -f tools/lanes6.mk``), on estimated
wires, and the crossing counts are those of ``scripts/crossings.py`` on the
placed DEF of each run.

1 Trial synthesis and outline
=============================

Synthesis of release 1.1's RTL at six lanes gave 52,653 cells with the six
lane instances, 19,029 registers and 9,315 um2 of standard cells in the
spine, against 7,298 um2 at eight lanes (1,024 queue and output flip-flops
of the spill rotator, 6,144 of the return rotator's lane buffers). The
outline takes three lane columns at the eight-lane pitch, 343.44 um. The
first run took a spine of 75.60 um, which holds the spine's cells at about
57% of its rows after the eight-lane growth of 1.54 from synthesis; the
third run took the ceiling of 77.76 um (die 343.44 x 263.52 um, 90,503 um2)
because every horizontal track was needed.

The north edge holds 2,106 scratchpad pins spread evenly over the free M7
tracks, at a mean pitch of 0.161 um and one track at the least.

2 Runs
======

Table 1 lists the runs. Overflow is the global router's count of tracks over
the capacity that the layer adjustment leaves.

===== ======================================== ============== ========================== =================
Run   Change                                   Placed setup   Global route               Crossings 0|1, 1|2
===== ======================================== ============== ========================== =================
L6-1  spine 75.60 um, placement free           +67.1 ps       failed: 14,672  2,916, 3,425
                                                              tracks over at the first
                                                              pass, 101,641 at the last
L6-2  each lane's rotator registers in a band  -102.6 ps      failed: 380,470 6,528, 6,273
      under its lane (density 0.60)                           tracks over, 33.2% of the
                                                              die above capacity
L6-3  spine 77.76 um, placement free, middle   not read       failed: 3,183   2,503, 3,241
      region at density 0.70, M4 and M6                       at the first pass, 204,371
      adjustment 0.10                                         after the flow's repair
L6-4  as L6-3, no repair after global route    not read       passed: 3,183 tracks over  2,503, 3,241
                                                              on 2,791 gcell edges, all
                                                              with free tracks
===== ======================================== ============== ========================== =================

L6-1 left the lower half of the spine almost empty of horizontal wires. The
overflow lay between y = 140 and 168 um and x = 80 and 260 um, where the
ingress, skid and output registers under the north pins and the rotators'
queues, which the placer gathered under those registers, met the buses
between the columns. The placed DEF showed the whole spill rotator in
column 0 and all six return buffers in column 2, so every lane's data
crossed the spine.

L6-2 held each lane's queue and return buffer registers in a band along the
spine's edge under its lane. The horizontal overflow then spread over the
spine's whole height, but the crossings doubled (6,528 and 6,273 nets):
the select logic, which synthesis split into AND-OR gates, and the port
registers drifted away from both ends. At the cut x = 119.7 um the router
asked for 4,638 tracks where 2,537 were left, and the setup repair had to
buffer the long return paths (worst placed path 102.6 ps short, into
``gen_output[0].output_data``). Bands of registers alone are not enough.

L6-3 went back to free placement, took the spine to its ceiling and let M4
and M6 keep 10% of their tracks for pin access in place of 25%, because the
buses run long and straight on them. The first pass left 3,183 tracks over
the adjusted capacity, all with free tracks. The flow's repair after global
routing then buffered 37,035 nets with 44,171 buffers: it took 23,264 nets
into or over the lanes to need sharper edges, which no limit of the
specification asks for, and 11,709 nets to sit too near their limits for
what routing may add. Only 42 slew violations were real. The buffers sit in
the spine and took the overflow to 204,371 tracks.

L6-4 leaves that repair out (``SKIP_INCREMENTAL_REPAIR``): slew and timing
are repaired once on the routed and extracted top, as at eight lanes. Global
routing passed in its first pass, and detailed routing ended with no
violation. The repair on the extracted routes kept 13 of 17 rounds' worth of
changes and stopped at a setup slack of -104.7 ps (total -6,310.6 ps) with
hold at +3.1 ps, and left 41 pins past their slew or load limit (90 when
it began), the worst by 71%.

L6-4 is the best routed database of the derivative. The flow's routed
report, one corner a session on its own extraction, reads worse than the
repair's own figure, because the worst paths end at output ports:

::

  corner slow constraints ckb_top_func.sdc
  setup wns   -608.5 ps  tns   -14780.2 ps
  corner fast constraints ckb_top_func.sdc
  hold  wns      2.3 ps  tns       0.0 ps
  corner slow constraints ckb_top_shift.sdc
  hold  wns     -3.9 ps  tns     -25.9 ps
  sp_ret_data[125] (output)   1064.65 1673.10 -608.45 (VIOLATED)
  sp_ret_data[877] (output)   1064.65 1393.36 -328.71 (VIOLATED)
  core flip-flops, spine and lanes:  501.2 to  587.1 ps, skew  86.0 ps

The return output registers stand far from their pins, which the
placement's crossing count also shows, and without the repair after global
routing nothing buffered those wires before they were routed. The next run
must hold each group's port registers under its pins by region; that run
was not made. The core flip-flops reach up to 587.1 ps, inside the 595 ps
limit but outside the plan's window of 460 to 560 ps.

3 Crossings against the tracks
==============================

Counted from the RTL's selects with the selects where the plan puts them,
2,142 signals cross the boundary between columns 0 and 1 and 2,238 that
between columns 1 and 2, against 2,105 and 2,043 free horizontal tracks on
M4 and M6 in the spine of 77.76 and 75.60 um (the spine's M6 straps and the
rails' via stacks taken off) and 2,411 free M6 tracks over the two lane
rows. Selecting the second entries of the return path before the east
boundary removes 256 crossings there. Every placement crossed more than the
RTL count, because the placer does not keep the selects and the port
registers where the plan puts them (Table 1).

4 Not done
==========

No run held the port registers under their pins and the selects at their
destinations by region, which the crossing count calls for. The placed and
routed timing of L6-3 and L6-4 was not read before routing started, and no
path of L6-4 was read. No sign-off run was made on the six-lane top.
