==========================================
A pop with a tile behind it reads first
==========================================

Release 1.8 mends one fault of the lane's RTL that every product shares: a
tile spilled behind a due pop waited for a whole run of one-beat hits. The
mend is one patch on the release copy of the RTL
(``eco/pop_ahead_rtl.patch``, after ``eco/pop_yield_rtl.patch``). It lies
in the lane partition, so both grades' lanes and every product's top were
laid out again.

1 Fault and mend
================

Release 1.7's fetch-first grant let a pop read its lane's allocation table
only in a cycle with no fetch read, and the lane controller kept every write
stream entry behind a waiting pop. At eight lanes back-to-back hits of
one-beat tiles read every lane's table in every cycle. A pop issued during
such a run, which the allocator issues at once when a first beat waits,
then held the new tile's groups, and with them its tile end and status,
until the run ended.

In the patch each lane's write stream queue counts the groups it holds
(``ckb_lane_ctrl``), and the allocation table grants a waiting pop ahead of
a fetch read while that count is not zero (``groups_behind`` into
``ckb_alloc_table``). Every entry of the queue is behind a pop that waits
in its ``READ`` state, so such a group belongs to a later tile. A pop with
no group behind it still reads only in a cycle with no fetch read, so the
paused cases of the workload run stream as before. The lane's ports do not
change.

2 Bench
=======

The new run ``pop_spill`` (test plan, Section 2) spills 32 one-beat tiles
and a top tile X, streams 300 hits of the 32 in turn, frees X through
``FREE`` about 20 cycles into them, and spills a one-beat tile Y into X's
slot as soon as the write is answered. Y can end ok only once X is popped.
A ``STATUS`` read whose data is at most 36 cycles younger than Y's beat
must count the tile that follows Y's status, and a ``FETCHES`` read after
it must be below 256. The figures below are from the simulator, in cycles
of the run.

===== ============================== ========= =========== ===========
Lanes RTL                            Y's beat  Y's status  Last answer
===== ============================== ========= =========== ===========
8     release copy                   279       295 (+16)   562
8     without ``pop_ahead``          279       563 (+284)  559
6     release copy                   289       308 (+19)   671
6     without ``pop_ahead``          289       309 (+20)   672
===== ============================== ========= =========== ===========

Without the patch the eight-lane run fails at its ``STATUS`` read::

  MISMATCH pop_spill record 354 cycle 316: register 008 reads 00002100, expected 00002200 under mask 0001ff00

At six lanes the hits leave each lane's table free in about one cycle of
four, so the pop is never held for the run there, and the copy without the
patch passes too. The bad case (``clear-tb-bad-pop-spill``) is therefore
built at eight lanes only. With the patch the run of hits lost three more
cycles than without it (four idle return cycles against one, the one being
the ``FREE`` write's slot table lookup), which X's pop and Y's tile end
take from the lanes' tables.

Every other run gives release 1.7's figures: the fifteen runs of the
release bench pass at eight lanes with 1,024 bits a cycle each way in every
window of the workload run, the twelve six-lane runs pass with 770 and 768
bits a cycle over the whole run, and the fetch latency is 11 cycles at
worst at eight lanes and 12 at six (``lanes6-latency``). The lockstep bench
passed 16 seeds of 50,000 cycles with its reference taking the patch too,
and caught both planted faults.

3 Longer cascades, by probe
===========================

A probe that was not kept ran ``pop_spill`` with more tiles freed on top of
the stack, so that a cascade of pops comes due when the top is freed. Its
figures are in the following table.

===== ===== ========= =========== ===========
Lanes Pops  Y's beat  Y's status  Last answer
===== ===== ========= =========== ===========
8     1     279       295 (+16)   562
8     4     483       514 (+31)   769
8     10    549       860 (+311)  829
6     4     497       526 (+29)   881
6     10    563       613 (+50)   948
===== ===== ========= =========== ===========

Four pops fit in the lanes' write streams with Y's group behind them, and
each was granted at once. Ten do not: nine entered every lane (one being
applied and eight queued, the stream's credits), the tenth could not be
issued, so the top stayed marked and Y's first beat was held, and the nine
in the lanes had no group behind them and yielded to the hits until the run
ended. The patch does not change that case, which the interface datasheet
now states (Section 6). The cases of four and ten pops also fail the
``pop_spill`` read, whose wait was set for one pop; every other check
passed.

4 Protocol models
=================

Both models now grant a pop with groups behind it ahead of a fetch read,
whose read waits that cycle, and a pop with none behind it only in a cycle
with no read. In the allocator model reads stall in every lane while the
return port is held and a read waits, since with the former stall the new
collision could not occur at the model's size. A new invariant allows no
cycle in which queued groups wait behind a pop for a read, and a new
assertion finds a lane's table idle while a read or a pop waits. The
messages model passed with 17,344,420 states in 280 s and the allocator
model with 291,320 states in 118 s, at a load average of about 35. Two bad
variants, run once and not kept, failed: a pop with groups behind it that
yields as before broke the new invariant after 8 cycles (counterexample C3
of the model record), and a read that waits for any pop while that pop waits
for the read broke the idle-table assertion after 7 cycles.

5 Lanes
=======

Both grades' lanes were laid out again from the release copy with their
release 1.7 settings, the 1.0 GHz lane (run CL2) inside the kit-update
lane's outline with its LEF view byte for byte that lane's. Each routed with
no violation in about two minutes, and both whole sign-off runs gave SIGNOFF
PASS with 29 groups, as listed in the following table.

=================== ================= =================
Figure              CL2 (1,000 ps)    FL5 (909 ps)
=================== ================= =================
Setup at SS         +114.4 ps         +67.3 ps
Hold at FF          +5.4 ps           +5.7 ps
Port register skew  13.8 ps           6.0 ps
Synthesized cells   14,006            14,023
Cell area           2,892.6 um2       2,876.7 um2
Utilization         51.9%             51.6%
Static drop         0.21%             0.23%
Power               35.06 mW          38.52 mW
Mutants caught      26 of 30,         26 of 30,
                    17 of 20 control  17 of 20 control
=================== ================= =================

The survivors in both lanes are the seven of the test plan's table
(Section 7), numbers 5, 7, 8, 10, 92, 94 and 106 of the draw, at their
moved lines.

6 Tops
======

The 1.0 GHz top (run C7) and the grade's top (run FT7) were laid out again
from synthesis with their release 1.7 settings and the new lanes. C7 routed
at +56.4 ps and +8.7 ps of hold in the flow's report, and ``checks-clear``
passes every check on it: flat setup +46.1 ps at SS and flat hold +5.4 ps
at FF in both modes, the core flip-flops at 480.7 to 565.9 ps (skew
85.2 ps).

FT7 routed at -5.3 ps at SS, at lane 4's ``scan_in[1]`` from the top scan
input ``scan_in[17]`` through two delay cells that the hold repair had
placed::

    scan_in[17] (in)                 1073.4
    load_slew49040/Y (HB1xp67)       1126.4
    load_slew49037/Y (HB1xp67)       1162.3
    max_length11134/Y (BUFx2)        1193.2
    load_slew28900/Y (BUFx3)         1233.8
    gen_lane[4].u_lane/scan_in[1]    1238.7   required 1233.3   slack -5.3

The flow's post-route repair had read +12.7 ps on the same path. It loads
both corners in one session, where the constraints take the ports'
reference at the mean clock arrival and got 571.5 ps at SS, against
589.6 ps in a session of the slow corner alone, as sign-off's is. The path
has 98.2 ps of hold slack at FF. A closing threshold swap on the routed
top (``fast-top-eco``, with the six-lane top's ``flow/lanes6/eco_vt.tcl``
and the flow's setup margin of 20 ps) gave the three LVT cells of that path
and two slew drivers their SLVT twins, which moves no cell and no wire
(``fast-top-eco-check``: 5 of 149,153 instances changed threshold). A
session of the slow corner alone then read +3.9 ps, at the output clock
gates' enables from ``sp_ret_ready``, which are SLVT already. Before the
swap ``checks-fast`` failed flat setup at SS by 1.1 ps; after it every
check passes, with flat setup +8.3 ps at SS and flat hold +6.2 ps at FF in
both modes.

The six-lane top laid out from synthesis against the mended lane (run
L6-27, 55,644 cells synthesized) failed global routing::

    [WARNING GRT-9012] 15% of the die asks for more than detailed routing can
      fill, up to 138% near (158.5, 175.6) um. With 7785 tracks over 115% and
      6 gcell edges short of free tracks ...
    [ERROR GRT-0116] Global routing finished with congestion.

The shortage lay in the middle column's spine under lane 2, which the
region between lanes 2 and 3 reaches with 7,739 nets across its edge.
Release 1.7's L6-25 had routed from its own synthesis with 5,384 gcell
edges over the adjusted capacity and none short of tracks. The top's RTL
does not change with the mend, and the mended lane's LEF view is byte for
byte release 1.7's, so the six-lane flow now lays the top out against a
base lane, release 1.7's lane built from the release copy without the patch
(``lanes6-base-lane``, which requires the two LEF views to be equal), and
its closing ECO takes the top onto the mended lane (run L6-28). Synthesized
against the base lane the top has 55,672 cells, L6-25's count.

L6-28 is L6-25's routed top with all seven stages of the closing ECO run
against the mended lane's views. The first threshold swap took 3,693 cells
from -120.1 ps, the repair on the extracted routes reached +9.7 ps and
+3.1 ps after stage 5, the port stage left none of 51 listed ports under
its flat target, the straightening stage moved two repeaters (a session laid
out as sign-off's read -10.6 ps before it), and the reset stage took
``axi_aresetn`` from +16.2 ps to +34.2 ps of shift-mode hold with two
buffers. ``checks-lanes6`` passes all eight checks: flat setup +7.0 ps at
SS, flat hold +3.4 ps at FF in function mode and +3.1 ps in shift mode, the
core flip-flops at 451.9 to 548.8 ps (skew 97.0 ps), the control ones at
618.9 to 622.1 ps, SLVT 8.6% and the spine's density 55.4%.

The database of L6-28 was made in the project's build folder, whose top
stages held L6-25's routed top from release 1.7's build, by the closing ECO
of the committed scripts. ``make -f tools/lanes6.mk lanes6`` in a second,
new checkout of commit 74fd625 with an empty build folder then built the
base lane, the top and its closing ECO: its routed top's DEF, netlist and
parasitics are L6-25's byte for byte, and its ECO's final DEF, netlist and
SS parasitics L6-28's. Its top stages were stopped three times when the
machine ran short of memory and went on from the stage stopped. Commit
f674de1 later gave the base lane's macro views a name of their own, which
gives the port stage the inputs of the build folder's run again.

7 Sign-off
==========

The whole sign-off runs were made with ``--record`` in the project's build
folder, the grade's two on five cores (``-j 5``) so that two top runs fitted
in memory side by side. C7's first run was ended by the kernel's
out-of-memory killer after 22 minutes, with FT7's run on the database
before its swap (stopped), FL5's run, a slack probe, the six-lane ECO and a
second checkout's build beside it. It was run again with two top runs and
the ECO beside it. The figures are in the following table.

=============================== ============ ============ ============ ============ ============
Figure                          CL2          FL5          C7           FT7          L6-28
=============================== ============ ============ ============ ============ ============
sign-off                        PASS, 29     PASS, 29     PASS, 31     FAIL, 30     PASS, 31
setup, function mode, SS        +114.4 ps    +67.3 ps     +59.9 ps     +17.0 ps     +2.6 ps
output setup, SS                +187.7 ps    +160.8 ps    +126.3 ps    +134.1 ps    +91.2 ps
hold, FF                        +5.4 ps      +5.7 ps      +8.6 ps      +8.1 ps      +3.4 ps
port register skew              13.8 ps      6.0 ps       13.8 ps      18.2 ps      18.4 ps
flat setup, SS                  \-           \-           +46.1 ps     +8.3 ps      +7.0 ps
flat hold, FF                   \-           \-           +5.4 ps      +6.2 ps      +3.1 ps
static drop, worst rail         0.21%        0.23%        1.88%        2.07%        1.90%
power as run, TT                35.06 mW     38.52 mW     294.49 mW    323.89 mW    229.49 mW
mutants caught                  26/30, 17/20 26/30, 17/20 27/30, 20/20 27/30, 20/20 27/30, 19/20
=============================== ============ ============ ============ ============ ============

C7 passes with 31 groups; its worst setup path runs from the scan input
``scan_in[16]`` to lane 4's ``scan_in[0]``. FT7 passes 30 groups and
fails the clock check at TT in both modes::

    FAIL  clocks       11 of 13 items passed, 8477 s
            fail slew/func/TT: 77.807 ps (at most 60), u_clock_reset.u_divider.divider_state$_DFF_P_/CLK; 1 of 18412 pins over
    SIGNOFF FAIL ckb_top_fast (not signed off): 30 passed; failed: clocks; not applicable: antenna, faults, record

The grade's tree hung the divider register on a trunk output far from it,
as the six-lane tree did in release 1.6 (run L6-22). The 1.0 GHz top holds
the divider within 80 um of its trunk output (``TOP_DIVIDER_REACH`` in
``flow/clear/top.mk``), and C7's divider pin has 37.0 ps of slew at TT; the
grade's settings set no reach, and FT6 had passed without one. The grade's
top with that reach, or with the six-lane ECO's divider repeater
(``flow/lanes6/eco_divider.tcl``) and an incremental route, was not laid
out in this release, since its sign-off run would not have ended in the
session. Its setup slack at SS is +17.0 ps at an output clock gate's enable
from ``sp_ret_ready``.

L6-28 passes with 31 groups. Its setup slack at SS is +2.6 ps, from
``sp_ret_ready`` to a return rotator's read pointer, as in release 1.7
(L6-25 +2.4 ps, L6-26 +0.4 ps), and the divider's clock pin has 57.5 ps of
slew at TT against 60 ps::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS ckb_top_lanes6: 31 passed; not applicable: antenna, faults, record

CL2's, FL5's, C7's and FT7's figures went into ``runs/signoff.csv`` at
commit 5224d82 and L6-28's at the commit after it. ``make handoff`` and
``make handoff-lanes6`` at commit 5224d82 wrote 23 files each with the
manifest ``commit 5224d82 clean`` and read every plain constraint back in
8 and 12 sessions, all passing. The grade's hand-off was not written again.

8 Not run or not met
====================

* FT7 fails sign-off's clock check on its divider's clock slew (Section 7).
* ``make signoff`` was not run as one call: its steps take about eleven
  hours one after another, more than the session. The steps that the mend
  changes were run side by side in one build folder; the base levels and
  the kit-update ECO, which it does not change, were not built again.
* A new tile behind more due pops than the lanes' write streams take waits
  for a run of one-beat hits at eight lanes (Section 3).
* The release bars were not run.

