===========================================
Dalian-CKB interface and register datasheet
===========================================

Dalian-CKB stores activation tiles for one tensor core. The scratchpad spills
a tile as 1024-bit beats, the block compresses every group of eight BF16
values without loss, and a later fetch returns the tile bit-exact. This
document gives everything that is visible at the ports of ``ckb_top`` and at
the ports of the lane partition ``ckb_lane``, with the outcome of every case
where two requests meet on one tile, slot, lane or register.

1 Conventions
=============

Every interface is synchronous to the rising edge of ``clk`` unless stated.
A valid/ready transfer happens at a rising edge at which both signals are
high. Once valid is high it stays high, with its payload unchanged, until the
transfer. A cycle is one period of ``clk`` (1.0 ns in function mode).

Widths and counts below are for ``NUM_LANES`` = 8, the value of releases 1.0
to 1.2. Where the count matters, ``N`` stands for ``NUM_LANES``. Section 11
gives what changes in the six-lane derivative of release 1.3.

2 Top-level ports
=================

The ports of ``ckb_top`` are listed in the following table.

==================== ===== ========= ============================================
Port                 Dir   Width     Function
==================== ===== ========= ============================================
``clk``              in    1         core clock
``rst_n``            in    1         block reset, active low, both domains
``sp_spill_valid``   in    1         spill beat valid
``sp_spill_ready``   out   1         spill beat accepted
``sp_spill_data``    in    1024      eight groups, group g in [128g+127:128g]
``sp_spill_tag``     in    11        tile tag, the same on every beat of a tile
``sp_spill_last``    in    1         last beat of the tile
``sp_done_valid``    out   1         spill status valid
``sp_done_ready``    in    1         spill status accepted
``sp_done_tag``      out   11        tag of the finished tile
``sp_done_status``   out   2         0 ok, 1 slot busy, 2 no space
``sp_fetch_valid``   in    1         fetch request valid
``sp_fetch_ready``   out   1         fetch request accepted
``sp_fetch_tag``     in    11        tag to fetch
``sp_fetch_release`` in    1         free the tile after its last beat
``sp_ret_valid``     out   1         returned beat valid
``sp_ret_ready``     in    1         returned beat accepted
``sp_ret_data``      out   1024      returned beat, same layout as a spill beat
``sp_ret_tag``       out   11        tag of the fetch being answered
``sp_ret_last``      out   1         last beat of the answer
``sp_ret_error``     out   1         the tag was not resident
``axi_awvalid``      in    1         AXI4-Lite write address
``axi_awready``      out   1
``axi_awaddr``       in    12
``axi_wvalid``       in    1         AXI4-Lite write data
``axi_wready``       out   1
``axi_wdata``        in    32
``axi_wstrb``        in    4
``axi_bvalid``       out   1         AXI4-Lite write response
``axi_bready``       in    1
``axi_bresp``        out   2         always OKAY (0)
``axi_arvalid``      in    1         AXI4-Lite read address
``axi_arready``      out   1
``axi_araddr``       in    12
``axi_rvalid``       out   1         AXI4-Lite read data
``axi_rready``       in    1
``axi_rdata``        out   32
``axi_rresp``        out   2         always OKAY (0)
``axi_aresetn``      in    1         control domain reset, active low
``ctrl_phase``       out   1         high in the core cycle that ends with a
                                     rising edge of the control clock
``test_mode``        in    1         low in function mode
``scan_en``          in    1         scan shift enable
``scan_in``          in    4(N+1)    chains 4l to 4l+3 in lane l, the last
                                     four in the spine
``scan_out``         out   4(N+1)    as ``scan_in``
==================== ===== ========= ============================================

The AXI4-Lite ports are timed against the control clock, which is ``clk``
divided by two inside the block. ``ctrl_phase`` marks its rising edges, so the
master can run on ``clk`` with ``ctrl_phase`` as its enable: it samples and
changes the AXI4-Lite signals only at rising edges of ``clk`` that end a cycle
in which ``ctrl_phase`` is high.

3 Coded group
=============

A group is eight BF16 values ``v0`` to ``v7``, value i in bits [16i+15:16i]
of the group. Each value has sign ``s`` (bit 15), exponent ``e`` (bits 14 to
7) and mantissa ``m`` (bits 6 to 0).

For i from 1 to 7 the delta ``d_i`` is ``e_i - e_0`` modulo 256, read as a
signed 8-bit number. The width ``w`` is the smallest value from 0 to 8 for
which every ``d_i`` lies in [-2^(w-1), 2^(w-1) - 1]. For ``w`` = 0 every delta
is 0. The coded group has 76 + 7w bits, packed from bit 0 upward as follows.

=============== ================ ========================================
Field           Bits             Content
=============== ================ ========================================
header          [3:0]            ``w``, 0 to 8
base exponent   [11:4]           ``e_0``
deltas          [11+7w:12]       ``d_1`` at [12+w-1:12], then ``d_2`` to
                                 ``d_7``, each the low ``w`` bits
signs and       [75+7w:12+7w]    for value i, bits [12+7w+8i+7:12+7w+8i]
mantissas                        hold ``{s_i, m_i}``
=============== ================ ========================================

A lane appends the coded groups of a tile into one bit stream, group after
group without gaps. Bit j of the stream is bit j mod 64 of word j div 64,
counted from the tile's start word. The last word is padded with zeros. The
tile occupies ceil(L / 64) words, where L is the sum of its coded lengths in
that lane. Groups of 128 bits or less (``w`` up to 7) keep the lane at one
group a cycle; a 132-bit group (``w`` = 8) can cost a cycle of stall.

4 Spill
=======

4.1 Beats and tiles
-------------------

A tile is one or more beats, and a tile starts with the first beat after a
``sp_spill_last`` beat or after reset. The tag is the same on every beat of a
tile. Beat b of a tile carries groups 8b to 8b+7, group g of the beat in
[128g+127:128g]. With eight lanes group g of every beat is stored in lane g.
With six or seven lanes group k of a tile is stored in lane (s + k) mod N,
where s, the start lane, is the lane after the one that holds the last group
of the previous stored tile, and lane 0 after reset or a clear.

The tag's low eight bits are the tile's slot. A slot holds at most one tile,
so at most 256 tiles are resident.

4.2 Status
----------

``sp_done`` reports exactly one status for every tile, in the order in which
the tiles' first beats were accepted. The status follows the tile's last beat.

==== =========== ==============================================================
Code Name        Meaning
==== =========== ==============================================================
0    ok          every group was stored, the tile is resident
1    slot busy   the slot held a tile when the first beat arrived; every beat
                 was accepted and discarded, nothing was stored
2    no space    some lane had no room for all of its words; every beat was
                 accepted, the tile is not resident and its space is freed
==== =========== ==============================================================

A slot is busy from the first beat of a tile that takes it until that tile is
popped (Section 6). A tile that was freed but not yet popped still holds its
slot.

``sp_spill_ready`` comes from a flip-flop. It is low while the block is in
reset, while the status queue (sixteen entries) is full, and while the spill
path is held by earlier beats.

5 Fetch
=======

A fetch request carries a tag. The requests are decided in the order in which
they are accepted. A request hits when its slot holds a tile with the same tag
that is resident, that is, its spill ended ok and it is not marked free. A
request never hits a tile whose first beat was taken after the request was
accepted. On a hit the block returns the tile's beats in order, each with
``sp_ret_tag`` set to the request's tag, and ``sp_ret_last`` on the last one.
On a miss it returns one beat with ``sp_ret_error`` and ``sp_ret_last`` high
and ``sp_ret_data`` zero. Answers leave in request order.

A miss comes from an empty slot, a slot held by another tag, a tile still
being spilled, a tile that ended with no space, and a tile marked free. A
tile counts as being spilled until every lane has reported its end, which is
some cycles after its last beat. A
request with ``sp_fetch_release`` that hits marks the tile free at once, so a
later request for it misses, and the tile is popped once its last beat has
left (Section 6).

The fetch latency is the number of cycles from the cycle in which the request
transfer happens to the first cycle in which its answer has ``sp_ret_valid``
high, with an idle block and ``sp_ret_ready`` high. It is at most 12 cycles.
Back-to-back hits of tiles in the same lanes stream without idle cycles,
with or without release, and whatever pops are due or waiting (Section 6).
A tile spilled during such a run takes each of its lanes' allocation tables
for its end and for each pop ahead of it (Section 6), and the run can lose a
few cycles to it.

From release 1.1, ``sp_ret_data``, ``sp_ret_tag``, ``sp_ret_last`` and
``sp_ret_error`` are 0 in every cycle in which ``sp_ret_valid`` is low, once
``rst_n`` has first driven it low. This holds between answers, while no beat
is ready, and from the cycle in which a reset drives ``sp_ret_valid`` low to
the first beat after the reset. A beat that waits for ``sp_ret_ready`` keeps
its whole payload. The rule applies in function mode. In shift mode the
payload outputs show the scan chains, and the block must be reset before it
returns to function mode. In release 1.0 the payload has no meaning while
``sp_ret_valid`` is low, and ``sp_ret_data`` can show a beat of an earlier
answer.

``sp_fetch_ready`` comes from a flip-flop. It is low in reset and while the
request queue (four entries) is full.

6 Tile storage and space
========================

Each lane stores its part of a tile in consecutive words, starting at its
head pointer, and its head then rises by the tile's length in words. A lane
holds 1024 words. A tile whose words do not fit in some lane stores the words
that fit, up to word 1023, discards the rest, and ends with status no space.
Its length in that lane is the number of words it stored.

Every tile that is not slot busy is pushed on a tile stack at its first beat.
A tile is marked free by a release (Section 5), by the ``FREE`` register, or
at its end if it had no space. While the tile at the top of the stack is
marked free and no fetch of it is still returning beats, it is popped: its
slot becomes empty and every lane lowers its head by the tile's length in
that lane. Space therefore returns in last-in first-out order, and a tile
freed out of order keeps its space and its slot until every tile above it has
been popped. Each lane applies a pop in three cycles when it has no fetch
read to serve, so a cascade of n pops keeps the block from idle for about
3n cycles.

A pop that is due while hits are being dispatched is issued once eight
cycles have passed with no hit, so the pops of a run of releasing hits
follow the run. A first beat waiting to be taken ends this wait at once.

In each lane a pop reads the tile's length from the allocation table, which
the lane's fetch reads also use. A pop with groups of a later tile behind it
in the lane's write stream takes the table ahead of a fetch read, which then
waits one cycle, so a new tile waits for the pops ahead of it and not for
the fetches. Any other pop reads only in a cycle with no fetch read, so it
never costs a hit a cycle. A lane reads the table once for each fetch, so a
run of hits of short tiles can keep it busy, and such a pop then waits until
the run pauses or a later tile's group arrives behind it. The fetch reads
also stop while ``sp_ret_ready`` is held low. A waiting pop holds back the
entries behind it in the lane's write stream and the lane's free words.

A lane takes pops only as its write stream's credits allow (Section 7.2),
and a new tile's first beat is taken only once every due pop has been issued
(see below). A new tile behind more due pops than the lanes can take
therefore waits until they have applied enough of them, and the pops in a
lane then have no group behind them. At eight lanes a run of one-beat hits
reads every lane's table in every cycle, so such a tile waits until the run
pauses.

The first beat of a new tile is taken only in a cycle in which no pop is
issued and the tile on top of the stack is not marked free, a mark made in
that same cycle included. A marked top tile that a fetch is still returning
therefore holds the spill port until that fetch's last beat has left and the
tile is popped, so a new tile never buries space that was already freed. The
hold lasts at most one tile's return, so the scratchpad must never make
``sp_ret_ready`` wait for ``sp_spill_ready`` or for a spill status.

A tile whose first beat follows a no-space tile before that tile has ended is
pushed above it. In the lane that ran out it finds no room either and also
ends with no space, and both are popped in order.

A clear (``COMMAND`` bit 0) empties every slot, the stack and every lane when
the block is idle. The block is idle when no beat is held in the spill path,
no status is waiting, no fetch is queued or returning and every lane's write
stream has drained, so that no pop is in flight. A clear while the block is
not idle is refused and sets ``ERRORS`` bit 4. Requests taken in the cycle of
a clear are ordered after it.

A ``FREE`` or a releasing fetch sent before a tile's status has arrived can
still reach that tile once it has ended. Software should treat a tile as
resident only after its ok status, and only while no ``FREE``, release or
clear has been sent for it since its first beat.

7 Control registers
===================

7.1 Bus behaviour
-----------------

The AXI4-Lite slave handles one transfer at a time. A write is taken when both
its address and its data are valid, and ``axi_awready`` and ``axi_wready``
are raised together for one control cycle. A read and a write presented in
the same control cycle are served write first. A write takes effect only when
all four byte strobes are set. A command acts in the core by the first control
edge at which its write response can be taken, so requests and reads presented
from that edge on are ordered after it. Every response is OKAY. Unmapped
addresses read as zero and ignore writes. Address bits [1:0] are ignored.

7.2 Register map
----------------

The registers are listed in the following table. Counters are 32 bits wide
and wrap. Bits that the table does not list read 0.

====== ============= ====== =====================================================
Offset Name          Access Content
====== ============= ====== =====================================================
0x000  ``ID``        RO     0x434B4231
0x004  ``CONFIG``    RO     [3:0] lane count, [19:8] words a lane (1024),
                            [31:20] slots (256)
0x008  ``STATUS``    RO     [0] idle (Section 6), [16:8] tiles on the stack
0x00C  ``COMMAND``   WO     [0] clear tiles, [1] clear counters; reads 0
0x010  ``FREE``      WO     [10:0] tag to mark free; reads 0
0x014  ``ERRORS``    W1C    sticky: [0] spill slot busy, [1] spill no space,
                            [2] fetch miss, [3] free of a tag that is not
                            resident, [4] clear refused
0x018  ``SPILLS``    RO     tiles that ended ok
0x01C  ``FETCHES``   RO     fetches that hit, counted at their last beat
0x020  ``EVENTS``    RO     error events: each slot busy, no space, fetch miss,
                            free miss and refused clear counts one
0x040  ``LANE_FREE`` RO     one register a lane at 0x040 + 4l, [10:0] free
                            words of lane l (1024 minus its head); lanes at
                            and above the lane count read 0
====== ============= ====== =====================================================

A free of a tag that is resident marks it free. A free of any other tag
changes nothing and sets ``ERRORS`` bit 3. Counters, error bits, tiles and
lane contents live in the core domain, so ``axi_aresetn`` alone leaves them
unchanged.

``LANE_FREE`` follows a tile end within eight cycles. ``STATUS`` counts a pop
when it is issued, and ``LANE_FREE`` rises once the lane has applied it. The
pop waits in its lane's write stream behind at most seven earlier pops,
because the stream has eight credits, or nine at six lanes, where two more
wait in the spill rotator's lane queue. With three cycles a pop (Section 6)
and one cycle for the control registers' copy of the free words,
``LANE_FREE`` trails ``STATUS`` during a cascade of pops by at most
3 x 8 + 1 = 25 cycles (3 x 10 + 1 = 31 at six lanes) while the lane has no
fetch read to serve. During a run of hits in that lane a pop with no later
tile behind it waits until the run pauses, and ``LANE_FREE`` trails with it.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The core clock ``clk`` runs at 1.0 GHz in function mode and 100 MHz in scan
shift. The control clock runs at half the core rate in function mode.
``ctrl_phase`` is high in exactly the core cycles that end with a rising edge
of the control clock, so after reset it alternates every cycle. During part
of every core reset the control domain is clocked at the core rate, so that
it is reset from any start state; ``ctrl_phase`` is low then, and the AXI4-Lite
ports are in reset. ``ctrl_phase`` is low from the ninth core cycle after
``rst_n`` falls for as long as ``rst_n`` stays low.

8.2 Resets
----------

Both resets are active low and sampled synchronously after a two-stage
synchronizer. The effect of each is given in the following table.

================ ================= ==========================================
Reset            Minimum length    Effect
================ ================= ==========================================
``rst_n``        16 core cycles    whole block: slots, stack, lanes, queues,
                                   counters, errors and the control domain
``axi_aresetn``  4 control cycles  AXI4-Lite slave only: handshakes, pending
                 (8 core cycles)   responses and commands not yet passed to
                                   the core; tiles, spills and fetches go on
================ ================= ==========================================

While ``rst_n`` is low, and until the block has left reset after it rises,
``sp_spill_ready``, ``sp_fetch_ready``, ``sp_done_valid`` and
``sp_ret_valid`` are low, and so are ``axi_awready``, ``axi_wready``,
``axi_arready``, ``axi_bvalid`` and ``axi_rvalid``. While ``axi_aresetn`` is
low, and until the control domain has left reset after it rises, the AXI4-Lite
ready and valid outputs are low. The outputs take these values within eight
core cycles of ``rst_n`` falling and within four control cycles of
``axi_aresetn`` falling, the time their synchronizers and the reset sequence
take. A write whose address and data the slave has taken before
``axi_aresetn`` holds it in reset can still act, though the reset cuts its
handshake. An access presented in the first cycle after
a reset rises waits for its ready and then completes normally. Every control
output is a known value from the end of the minimum reset length on.

From release 1.1 ``rst_n`` clears the return payload, as Section 5 gives.
No other payload output is cleared, and ``sp_done_tag``, ``sp_done_status``
and ``axi_rdata`` have no meaning while their valid is low. In release 1.0 a
reset clears no payload output, so ``sp_ret_data`` can change during a reset
and then hold a value left from the state before it until the first beat
after it.

8.3 Modes
---------

========== ============= =========== ==========================================
Mode       ``test_mode`` ``scan_en`` Behaviour
========== ============= =========== ==========================================
function   0             0           normal operation
shift      1             1           scan chains shift, control domain clocked
                                     by ``clk``, reset synchronizers bypassed
========== ============= =========== ==========================================

The scan flip-flops of the kit have only an inverted output, so each chain
inverts at every stage.

9 Where requests meet
=====================

The outcome of each case where two requests meet on one resource is given in
the following table.

========================================= ===================================
Case                                      Outcome
========================================= ===================================
spill to a slot that holds a resident,    slot busy; nothing stored
spilling or freed tile
spill to a slot whose tile is due to be   the pop is issued before the first
popped when the first beat arrives        beat is taken, so the spill is ok
fetch of a tile still being spilled       miss, one error beat
fetch of a tile already being fetched     both fetches return the whole tile,
                                          in request order
fetch behind a releasing fetch of the     miss, one error beat
same tile
release by fetch and ``FREE`` of the      the first to reach the tile marks
same tile                                 it; the other finds it not resident
                                          (fetch miss or ``ERRORS`` bit 3)
``FREE`` of a tile that is being fetched  marked at once; the fetch returns
                                          every beat; the pop follows its
                                          last beat
``FREE`` of the tile that a fetch hit     the free is applied first, so the
check takes in the same core cycle        fetch misses
``FREE`` of a tile whose pop is issued    not resident, ``ERRORS`` bit 3
in the same cycle
pop due and a new tile's first beat       pop first (Section 6)
pop and a fetch read at one lane's        pop first when groups of a later
allocation table                          tile wait behind it, otherwise
                                          fetch read first (Section 6)
marked top tile still being fetched and   first beat held until the fetch's
a new tile's first beat                   last beat has left and the pop is
                                          issued
new tile behind a no-space tile that has  pushed above it; may also end with
not ended                                 no space
spill and fetch in one lane at once       both proceed; reads take each
                                          bank first, writes take free banks
clear while not idle                      refused, ``ERRORS`` bit 4
AXI read and write in one control cycle   write first
``ERRORS`` write-one-to-clear and a new   the new error stays set
error in the same cycle
counter clear and an event in the same    the event is not counted
cycle
``COMMAND`` = 3 while not idle            counters cleared, then the refused
                                          clear counts one event
========================================= ===================================

10 Lane partition ports
=======================

Each ``ckb_lane`` instance stores one lane. Every lane input and output is
registered inside the lane at its edge. The ports are listed in the following
table.

================ ===== ====== ================================================
Port             Dir   Width  Function
================ ===== ====== ================================================
``clk``          in    1      core clock
``rst_n``        in    1      synchronous reset, active low, from the spine
``test_mode``    in    1      clock gates open
``scan_en``      in    1      scan shift enable
``scan_in``      in    4      chain inputs
``scan_out``     out   4      chain outputs
``wr_valid``     in    1      write stream entry
``wr_op``        in    2      0 group, 1 pop, 2 clear
``wr_first``     in    1      group: first group of a tile in this lane
``wr_last``      in    1      group: last group of a tile in this lane
``wr_slot``      in    8      group with first, and pop: the tile's slot
``wr_tag``       in    11     group with first: the tile's tag
``wr_data``      in    128    group: the raw group
``wr_credit``    out   1      one write stream entry freed
``done_valid``   out   1      a tile has ended in this lane
``done_nospace`` out   1      it did not fit
``rd_valid``     in    1      fetch the tile of ``rd_slot``
``rd_slot``      in    8
``rd_credit``    out   1      one fetch entry freed
``ret_valid``    out   1      a decoded group
``ret_data``     out   128
``ret_last``     out   1      the tile's last group in this lane
``ret_credit``   in    1      one return entry freed in the spine
``free_words``   out   11     1024 minus the head
================ ===== ====== ================================================

The write stream carries groups, pops and clears in one order, so a lane
applies every pop that precedes a tile before it takes that tile's start word
from its head. A pop reads the slot's length from the allocation table
(Section 6) and lowers the head by it, and the entries behind it wait until
it has. A clear sets the head to 0. A tile's
table entry holds its tag, start word and length in words, and is written
when its last word has been written. ``done_valid`` then pulses once, in tile
order.

A fetch reads the slot's entry and streams the tile's decoded groups in order,
with ``ret_last`` on the last. It stops when fewer than 76 bits of the tile
remain, and starts the next queued fetch in the following cycle. The spine
fetches only tiles that are resident, and every resident tile has at least
two words in every lane.

The three streams are credited. After reset the spine holds 8 write credits
and 4 fetch credits for each lane, and the lane holds 8 return credits. A
sender spends one credit for each entry and gets it back with one pulse of
the matching credit output of the receiver.

11 Six-lane derivative (release 1.3)
====================================

Release 1.3 is the block with ``NUM_LANES`` = 6. Sections 2 to 10 hold for
it with N = 6, and this section gives what that changes at the ports and
registers. The lane partition and its ports (Section 10) are unchanged, and
the block holds six instances of it. The coding, the tile protocol, the
resets, the modes and the cases of Section 9 are unchanged.

11.1 Ports
----------

Every port keeps the width given in Section 2 except the scan ports, which
are 4 x (6 + 1) = 28 bits wide. A beat is still 1024 bits of eight groups.
The scan ports are assigned as given in the following table.

=========================== ========== ==================================
Ports                       Bits       Chains
=========================== ========== ==================================
``scan_in``, ``scan_out``   [4l+3:4l]  the four chains of lane l, l = 0 to 5
``scan_in``, ``scan_out``   [27:24]    the spine's four chains
=========================== ========== ==================================

11.2 Striping
-------------

Group k of a tile, which is group k mod 8 of beat k div 8, is stored in lane
(s + k) mod 6 (Section 4.1). The start lane s is 0 after a reset or a clear.
Every tile that is not slot busy moves it on by the tile's group count, a
no-space tile included, because its groups reach the lanes. A slot-busy tile
leaves it unchanged. A tile whose first beat is taken in the cycle of a clear
is ordered after the clear (Section 6) and starts at lane 0. A beat holds
eight groups, so beat b of a tile starts at lane (s + 2b) mod 6, and s is
always 0, 2 or 4.

The lane of each group of a beat is given in the following table for the
three lanes at which a beat can start (its first lane).

=========== ======= ======= ======= ======= ======= ======= ======= =======
First lane  Group 0 Group 1 Group 2 Group 3 Group 4 Group 5 Group 6 Group 7
=========== ======= ======= ======= ======= ======= ======= ======= =======
0           0       1       2       3       4       5       0       1
2           2       3       4       5       0       1       2       3
4           4       5       0       1       2       3       4       5
=========== ======= ======= ======= ======= ======= ======= ======= =======

The lane at which a beat starts thus takes groups 0 and 6, and the next lane
groups 1 and 7, in that order in their write streams. A fetch reads each
group from the lane that stored it, and every beat of the answer has the
layout of the spilled beat.

11.3 Throughput
---------------

A lane stores one group a cycle and returns one group a cycle while every
group codes to 128 bits or less (Section 3). Six lanes therefore sustain
768 raw bits a cycle each way, three beats in four cycles, on a run of
back-to-back tiles. During a long spill ``sp_spill_ready`` is therefore low
in one cycle in four on average, and during a long answer ``sp_ret_valid``
is low in one cycle in four. Neither follows a fixed pattern, because each
lane has its own spill queue and its own return FIFO. Back-to-back hits in
spill order or in reverse spill order stream at this rate with no cycle lost
between one answer and the next, which is what the sentence of Section 5 on
idle cycles means at six lanes. In another order the groups of the hits can
fall unevenly on the lanes, and the rate is lower, down to about 512 bits a
cycle for one-beat tiles that start on the same lane. The fetch latency
limit of Section 5, 12 cycles, is unchanged.

11.4 Space
----------

The block holds six lanes of 1,024 words, 6,144 words in all, and the rules
of Section 6 apply to each lane. A tile of B beats puts 8B div 6 groups in
every lane and one more group in each of the 8B mod 6 lanes from s onward.
Every tile therefore puts at least one group in
every lane, and a resident tile holds at least two words in every lane.

11.5 Registers
--------------

``CONFIG`` reads 0x10040006: 6 in [3:0], 0 in [7:4], 1024 in [19:8] and
256 in [31:20]. ``ID`` is unchanged, so software tells the derivative from
the eight-lane block by ``CONFIG``'s lane count. The ``LANE_FREE`` registers
of lanes 0 to 5 lie at 0x040 to 0x054. The two offsets above them, 0x058
and 0x05C, which hold lanes 6 and 7 at eight lanes, read 0, and a write to
them changes nothing and gets an OKAY response, as at every unmapped
address (Section 7.1). Every other register reads and acts as in Section
7.2.
