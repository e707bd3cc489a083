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
workload     ``+test=workload``          back-to-back spills of tiles of 1 to 64      R5, R7; 3, 4, 5  ``FIGURE`` lines; each throughput figure
                                         beats, every group 128 bits or less, then                     divided by the lane count is at least
                                         back-to-back fetches with release in                          128; every lane back at 1024
                                         backward order; activity for power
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
                                         held answer passes every entry of the return
                                         aligner's answer queue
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
============ =========================== ============================================ ================ ========================================

Case files exist for 6, 7 and 8 lanes, and the bench picks the one that
matches the lane count in ``CONFIG``.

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
control edges              every AXI4-Lite output changes only at a control edge outside reset;
                           ``ctrl_phase`` alternates every cycle and restarts within 32
                           cycles of the end of ``rst_n``, and is low from the 9th cycle of
                           ``rst_n`` low while it stays low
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
simulation models and the bench. Case files are rebuilt with
``python3 model/gen_cases.py`` and the model's own tests run with
``python3 -m pytest model -q``. The bench is built once and run from the
project's root for each line of the runs table::

   verilator --binary --timing -Wno-fatal --top-module ckb_tb -f tb/files.f -o ckb_tb
   obj_dir/ckb_tb +test=workload +period_ns=1

The four-state simulator takes the same file list with ``--top ckb_tb`` and
the same plusargs.

5 Results
=========

All twelve runs were built with Verilator 5.046 from ``tb/files.f`` and run
with ``+period_ns=1`` on the RTL of the checkout. The results are given in the
following table. The times are wall-clock seconds of the run alone, 6.8
seconds for all twelve. The build takes about 25 seconds.

============================= ======= ====== ==================================
Run                           Cycles  Time   Result
============================= ======= ====== ==================================
``+test=workload``            1,645   0.10 s pass; 1024 bits a cycle each way
``+test=stalls +seed=2``      12,411  0.69 s pass; fetch latency 11 cycles
``+test=stalls +seed=7``      12,437  0.67 s pass; fetch latency 11 cycles
``+test=errors``              8,323   0.47 s pass
``+test=concurrent``          5,153   0.29 s pass; 1024 bits a cycle each way
``+test=release``             20,237  1.12 s pass
``+test=release +seed=5``     20,235  1.14 s pass
``+test=space``               10,531  0.63 s pass
``+test=space +seed=6``       10,477  0.72 s pass
``+test=resets``              8,043   0.42 s pass
``+test=registers``           5,547   0.29 s pass
``+test=registers +seed=4``   5,515   0.29 s pass
============================= ======= ====== ==================================

The workload run prints the following figures.

=============================== =====
Figure                          Value
=============================== =====
``FIGURE lanes``                8
``FIGURE spill_bits_per_cycle`` 1024
``FIGURE fetch_bits_per_cycle`` 1024
``FIGURE cycles``               1645
=============================== =====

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
not been repeated with them.

6 Not covered
=============

The following cases are not exercised by the bench.

* A write-one-to-clear of ``ERRORS`` in the same cycle as a new error, and
  a ``FREE`` in the same core cycle as a fetch's hit check of that tile.
  Their timing cannot be set from the ports.
* Counter wrap at 2^32 events.
* Scan shift and test mode, which have their own simulation.
* Lane counts of 6 and 7. Their case files exist, but a build with the other
  lane count (and ``+define+CKB_TB_LANES`` set to it for the scan ports) has
  not been run.
* A new tile's first beat presented in the exact cycle of a releasing fetch's
  hit check, and a tile started on the beat after a no-space tile, before
  that tile has ended. The bench has no operation that places a beat at such
  a cycle, and the model completes a tile before it starts the next one.
* A spill of a tag sent before a ``FREE`` of that tag has crossed into the
  core. Its outcome depends on the phase of the crossing.
* A pop and a tile-end table write in one lane in the same cycle. A pop
  enters a lane's write stream only after every earlier tile of that lane
  has ended, and it holds the groups behind it until the head has moved, so
  the two requests do not meet at the table's port.
* Whether an AXI4-Lite write that is taken just before ``axi_aresetn`` takes
  effect. The datasheet leaves it to the command's progress, so only writes
  without effect are interrupted by resets.
