=========================================
Pops behind hits in the three products
=========================================

Release 1.5 mends one fault of the top's RTL that every product shares:
back-to-back releasing hits of one-beat tiles left the return port idle.
The mend is one patch on the release copy of the RTL
(``eco/pop_wait_rtl.patch``, after the queue and order patch), and each
product's top is laid out again from it. The lane partition is unchanged.

1 Fault and mend
================

Each lane's allocation table is one single-port SRAM that serves fetch
reads, tile-end writes and pop reads, with pops first. A pop reads the
popped tile's entry for its length. A releasing hit of a one-beat tile puts
one group in every lane and brings a pop, so it costs every lane two table
accesses. Once a lane's write stream held its pops, pops and fetch reads
took turns and the lane returned about two groups in three cycles.

In the patch the allocator holds a due pop until eight cycles have passed
with no hit dispatched, so the pops follow a run of hits. A first beat that
waits for the pop ends the wait at once, so the spill hold is unchanged.
The wait counts from the registered hit strobe to the lanes, which keeps it
off the hit check's path.

A first form held the pop while any request was queued or any lane held a
table read. It failed the protocol run at both lane counts: in the case of
a fetch queued behind a ``FREE`` of its tile, with the answers held, the
pop of the freed tile waited behind the queued request, and the stack count
read 2 against the 1 the model expects::

  MISMATCH protocol record 393 cycle 5622: register 008 reads 00000200,
  expected 00000100 under mask 0001ff00

It also tied the spill port to a held return port, and was dropped.

2 Bench
=======

The workload run now spills the runs of 32 back-to-back tiles of 1, 2, 3,
4 and 8 beats a second time, after its earlier runs, and fetches each with
release, one a cycle, in reverse spill order, with a rate check on each run
and a check that the stack is empty after it. The earlier records of the
case files are unchanged. The releasing rates in the simulator, before the
patch (release 1.4's copy) and after it (commit 5466400), are given in the
following table (bits a cycle).

=========== ============ ============ ============ ============
Tile length 8 lanes,     8 lanes,     6 lanes,     6 lanes,
            before       after        before       after
=========== ============ ============ ============ ============
1 beat      780          1,024        712          780
2 beats     1,024        1,024        771          771
3 beats     1,024        1,024        774          774
4 beats     1,024        1,024        771          771
8 beats     1,024        1,024        768          768
=========== ============ ============ ============ ============

Before the patch the workload run failed at both lane counts on the
one-beat run alone (``fetch rate 780 bits a cycle, 97 a lane, below 128``
and ``712 bits a cycle, 118 a lane``). After it the thirteen runs of
``sim`` and the fourteen of the release bench pass at both lane counts. The
non-releasing rates are those of release 1.4. At six lanes the 2- and
3-beat runs would still pass with one cycle lost (85 cycles give 771 bits a
cycle and 128 cycles give 768), so their checks are looser than the others.

A probe beside the release bench, not kept in it, counted every cycle of
the fourteen runs at both lane counts. A pop waited at most 364 cycles
(the space run at eight lanes) behind hits with no first beat waiting. No
cycle had the block idle while a pop was held by the wait. The block reads
idle in the single cycle in which a pop becomes due, as it did before the
patch (at most 161 such cycles in a run).

The allocator's protocol model lets a due pop wait any number of cycles
unless a first beat waits. It passed with 193,136 states (163,458 before),
with the new cover hit. The messages model, which the patch does not
change, ran out of its 300 seconds on two threads on the loaded machine,
and passed again with three threads on the idle machine (17,561,844
states in 226 s), where the allocator model took 103 s.

3 Layouts
=========

Each product's top was laid out again from the patched RTL with the flow
settings of release 1.4, and the lanes are E1's and FL1's, signed off again
with the new bench (E3 and FL3). The figures are given in the following
table, setup at SS and hold at FF in function mode.

======= ============================== ========== ========= ========= =================
Run     Stage                          Setup      Hold      Overflow  Note
======= ============================== ========== ========= ========= =================
C4      1.0 GHz top, routed (flow)     +43.8 ps   +8.8 ps   68        clock slew at TT
                                                                      missed
C5      as C4, divider within 80 um    +63.9 ps   +8.6 ps   62
FT4     1.1 GHz top, routed (flow)     +4.9 ps    +7.0 ps   816
L6-17   six-lane top, global route     -298.6 ps                1,748
L6-17   same, routed (flow)            -602.9 ps  +14.4 ps
L6-18   closing ECO of L6-17, stage 5  -183.7 ps  +3.1 ps             router's reading
======= ============================== ========== ========= ========= =================

The first layout of the 1.0 GHz top hung the divider register and the core
clock gate on a trunk output 104 um away, and its sign-off run failed the
clock check on 62.4 ps of slew at TT at the divider's clock pin, against
60 ps. The flow now holds that choice within 80 um
(``TOP_DIVIDER_REACH``), and the rerun (C5) took a leaf 71.9 um away with
the control domain 7.1 ps from the spine's mean. The same first run also
failed power, static drop and the levels check because the lane's sign-off
run was emptying its folder beside it, so a level's run must not overlap
a run of a level below it.

The six-lane top came out worse than release 1.4's at every stage: -298.6
ps at global route against -244.0 ps (L6-14), -602.9 ps routed against
-542.8 ps, and -183.7 ps after the closing ECO's fifth stage against
-111.6 ps (L6-15). Its setup target has been missed by three attempts of
release 1.4 and now a fourth, so the closing ECO goes on: the port stage
writes the misses it cannot move to its report, and the final database,
its parasitics and GDS are written. The report lists 15 setup paths from
``sp_ret_ready`` in flat timing, into the return rotator's read pointers
(seven, worst -87.0 ps) and credits (five) and the output clock gates
(three), and one from a scan input to a lane's scan input pin (-9.5 ps).

4 Sign-off
==========

The whole sign-off runs with ``--record`` gave SIGNOFF PASS on E3 and FL3
with 29 groups, on C5 with 31 (setup +71.2 ps, hold +8.6 ps, 297.9 mW) and
on FT4 with 31 (setup +5.6 ps, hold +7.0 ps, 327.4 mW). The own checks
passed on every eight-lane configuration (``checks``, ``checks-eco``,
``checks-clear`` on C5, ``checks-fast``): flat setup +57.2 ps on C5 and
+11.1 ps on FT4, hold +8.3 ps and +7.0 ps. The release bars (``--release``)
gave SIGNOFF PASS on E3 with 30 groups, on C5 with 32, on FL3 with 30 and
on FT4 with 32. ``make handoff`` and ``make handoff-fast`` in a clean
checkout of 857f219 wrote 23 files each and read every plain constraint
back, in 8 and 12 sessions.

FT4, L6-17 and L6-18 were built before the divider's reach was added to
the clock tree script. ``make fast-top`` and ``make lanes6`` ran each
clock tree again with the committed script, both came out byte for byte
the same, and no later stage ran.

On L6-18 only sign-off's slack and electrical checks were run::

  fail setup/func/SS: -0.1667 ns (at least 0), u_return_aligner.answer_read_index[0]$_DFFE_PP_/QN
       to u_return_aligner.gen_output[4].output_data[49]$_DFF_P_/D; 3052 of 40775 endpoints miss
  fail output_setup/func/SS: -0.000523 ns (at least 0), u_return_aligner.gen_output[0].output_data[91]$_DFF_P_/QN
       to sp_ret_data[91]
  fail slew/func/SS: 3 pins over; worst _080868_/B1 0.3686 ns (at most 0.32), _081324_/A2 0.327 ns

Hold is met there (+4.0 ps at FF). ``checks-lanes6`` failed on flat setup
alone (-184.7 ps, 4,102 endpoints) and passed every other check: banned
cells, the four-state reset, 28 scan chains, SLVT 14.6%, clock insertion
(core 470.7 to 558.6 ps, skew 87.9 ps), the floorplan and pins, spine
density 57.1% and routing layers.

5 Not run
=========

The whole sign-off run, the release
bars and the hand-off of the six-lane top were not run, and ``make
signoff`` was not run from a clean checkout.
