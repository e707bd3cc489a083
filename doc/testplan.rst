==============================
Dalian-CKB top-level test plan
==============================

The top-level testbench ``ckb_tb`` drives one ``ckb_top`` instance, ``dut``,
through its scratchpad and AXI4-Lite ports and checks every answer against
the reference model of coding, lane storage and the tile protocol. The model
runs ahead of the simulation: ``model/gen_cases.py`` plays each run through
``model/ckb_model.py`` and writes a case file of operations with the outcome
that the model predicts for every tile, fetch and register read. The bench
reads the file with ``$readmemh``, so it holds no protocol model of its own
and never writes a file.

Each run is selected with ``+test=NAME`` and takes random data from
``$urandom`` seeded with ``+seed=N``. The case file fixes the coded width of
every group (the width of group g on beats b with b mod 4 = p), and the bench
draws exponents, signs and mantissas at exactly that width. Coded lengths,
lane words, statuses and free space are therefore those of the model for any
seed, while the bits differ from seed to seed. The core clock period is read
from ``+period_ns``.

1 Method
========

1.1 Scratchpad side
-------------------

The spill driver presents the beats of each tile in order and keeps a copy
of every beat of a tile that the model predicts to end ok, indexed by slot
and beat and tagged with the tile's tag. The status monitor compares every
``sp_done`` transfer with the next expected status, in the order in which
first beats were taken. The fetch driver presents requests in order, and the
return monitor compares every returned beat with the spilled copy bit for
bit, with its tag, ``sp_ret_last`` and ``sp_ret_error``. A miss must return
exactly one beat with error and last set and zero data.

Bench inputs change one twentieth of a period after the rising edge of
``clk``, as from a flip-flop, and outputs are sampled at the rising edge.
The delay is needed because the simulator runs nonblocking assignments of
initial blocks as blocking ones.

1.2 Control side
----------------

The AXI4-Lite master runs on ``clk`` and samples and changes its signals
only at control edges, which are the rising edges of ``clk`` that end a
cycle with ``ctrl_phase`` high. In the stall runs the address and data
channels of a write start up to two control cycles apart, and ``bready`` and
``rready`` are held low at random.

The chip times the AXI4-Lite ports with a two-cycle setup multicycle and
the matching hold, so a value that the master launches at one control edge
may still be in transit at the next core edge. The bench therefore drives
random values on every AXI4-Lite input (``axi_awvalid``, ``axi_awaddr``,
``axi_wvalid``, ``axi_wdata``, ``axi_wstrb``, ``axi_bready``,
``axi_arvalid``, ``axi_araddr`` and ``axi_rready``) in every core cycle that
ends without a control edge, and restores the master's values one twentieth
of a period after that edge. The values stand at the pins only at control
edges. The random values are drawn in every run, in reset too, from a
generator seeded by ``+seed``. A block that samples an input at another
edge takes random valids, addresses or data into a transfer, which the
handshake, register and answer checks of Section 3 then catch.

1.3 Ordering between operations
-------------------------------

Operations between two synchronization points run concurrently on the spill,
fetch and control ports. The generator only places operations there whose
outcome does not depend on their timing: spills into new or busy slots,
fetches of tiles that were resident at the last synchronization point, and
releases only where no spill runs beside them. A tile that ends with no
space is always followed by a synchronization point. Three deliberate
exceptions are timed by the bench itself: a spill whose first beat is
presented in the cycle after the last beat of a releasing fetch, a spill
whose first beat is presented in the cycle after the status of a no-space
tile, and a spill whose last beat is held back while other operations act on
its tile. In the first two the pop of the freed tile is due before the new
first beat, so the new tile must find the space returned.

The protocol run places first beats against other transfers and checks the
placement, so a run whose beat lands in another cycle fails rather than
testing something else. The placements are given in the following table.
The request of a fetch transfers in cycle 0 and its hit check falls in
cycle 1 (plan, Section 2.2). The spill port likewise judges a first beat in
the cycle after its transfer, from the input register, so a first beat that
transfers at the same edge as the request is judged in the cycle of the hit
check.

========================== ============================================== =============================================
Placement                  Position at the ports                          Outcome checked
========================== ============================================== =============================================
hit check of a releasing   first beat of B at the edge of A's request,    B held: its third beat is taken only after
fetch of the top tile A    and again one edge later, when the mark is     A's last beat has left (the second may follow
                           registered; ``sp_ret_ready`` low for 24 cycles the first, because ready comes from a
                                                                          flip-flop); B ends ok at A's head
tile behind a no-space     first beat of N+1 at the edge after N's last   N+1 ends no space, both are popped, every
tile N                     beat, before N's status is valid               ``LANE_FREE`` returns to its value before N
``FREE`` crossing into the first beat of T presented with the write of    either outcome of the datasheet, Section 6,
core                       ``FREE`` of T and taken before the write       told apart by ``ERRORS`` bit 3
========================== ============================================== =============================================

The ``FREE`` of T reaches the core either while T is still being spilled,
when it changes nothing and sets ``ERRORS`` bit 3, or after T has ended, when
it marks T, which is then popped. The bench reads ``ERRORS`` and follows the
matching one of two record branches that the model wrote: in the first T is
resident, the registers show its space, and a fetch returns it bit-exact; in
the second bit 3 is clear, T's space is back and a fetch of T returns one
error beat. Each branch then checks every register at a synchronization
point, so a mix of the two outcomes fails, and the watchdog fails a fetch
that hangs. The bench prints ``OUTCOME`` with the branch taken.

At a synchronization point the bench waits until every job has been answered,
polls ``STATUS`` until the block reports idle, waits 16 more cycles and then
reads ``STATUS``, all eight ``LANE_FREE`` registers, ``ERRORS``, ``SPILLS``,
``FETCHES`` and ``EVENTS`` and compares them with the model.

2 Runs
======

The runs are listed in the following table. Review findings are those of the
design review, and sections are those of the interface and register
datasheet.

============ =========================== ============================================ ================ ========================================
Run          Plusargs                    Content                                      Covers           Checks beyond those of Section 3
============ =========================== ============================================ ================ ========================================
workload     ``+test=workload``          back-to-back spills of tiles of 1 to 64      R5, R7; 3, 4,    ``FIGURE`` lines; each throughput figure
                                         beats, every group 128 bits or less, then    5, 6             divided by the lane count is at least
                                         back-to-back fetches with release in                          128; every lane back at 1024; a
                                         backward order; then runs of 32 back-to-                      ``RATE`` line for each short-tile run's
                                         back tiles of 1, 2, 3, 4 and 8 beats, each                    spill and fetch, and for each paused
                                         spilled, fetched in spill order and in                        case's spill and its hits before and
                                         reverse order, and freed; then the same                       after the pause, each at least 128 bits
                                         runs spilled again and fetched with                           a lane a cycle; an empty stack after
                                         release in reverse order; then six times                      each releasing run
                                         64 one-beat tiles with groups of 0 to 3
                                         bits, the upper 32 fetched with release
                                         in reverse order, a pause of P cycles
                                         with ``sp_fetch_valid`` low, and the
                                         lower 32 fetched in reverse order, with
                                         release at P = 12, 16, 24, 40 and 64 and
                                         without at P = 40, then freed; activity
                                         for power
stalls       ``+test=stalls +seed=2``    four rounds of tiles with 132-bit groups     5, 6, 9          fetch latency from an idle block is at
             ``+test=stalls +seed=7``    mixed in (20, 30, 50 and 100% of entries),                    most 12 cycles; nothing lost behind full
                                         random stalls of 15 to 40% on every valid                     status and return queues
                                         and ready in the first three, repeated and
                                         random-order fetches, a miss, spills beside
                                         fetches, register and fetch frees in random
                                         order; then 24 short tiles spilled while
                                         ``sp_done_ready`` is held low for 400 cycles
                                         and fetched while ``sp_ret_ready`` is held
                                         low for 400 cycles
errors       ``+test=errors``            slot busy (other tag and same tag), fetch of R1, S1, S2; 4.2, statuses, error beats, ``ERRORS`` and
                                         an empty slot, another tag, a tile still     5, 6, 7.2, 9     ``EVENTS``; the return port keeps
                                         being spilled, a stale tag, a freed but                       answering after a no-space tile is
                                         unpopped tile and a tile behind its own                       fetched
                                         release; free of a spilling tile and of a
                                         tile being fetched; no space in one lane
                                         mid-tile; a spill presented in the cycle
                                         after a no-space status, which must find the
                                         space returned; a tile ending on word 1023
                                         and a one-beat tile after it; ``FREE`` of
                                         the top tile while ``sp_ret_ready`` holds
                                         its fetch, then a spill
concurrent   ``+test=concurrent``        two rounds of a spill and a fetch at once in R8; 9            ``RATE`` lines for both streams of the
                                         every lane, about 440 words a lane each,                      first two rounds, each at least 128 bits
                                         then 40 tiles of 1 to 3 beats spilled while                   a lane a cycle
                                         40 others are fetched, so tile ends meet
                                         table reads
release      ``+test=release``           lanes nearly full, then ten times a release  R6, S1; 6, 9     every new tile ends ok and returns bit-
             ``+test=release +seed=5``   of the top tile followed in the next cycle                    exact; free words match the model; a
                                         by a 64-beat spill into the same slot; a                      top tile marked free while its fetch is
                                         release below the top that leaves no space;                   held keeps its slot on the stack and
                                         without and with stalls; then eight times a                   its space in ``LANE_FREE`` until its
                                         miss and a release of the top tile while                      last beat has left, and the spill
                                         ``sp_ret_ready`` is held low for 600 cycles,                  behind it lands at the freed head
                                         with a spill presented meanwhile, so the
                                         held answer passes eight of the sixteen
                                         entries of the return aligner's answer queue
space        ``+test=space``             slot-busy and no-space spills among resident R1; 3, 4.2,      every tile fetched and released, every
             ``+test=space +seed=6``     tiles in two different lanes, register frees 5, 6             ``LANE_FREE`` back at 1024, stack empty;
                                         out of order, spills into freed slots, then                   a stack of 256 tiles; every slot hits
                                         fetch and release of every tile in random                     with both values of each of the three
                                         order; then all 256 slots filled twice with                   high tag bits and misses with another
                                         one-beat tiles, the second time with the                      high part
                                         high tag bits complemented, the second half
                                         spilled while the first is fetched, each
                                         tile fetched with a wrong high part and with
                                         its own, and released in backward order
resets       ``+test=resets``            ``rst_n`` alone in mid-spill, mid-fetch and  R2, R3, S3; 8.2  ready and valid low in reset, access in
                                         in each of 12 cycles of an AXI write;                         the first cycle after each reset
                                         ``axi_aresetn`` alone in each of 12 cycles                    completes, counters and tiles kept
                                         of an AXI write and while tiles, spills and                   across ``axi_aresetn``, four-state check
                                         fetches carry on; both together; resets of                    of control outputs
                                         minimum and longer length at random points
                                         of random traffic
registers    ``+test=registers``         every register, address bits [1:0] ignored,  R3; 7, 9         register values, write-one-to-clear of
             ``+test=registers +seed=4`` unmapped addresses, writes to read-only                       single bits, refused clear leaves the
                                         registers, partial strobes on ``FREE``,                       tile resident, the write of a read and
                                         ``COMMAND`` and ``ERRORS``, clear of                          write pair is taken first
                                         counters and tiles, clear refused while a
                                         spill is open, a read and a write in one
                                         control cycle, stalls of 30%
protocol     ``+test=protocol``          the placed first beats of Section 1.3: a     R6; 5, 6, 9      placement of every beat; the released
                                         releasing fetch of the top tile met at its                    tile's last beat leaves before the held
                                         hit check and one cycle later, a tile                         tile's third beat; statuses, registers
                                         started on the beat after a no-space tile,                    and answers of the branch that
                                         and a spill that overtakes a ``FREE`` of                      ``ERRORS`` selects; the waiting
                                         its tag; then, with ``sp_ret_ready`` held,                    requests miss, and the later tiles stay
                                         a releasing fetch of an empty slot behind                     resident and hit; the tile that runs
                                         2-beat and 16-beat hits, and a fetch whose                    lane 2 short ends with no space and
                                         tile is freed and popped while it waits,                      misses
                                         each followed by a new tile of its tag;
                                         last, a tile that runs lane 2 alone out of
                                         space, so that lane 2 reports it after the
                                         other lanes (64 beats at eight lanes, 41
                                         at six)
pop_spill    ``+test=pop_spill``         32 one-beat tiles with groups of 0 to 3 bits 5, 6, 9          ``STATUS``, read at most 36 cycles after
                                         and a top tile of 1 to 3 beats, then 300                      the first new tile's beat, counts the
                                         back-to-back hits of the 32 in turn; the top                  second, so the first tile's status came
                                         tile freed by ``FREE`` at about cycle 20 of                   within 35 cycles; ``FETCHES`` read after
                                         the hits, a one-beat tile spilled into its                    it is below 256 of the 300 hits; at six
                                         slot as soon as the write is answered, and                    lanes the hits leave each lane's table
                                         one more on the cycle after that tile's                       free in about one cycle of four, so only
                                         status; last, every tile fetched with                         the eight-lane run holds a pop against a
                                         release                                                       fetch read in every cycle
============ =========================== ============================================ ================ ========================================

Case files exist for 6, 7 and 8 lanes, and the bench picks the one that
matches the lane count in ``CONFIG``. At six lanes the shortest pause that
the workload run can make is 17 cycles, so its pauses of 12 and 16 cycles
both run at 17.

3 Checks in every run
=====================

The following checks run on every rising edge of every run.

========================== ====================================================================
Check                      Rule
========================== ====================================================================
returned data              bit-exact against the spilled beat of the same tag, group by group
                           in the report
spill status               tag and code of every ``sp_done`` transfer in first-beat order, and
                           no status without a tile
answers                    tag, ``sp_ret_last`` and ``sp_ret_error`` of every beat, one beat
                           for a miss, no beat without a request
handshakes                 a valid output stays high with its payload until ready; ``bvalid``
                           and ``rvalid`` only for a taken write or read; ``axi_awready``
                           equals ``axi_wready`` and rises only with both valids high
control edges              every AXI4-Lite output changes only at an edge that ends a cycle
                           with ``ctrl_phase`` high and starts one with it low, in reset too,
                           except at an edge with ``ctrl_phase`` low on both sides while the
                           phase is stopped in a core reset; ``ctrl_phase`` alternates every
                           cycle and restarts within 32 cycles of the end of ``rst_n``, and
                           is low from the 9th cycle of ``rst_n`` low while it stays low
AXI4-Lite inputs           random values at the pins in every cycle that ends without a
                           control edge (Section 1.2)
reset                      ``sp_spill_ready``, ``sp_fetch_ready``, ``sp_done_valid``,
                           ``sp_ret_valid`` and the AXI4-Lite ready and valid outputs are low
                           from the 9th cycle of ``rst_n`` low, the AXI4-Lite ones from the
                           8th cycle of ``axi_aresetn`` low, and for two cycles after either
                           rises
known values               no control output is unknown from the end of the first reset on,
                           and no payload is unknown while its valid is high
registers                  every read against the model under the record's mask
watchdog                   no transfer for 5,000 cycles while work is outstanding, an AXI4-Lite
                           transfer not answered in 400 control cycles, or a run longer than
                           the limit in its case file fails the run
========================== ====================================================================

The control-edge rule is the output half of the two-cycle multicycle: the
master samples at the next control edge, two core cycles after the change.
While the control domain runs at the core rate in a core reset
(datasheet, Section 8.1), ``ctrl_phase`` stays low and the master samples
nothing, so a change there is allowed. The release 1.0 bench checked the
rule only outside every reset and in no cycle right after one, and drove
each input at its held value throughout. The random inputs of Section 1.2
are the input half.

The reset windows begin a few cycles after the reset pin falls because entry
into reset passes the two-stage synchronizer and the spine and lane
registers. Every run starts with both resets low together for their minimum
length, 16 core cycles.

Fetch latency is counted from the rising edge at which the request transfer
happens to the first rising edge that samples ``sp_ret_valid`` high, with the
block idle and ``sp_ret_ready`` held high. Each run prints ``LATENCY`` lines
for its measured fetches.

A run prints ``BENCH PASS`` as its last line when no check failed. Every
mismatch prints a ``MISMATCH`` line with the case record and cycle, then
``BENCH FAIL``, and raises ``$error``. Every run prints ``FIGURE cycles``
with its length in core cycles.

4 Running
=========

The bench's file list is ``tb/files.f``, with the RTL, the project's
simulation models and the bench. The products' RTL is the release copy that
``make clear-rtl`` patches from ``rtl/`` into ``build/clear/rtl``, whose file
list is ``build/clear/files.f``; the frozen ``rtl/`` fails the workload and
protocol runs. Case files are rebuilt with
``python3 model/gen_cases.py`` and the model's own tests run with
``python3 -m pytest model -q``. The bench is built once and run from the
project's root for each line of the runs table::

   verilator --binary --timing -Wno-fatal --top-module ckb_tb -f build/clear/files.f -o ckb_tb
   obj_dir/ckb_tb +test=workload +period_ns=1

The four-state simulator takes the same file list with ``--top ckb_tb`` and
the same plusargs.

5 Results
=========

All thirteen runs were built with Verilator 5.046 from ``build/clear/files.f``
and run with ``+period_ns=1`` on the release copy of commit 4da3d4c, and the
protocol run again once its lane 2 case was added. The results are given in
the following table. The times are wall-clock seconds
of each run, 16 seconds for all thirteen, on a machine that was running
layouts beside them. The build took about a minute.

============================= ======= ====== ==================================
Run                           Cycles  Time   Result
============================= ======= ====== ==================================
``+test=workload``            15,797  \-     pass; 1024 bits a cycle each way, in
                                             every short-tile window and after
                                             every pause too
``+test=stalls +seed=2``      12,427  1.05 s pass; fetch latency 11 cycles
``+test=stalls +seed=7``      12,389  1.28 s pass; fetch latency 11 cycles
``+test=errors``              8,323   0.69 s pass
``+test=concurrent``          5,035   0.93 s pass; 1024 bits a cycle each way
``+test=release``             20,237  2.86 s pass
``+test=release +seed=5``     20,235  2.53 s pass
``+test=space``               9,533   1.54 s pass
``+test=space +seed=6``       9,479   0.96 s pass
``+test=resets``              8,043   0.66 s pass
``+test=registers``           5,547   0.49 s pass
``+test=registers +seed=4``   5,515   0.88 s pass
``+test=protocol``            8,257   0.84 s pass; ``FREE`` before the tile's end
============================= ======= ====== ==================================

The workload row is that of the case files with the paused cases of
Section 2, whose run lasts 15,797 cycles in sign-off's bench run of the
1.0 GHz lane (run CL1), where it was not timed on its own. The workload run
prints the following figures.

=============================== =====
Figure                          Value
=============================== =====
``FIGURE lanes``                8
``FIGURE spill_bits_per_cycle`` 1024
``FIGURE fetch_bits_per_cycle`` 1024
``FIGURE cycles``               15797
=============================== =====

The ``pop_spill`` run, added in release 1.8, lasts 1,073 cycles at eight
lanes and 1,195 at six and passes at both (``clear-tb-pop-spill``,
``lanes6-pop-spill``). On the release copy without
``eco/pop_ahead_rtl.patch`` it fails at eight lanes at its ``STATUS`` read
(``clear-tb-bad-pop-spill``), and passes at six, where the hits leave each
lane's table free in about one cycle of four.

The same runs pass in Verilator from random and from all-ones initial values
(``--x-initial unique``, ``+verilator+rand+reset+2`` and ``+1``), and in the
four-state simulator both from an unknown start and from a random two-state
start of ``ckb_top``. In the four-state runs no control output is unknown
from the end of the first reset on. Earlier RTL failed two of these checks,
and both checks stay in the bench: the concurrent run measured 952 and later
967 bits a cycle on one stream, and from an unknown start the AXI4-Lite ready
and valid outputs stayed unknown until four cycles after ``rst_n`` rose.

The errors, release and space runs later gained the held-return and
all-slot cases of Section 2. Their new case files were run again in Verilator
from random and all-ones initial values and pass. The four-state runs have
not been repeated with them. The protocol run passes in Verilator from zero,
random and all-ones initial values and with seeds 1 to 3, and in the
four-state simulator. In every one of these runs the ``FREE`` reached the
core while its tile was still being spilled, so only the first branch has
run on the RTL.

Each check of the protocol run was seen to fail on a copy of the RTL with
one rule of the allocator removed. The copies and the first mismatch of each
are given in the following table.

================================================ ==========================================================
Change to the allocator                          First mismatch in ``+test=protocol``
================================================ ==========================================================
a mark made in the admission cycle not counted   third beat of the held tile taken at cycle 228, before the
                                                 last beat of the released tile had left
a registered mark on the top tile not counted    the same, at cycle 230
first beats held until every tile has completed  status of the tile behind the no-space tile ok, expected
                                                 no space
``FREE`` marks a tile that is still spilling     second branch taken, then the fetch of the tile hit where a
                                                 miss was expected
lane 2's report count never 0 (sign-off's top    cycle 7,324: status of the 64-beat tile ok, expected no
mutant 0), so completion does not wait for lane  space; at six lanes cycle 7,494, the same for the 41-beat
2's report                                       tile
================================================ ==========================================================

The control-edge checks of Section 3 in their present form (every reset
window included, and random AXI4-Lite inputs between control edges) pass
every run in the four-state simulator from an unknown start, at eight lanes
and at six (``make -f tools/sim.mk sim`` and ``sim-lanes6``), in Verilator
from random and from all-ones initial values, and in sign-off's bench check
of both levels. The resets, registers and workload runs also pass from a
random two-state start of ``ckb_top``. The random inputs come from a
generator of the bench's own, so every run keeps the cycle count of
Section 5's table. Each was seen to fail on a copy of
the RTL with one patch from ``tests/cases`` (``make -f tools/sim.mk
sim-bad``). The release 1.0 bench passes the first copy in the workload,
stalls (seed 2), resets and registers runs and the second in the resets
run. The copies and the
first mismatch of each are given in the following table.

=================================== ====================================== ==============================================
Patch                               Change to ``ckb_ctrl_regs``            First mismatch
=================================== ====================================== ==============================================
``ckb_top_bad_axi_input_edge``      input registers on ``clk``, loaded at  ``+test=registers`` cycle 32: ``CONFIG`` reads
                                    the edge between control edges         00000000, the register of a random address
``ckb_top_bad_axi_output_edge``     ready and valid outputs gated by the   ``+test=resets`` cycle 1881: AXI outputs
                                    control domain's reset                 changed at an edge that ends a cycle with
                                                                           ``ctrl_phase`` 0 and starts one with 1
=================================== ====================================== ==============================================

6 Not covered
=============

The following cases are not exercised by the bench.

* A write-one-to-clear of ``ERRORS`` in the same cycle as a new error, and
  a ``FREE`` in the same core cycle as a fetch's hit check of that tile.
  Their timing cannot be set from the ports.
* Counter wrap at 2^32 events.
* Scan shift and test mode, which have their own simulation.
* A lane count of 7. Its case files exist, but only the six-lane build
  (``make -f tools/sim.mk sim-lanes6``) has been run.
* A core-clock register that samples an AXI4-Lite input at every core edge
  and feeds a control-domain register. The control clock is derived from
  ``clk`` through cells, so in a zero-delay simulation the control
  flip-flops see the value that the core register took at that same edge,
  where the pins hold the master's value. A register loaded only at the
  edges between control edges is caught.
* The second outcome of a spill that overtakes a ``FREE`` of its tag, in
  which the command reaches the tile after it has ended. The crossing takes
  a few control cycles and a tile completes some cycles after its last beat,
  so the RTL gives the first outcome. The bench accepts either.
* A pop and a tile-end table write in one lane in the same cycle. A pop
  enters a lane's write stream only after every earlier tile of that lane
  has ended, and it holds the groups behind it until the head has moved, so
  the two requests do not meet at the table's port.
* Whether an AXI4-Lite write that is taken just before ``axi_aresetn`` takes
  effect. The datasheet leaves it to the command's progress, so only writes
  without effect are interrupted by resets.

7 Mutant survivors
==================

Sign-off's mutants check draws 30 mutants over all modules and 20 in control
logic at each level and runs every bench run against each. The lane's draw
is taken inside lane 0 of the top-level bench. The result of the runs of
Section 5, with ``+test=protocol`` in place of ``+test=registers +seed=4``,
is given in the following table.

===== ============== ============== ======== ========
Level All modules    Control logic  Lines    Branches
===== ============== ============== ======== ========
lane  26 of 30       17 of 20       100%     100%
top   27 of 30       20 of 20       99.8%    99.7%
===== ============== ============== ======== ========

Every survivor of both levels is named in the following table with the
reason that no check at the ports catches it. The numbers are those of the
draw. For each survivor every port of ``ckb_top`` was traced in every run,
from the all-ones start that the mutants check uses, and compared cycle by
cycle with the unchanged design. Where the reason is a condition that no run
reaches, the condition was counted on the lane's internal signals in every
run by a copy of the bench with probes on those signals, which is not kept
because the bench must see only the ports.

====== ====== ============================================== ======================================================
Level  Number Change                                         Outcome
====== ====== ============================================== ======================================================
lane   5      ``!pop_request`` stuck at 1 in the table's     not reachable: a pop is issued only after every lane
top    5      tile-end write grant (``ckb_alloc_table``)     has reported the popped tile and every tile below it,
                                                             and it holds the groups of later tiles until the head
                                                             has moved; in no cycle of any run did a lane request a
                                                             pop and a tile-end write together, so no port rule can
                                                             see the change
lane   7      ``test_mode`` stuck at 0 at the test pin of    shows only in test mode, where the RTL has no scan
              one write-buffer entry's clock gate            chains (``scan_out`` is tied low until the netlist is
                                                             stitched) and the datasheet defines no other port
                                                             behaviour; the scan shift simulation of the netlist
                                                             covers the gate's test pin; every run is unchanged at
                                                             the ports
lane   8      the reset term of the lane's clock gate        the write-buffer entries keep their words through a
lane   106    enables removed (``reset_n`` stuck at 1,       reset and its pointers are not cleared, but the buffer
              ``reset`` stuck at 0)                          drains within eight cycles of reset entry and every
                                                             entry is written before it is read; with each payload
                                                             masked while its valid is low, every run is unchanged
                                                             at the ports; unmasked, only ``sp_ret_data`` differs,
                                                             before the first beat after a reset; the unchanged
                                                             design gives no fixed value there either (from the
                                                             all-ones start it holds a decoded value of the lane's
                                                             start state, and after the 40-cycle reset at cycle
                                                             5,211 of ``+test=resets`` a value decoded from state
                                                             left before the reset), so the datasheet, Section 8.2,
                                                             states that a reset clears no payload and no check of
                                                             the value follows
lane   10     bit 27 of the table's write data stuck at 0    bit 27 lies in the entry's tag field, which the lane
top    27     bit 6 of the tag in a lane's write-stream      writes and never reads (only the start word and
              entry inverted                                 length leave the table); no port or register shows
                                                             it; every run is unchanged at the ports
lane   92     the turn flag between tile-end writes and      fetch reads win every conflict, or the last winner
lane   94     fetch reads of the table stuck at 0, or        keeps winning; only the cycle of a lane's tile end and
              inverted                                       of ``sp_done`` moves; see the status latency table
                                                             below, which shows that no bound with margin tells
                                                             them apart
top    17     test select stuck at 1 at the control clock    the control clock becomes ``clk`` ORed with the
              mux                                            divided clock; its rising edges are unchanged in
                                                             function mode, and the extra ones (cycle 7 of a core
                                                             reset and cycle 3 after it) fall while the control
                                                             domain is held in reset; the only port change is that
                                                             a write whose valids were registered just before
                                                             ``rst_n`` fell raises ``axi_awready`` and
                                                             ``axi_wready``, or a write response ``axi_bvalid``,
                                                             in cycles 2 and 3 of the reset, where the datasheet
                                                             allows any value until cycle 8; see the note below
top    12     bit 2 of the reset age counter inverted        caught by ``+test=resets``: ``ctrl_phase`` high in a
                                                             core reset
====== ====== ============================================== ======================================================

The status latency of a tile was measured as the cycles from the later of
its last beat transfer and the previous status transfer to the first cycle
with ``sp_done_valid`` high for it. The worst case of each run is given in
the following table.

============================= ========= ========= =========
Run                           Unchanged Lane 92   Lane 94
============================= ========= ========= =========
``+test=workload``            13        13        13
``+test=stalls +seed=2``      18        18        18
``+test=stalls +seed=7``      18        18        18
``+test=errors``              16        16        16
``+test=concurrent``          14        14        14
``+test=release``             14        14        14
``+test=release +seed=5``     14        14        14
``+test=space``               14        15        16
``+test=space +seed=6``       14        15        16
``+test=resets``              14        14        14
``+test=registers``           13        13        13
``+test=protocol``            15        15        15
============================= ========= ========= =========

A bound that separates the mutants would have to lie at 14 cycles in the
space runs, below what the stalls runs reach, and so would state the
design's exact figure for one traffic mix rather than a guarantee. A further
trial added 96 back-to-back fetches of one-beat tiles to the concurrent run,
beside one-beat spills and in a second form beside 8-beat spills, which held
a lane's fetch requests high for up to 80 cycles. Under mutant 92 a tile end
then waited at most 8 cycles for the table, because the unpacker holds a
read that is ahead of need while it would take the bank of a waiting write,
and the worst status latency of the run rose by at most 2 cycles under
either mutant (from 15 to 15 and 17 in the second form). The trial was
therefore not added to the runs.

The control domain of the unchanged RTL takes its clock from the divider's
register, so in a zero-delay simulation its flip-flops trigger after the core
flip-flops have updated at the same edge and see the core reset one control
cycle early. Under mutant 17 they trigger with ``clk`` and see the values
from before the edge, which is what static timing assumes of the netlist. The
port change therefore comes from the order of events at a shared edge, and a
rule that told the two apart would describe the simulation order rather than
the block. Its changes fall at control edges, so the control-edge rule of
Section 3 passes them as well.

The bench with the control-edge checks of Section 3 in their present form
gives the same result at the top: 27 of 30 and 20 of 20, with survivors 5,
17 and 26.

On the release 1.1 RTL with the release 1.1 bench (Section 8) the top's draw
over all modules is the same, and the draw in control logic takes one more
mutant of the return aligner and one fewer elsewhere. All six mutants of
the return aligner are caught (numbers 6 and 21, and 90, 92, 93 and 94 in
control logic), 93 first by the return payload check of Section 8.1. The
result is again 27 of 30 and 20 of 20, and the survivors are 5, 17 and 26.
Each was
traced as above with the release 1.1 bench, in the twelve runs of the
sign-off list from the all-ones start and from a random start. Under 5 and
26 no port differs in any cycle. Under 17 only ``axi_awready`` and
``axi_wready``, or ``axi_bvalid``, differ, in two cycles early in each of six
core resets of ``+test=resets`` (12 cycles). The return payload is the same
under all three in every cycle, so the payload clear gives no check that
could catch them, and the reasons in the table above stand.

The queue patch of release 1.4 changes the top's draw. With the bench of
commit 4da3d4c it left four survivors, 0, 5, 17 and 27, where 27 is the
tag bit that was 26 before. Mutant 0 holds bit 4 of lane 2's report count
in the allocator at 1, so completion stops waiting for lane 2's report.
The protocol run's last case, a tile that runs lane 2 alone out of space,
catches it at cycle 7,324 (Section 5), and the draw then gives 27 of 30
and 20 of 20 with survivors 5, 17 and 27. At six lanes the same case
places the wide groups on lane 2 in the tile's last three beats, since the
groups rotate over the lanes, and sign-off's six-lane draw then gives 27
of 30 and 19 of 20. Its survivors are the allocation table's pop grant
(8), the control clock mux's test select (19), the tag bit (26) and lane
3's output clock gate enable in the spill rotator held at 1 (107), the
kinds of the table above and of the six-lane release's own draw. The lane's draw, inside lane 0,
gives 26 of 30 and 17 of 20, the survivors of the table above. Mutant 95 of
the lane, which survived the bench before commit 4da3d4c, is caught by the
bench of that commit; which of its new cases catches it was not traced.

8 Release 1.1 payload clear
===========================

From release 1.1 the return payload is 0 while ``sp_ret_valid`` is low
(datasheet, Section 5). The bench of release 1.1 is ``tb/ckb_tb.sv`` with
``eco/return_clear_tb.patch``, which ``make -f tools/clear_tb.mk`` applies to
a copy in ``build/clear/tb/`` and runs with the patched RTL copy of
``tools/clear.mk``. The frozen bench and its runs stay as Sections 1 to 7
give them.

8.1 Checks
----------

The patch adds the checks in the following table to every run.

======================= ==================================================================
Check                   Rule
======================= ==================================================================
return payload          ``sp_ret_data``, ``sp_ret_tag``, ``sp_ret_last`` and
                        ``sp_ret_error`` are 0 in every cycle in which ``sp_ret_valid``
                        is not high, in function mode, from the 9th cycle of the first
                        ``rst_n`` low on
cases seen              at each ``SEEN`` record of a case file, every case that the record
                        names has occurred at the ports since the previous one
======================= ==================================================================

The datasheet lets a reset take up to eight core cycles to drive
``sp_ret_valid`` low, so the first cycle in which the rule must hold is the
9th of the first ``rst_n`` low. The block runs on until a later reset has
passed its synchronizer, and with ``sp_ret_valid`` low there the payload is
0 by the same rule, so every cycle from then on is checked, in reset, in the
first cycle after it and between answers. A beat that waits for
``sp_ret_ready`` keeps its whole payload, which the handshake check of
Section 3 covers.

Two cases are recognized at the ports. A held last beat is a beat with
``sp_ret_last`` that waited at least one cycle for ``sp_ret_ready`` and is
followed by a cycle with ``sp_ret_valid`` low, so no beat stood behind it.
A reset on a held beat is a cycle with ``sp_ret_valid`` low while ``rst_n``
is low, after a beat without ``sp_ret_last`` that had waited at least eight
cycles. A hit streams one beat a cycle, so such a beat has the next beat
ready behind it. In each of the three resets of this kind in the clear run
the aligner's beat-ready term was high in the cycle in which its reset
arrived, which a copy of the bench with a probe on that signal showed. The
copy is not kept because the bench must see only the ports.

8.2 Clear run
-------------

The run ``+test=clear`` has its own case files (``clear_l6.hex`` to
``clear_l8.hex``, written by ``model/gen_cases.py``) and holds the cases of
the payload clear, in the following order.

========================================== ===================================================
Part                                       Content
========================================== ===================================================
first access                               a spill, a miss and a register read presented in the
                                           first cycle after the first reset
held last beats                            a one-beat hit and a miss with tag bits [10:8] set,
                                           each answered while ``sp_ret_ready`` is held low for
                                           40 cycles; then 16 tiles of 1 to 4 beats, each
                                           fetched alone under 40% random stalls; each part ends
                                           with a ``SEEN`` record for held last beats
resets on a held beat                      an 8-beat fetch held by ``sp_ret_ready``, with
                                           ``rst_n`` falling 24 and 31 cycles after the request,
                                           and both resets 27 cycles after it, at their minimum
                                           length; a ``SEEN`` record and an access in the first
                                           cycle after each
each reset in mid-traffic                  ``rst_n`` alone, ``axi_aresetn`` alone and both
                                           together at their minimum lengths, 14 to 30 cycles
                                           into a round of fetches under 30% stalls, then an
                                           access in the first cycle after each; the tiles that
                                           survive a control reset are fetched with release
========================================== ===================================================

8.3 Results
-----------

All fourteen runs (the thirteen of Section 2 and the clear run) pass on the
patched RTL in the four-state simulator (``make -f tools/clear_tb.mk
clear-tb-sim``) and in Verilator from random and all-ones initial values.
Sign-off's lock, design, bench, coverage and mutants checks pass on a copy
of ``signoff/ckb_top_clear.toml`` whose design description lists the
patched bench and the clear run. Sign-off takes twelve runs at most, so in
that list the clear run stands in place of ``+test=stalls +seed=7``. The
figures are given in the following table.

=========================== =======================================================
Check                       Result
=========================== =======================================================
bench                       12 runs pass
coverage                    99.78% of lines, 99.72% of branches (the ``default``
                            arm of the bus state machine in ``ckb_ctrl_regs``,
                            which no state code reaches, is the one miss)
mutants                     27 of 30 over all modules, 20 of 20 in control logic
=========================== =======================================================

The new checks were seen to fail on three copies of the RTL
(``make -f tools/clear_tb.mk clear-tb-bad``). The copies and the first
mismatch of ``+test=clear`` on each are given in the following table.

======================================= ======================================================
RTL                                     First mismatch
======================================= ======================================================
release 1.0 (``rtl/``), registers from  cycle 34: payload not 0 with ``sp_ret_valid`` 0, tag
0                                       514 with last and error, held from the miss of the
                                        first access
release 1.0 from an unknown start       cycle 8 of the first reset: tag, last and error
                                        unknown with ``sp_ret_valid`` 0
``ckb_top_clear_bad_held_last``: tag,   cycle 34, as for release 1.0; the same fault fails
last and error loaded on beat take      every other run
``ckb_top_clear_bad_reset_beat``: beat  cycles 1688, 2312 and 2932, one at each reset on a
select without the reset term           held beat, and 3587 at the core reset in mid-traffic:
                                        the next beat's tag and data for one cycle
======================================= ======================================================

Of the runs of Section 2 only ``+test=resets`` fails the last copy, at a
reset in mid-fetch, so the clear run's held-beat resets are the ones that
test the reset term.

9 Six-lane lockstep
===================

The rotated selects of release 1.6 change the six-lane RTL alone, and every
port must keep its value in every cycle. ``make lockstep`` checks that by
simulation: ``scripts/lockstep_tb.sv`` drives the release copy without
``eco/rotated_selects_rtl.patch`` at six lanes, its design units renamed by
``scripts/prefix_rtl.py``, and the six-lane copy with it from one stimulus,
and compares every output in every cycle, unknown values included. The rule
first checks that the second copy is the first with the patch and nothing
else.

9.1 Stimulus and pass rule
--------------------------

Each seed draws 16 to 32 tags over fewer slots, so tags share slots, and
mixes spills of 1 to 8 beats and long ones of up to 64 with fetches with and
without release, ``FREE`` and ``CLEAR`` commands, and random AXI4-Lite
traffic. It moves between mixed traffic, back-to-back streams with every
ready high, back-pressure on ``sp_ret_ready`` and ``sp_done_ready``, fills,
fetch-heavy stretches and a drain before a clear, and resets both domains
one to three times in mid-run, some at the shortest reset. A seed passes
after 50,000 cycles with no mismatch, and only if it has seen every status,
hits, misses, releases, frees, an accepted and a refused clear and both
resets. A stretch of 5,000 cycles with no transfer fails it.

9.2 Results
-----------

The results of ``make lockstep`` at commit 837bea8 are given in the
following table.

=================================== ====== =================================================
Run                                 Seeds  Result
=================================== ====== =================================================
both copies                         16     every seed passes, 50,000 cycles each, 40 s in all
``ckb_top_lanes6_bad_head_valid``   3      every seed fails, first at ``sp_ret_valid`` in
                                           cycle 33 (seed 1)
``ckb_top_lanes6_bad_skid_index``   3      every seed fails, first at ``sp_ret_data``,
                                           ``sp_done_valid`` and ``sp_spill_ready``
=================================== ====== =================================================

The first fault leaves the push into the head entry out of the registered
head valid, and the second loads a column's skid index without the pop. In
an earlier run of the same bench, 24 more seeds of 200,000 cycles passed.
The check covers the ports only. Inside the spill rotator the entries load
through their open clock gates in reset cycles, with the new select, so
``wr_data`` at a lane's boundary differs in such a cycle while ``wr_valid``
is low. ``scan_out`` is tied at the RTL and shift mode is not driven.
