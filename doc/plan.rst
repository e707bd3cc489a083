==============================
Dalian-CKB implementation plan
==============================

Dalian-CKB is the activation checkpoint buffer of one tensor core. It takes
1024-bit beats of BF16 activations from the core's scratchpad, codes every
group of eight values without loss, stores the coded stream in eight lane
partitions with four data banks each, and returns a tile bit-exact when the
backward pass fetches it. The block is hardened on ASAP7 at 1.0 GHz at the
SS corner (0.63 V, 100 C), as one lane partition ``ckb_lane`` placed eight
times and a top level ``ckb_top`` whose logic lies in a spine between two
rows of four lanes.

This plan is the specification of the implementation. The ports, the coded
group's field order, the tile protocol and the registers are specified in
the *Dalian-CKB interface and register datasheet*, which this plan does not
repeat.

1 Size and lane count
=====================

The lane count is the parameter ``NUM_LANES`` of ``ckb_pkg``, legal from 6 to
8. It is set after the first synthesis to the legal value that brings the
block nearest 224,000 cells, and before pins and floorplan are drawn. Each
lane moves 128 raw bits a cycle, so the block moves 128 times the lane count.

The planned and first synthesized sizes are given in the following table.
The synthesized figures come from the runs listed in the runs record.

============ ========= ============= ================= =======================
Level        Instances Planned cells Synthesized cells Macros in each instance
============ ========= ============= ================= =======================
``ckb_lane`` 8         26,000        13,916            4 banks, 1 table
``ckb_top``  1         16,000        37,278            none
Block                  224,000       148,606           40
============ ========= ============= ================= =======================

1.1 Result of the first synthesis
---------------------------------

The first synthesis of both levels gave 13,147 cells for a lane and 37,529
for the top's own logic. After the fixes of the first testbench runs the
lane has 13,916 cells (3,754 flip-flops, 36 clock gates) and the top 37,278
(17,856 flip-flops, 609 clock gates). More lanes always bring the block nearer 224,000 cells, so the
rule sets ``NUM_LANES`` to 8, its largest legal value. The corrected planned
size is 14,000 cells a lane after placement and 38,000 for the top, about
150,000 for the block. The lane is half its estimate because its buffers are
small (an eight-word write buffer, an eight-word read window with two spare
words, and queues of four and eight entries). The top is more than twice its estimate because the
return aligner holds eight 129-bit entries for each lane (8,256
flip-flops), which the return credits need to cover the round trip across
the spine, and the ingress holds the input, skid and lane registers of two
1024-bit beats. Every cell serves the function, and no logic was added for
size.

2 Units and pipelines
=====================

2.1 Spill path
--------------

Every scratchpad input is captured in a register without enable. The
captured beat passes a two-entry skid buffer, which lets ``sp_spill_ready``
come from a flip-flop. The striping stage splits the beat into groups, marks
the first and last group of each tile in each lane, and sends them into the
lanes' write streams through one spine register per lane. A lane registers
every input at its edge, then encodes each group in two stages (deltas and
width, then compaction to a 132-bit vector with its length), appends it to
the tile's bit stream in the packer, and writes the words through a write
buffer into four word-interleaved banks.

The packer's bit-pointer update is the first of two loops that must close in
one cycle: a 7-bit add of the coded length, the compare that emits a word and
the select of the new pointer, beside the 256-bit shifter that places the
group at the pointer. The coded length is computed one stage earlier, in the
encoder, so the loop holds only the add, the compare and the select.

2.2 Fetch path
--------------

The fetch pipeline is given in the following table. Cycle 0 is the cycle in
which the request is held in the top's input register. The table holds ten
cycles, so two of the twelve that the statement of work allows are spare.

===== =============================================== =========
Cycle Stage                                           Level
===== =============================================== =========
0     request in the top's input register             spine
1     slot lookup and hit check, dispatch register    spine
2     lane input register                             lane
3     allocation table read                           lane
4     first two words read from the banks             lane
5     words in the unpacker buffer                    lane
6     group extracted                                 lane
7     group decoded, lane output register             lane
8     aligner register in the spine                   spine
9     top output register, ``sp_ret_valid`` high      spine
===== =============================================== =========

The unpacker holds the second loop that must close in one cycle: the header
is extracted at the read pointer, its length is decoded and added to the
pointer. The unpacker stops when fewer than 76 bits of the tile remain, which
is less than the shortest coded group, so it needs no group count, and it
starts the next queued tile in the following cycle.

2.3 Bank access
---------------

Each bank does one access a cycle. Reads take priority and go in pairs, since
words w and w+1 always lie in different banks. The write buffer holds at
least four words and issues them one at a time, oldest first, each as soon as
its bank is free. A write stream therefore never stays aligned against a read
stream, and a lane sustains one group in and one group out every cycle.

A read pair that the unpacker does not need yet waits one cycle when it would
take the bank of the oldest buffered write. Not needed means that at least
seven words are buffered, which holds three coded groups of 128 bits from any
read pointer, so the wait never starves extraction. Without it a full read
window pauses reads for one cycle, the write buffer drains two words, and the
next read pair lands on exactly the banks of the two oldest writes, which
held a concurrent spill at 952 bits a cycle. Two spare words in front of the
read window let reads run until seven words are held. A tile's first read,
which comes straight from the table, never waits, so the fetch latency is
unchanged.

3 Tile protocol and allocator policy
====================================

The tile protocol is defined in the interface datasheet, Sections 4 to 6 and
9. The allocator implements it with a slot table of 256 entries (valid, tag
high bits, state and start lane) and a tile stack of 256 entries in spill
order. The policy is as follows.

* A tile is pushed when its first beat is taken and its slot check passes. A
  slot-busy tile is never pushed, reaches no lane and writes no entry.
* A no-space tile is pushed, its lanes write entries with the words they did
  store, and it is marked free when its last lane reports.
* A pop lowers each lane's head by the popped tile's length in words, read
  from the lane's own allocation table. The start field (10 bits) therefore
  never has to hold 1024, and a tile with no words in a full lane has length
  0.
* Pops and tile starts reach each lane in one ordered write stream, and a
  lane takes a tile's start word from its head only after it has applied
  every earlier pop.
* The first beat of a new tile is taken only in a cycle with no pop issued
  and with the top tile not marked free, so a tile pushed right after a
  release never buries freed space. A marked top tile that is still being
  fetched holds the spill port until its last beat has left.
* A pop is due when the top tile is marked free and no fetch of its slot is
  still returning, counted over every outstanding hit of that slot.
* A due pop waits until eight cycles have passed with no hit dispatched,
  unless a first beat is waiting, so the pops of a run of releasing hits
  follow the run.
* Each lane's write stream queue counts the groups it holds. A pop waits in
  the lane controller's read state for its table read, which the allocation
  table grants ahead of a fetch read while groups wait behind the pop, and
  otherwise only in a cycle with no fetch read. A tile spilled behind a pop
  therefore waits for the pop alone, while a pop with nothing behind it
  never costs a hit a table cycle. A waiting pop holds back tile-end writes
  and the entries behind it in the write stream.

The protocol was model-checked before the allocator's RTL was written. The
models, their sizes, the counterexamples they found and the rules that
followed are described in the *Dalian-CKB tile protocol model check*, whose
rules the allocator implements.

4 Clocks
========

The clocks are given in the following table.

=============== ====================== ============ ========== ==============
Clock           Source                 Function     Shift      Insertion
=============== ====================== ============ ========== ==============
``clk``         port ``clk``           1.0 ns       10 ns      at most 595 ps
``clk_ctrl``    ``clk`` divided by 2   2.0 ns       ``clk``    at most 714 ps
=============== ====================== ============ ========== ==============

Uncertainty is 30 ps for setup and 10 ps for hold in every mode, with 5% OCV
derates on cells and nets and 10% on the SRAM macros, whose Liberty is for the
typical corner only.

4.1 Insertion and skew budget
-----------------------------

Every core flip-flop, in the spine or in a lane, must arrive within 595 ps
and within 100 ps of every other. The budget splits as follows. The measured
columns give the routed block at SS, from the top's routed clock report,
the flat insertion check and the lane's routed report, for the base (runs T9
and 9) and the kit-update ECO (runs TE1 and E1).

========================================== =================== =================== ===================
Segment                                    Budget              Base                ECO
========================================== =================== =================== ===================
clock port to each lane's clock pin        315 to 345 ps       327.5 to 338.4 ps   328.4 to 339.3 ps
lane clock pin to its flip-flops           150 to 210 ps       150.1 to 175.5 ps   151.9 to 179.2 ps
every core flip-flop                       465 to 555 ps       475.8 to 541.6 ps   478.5 to 543.7 ps
spine flip-flops, delayed into the window  465 to 555 ps       508.3 to 541.6 ps   509.7 to 543.7 ps
control flip-flops                         at most 714 ps      529.9 to 531.4 ps   531.5 to 533.1 ps
divider register, outside the window       before the control  348.9 ps            349.7 ps
                                           flip-flops
========================================== =================== =================== ===================

The window leaves 40 ps below the 595 ps limit and 10 ps within the 100 ps
skew limit. A lane tree of 100 ps spread with pin arrivals apart by 20 ps
would reach 120 ps of skew, so each lane is held to a 60 ps spread of its
own, which its own sign-off checks, and the top matches its eight pins within
30 ps. The divider takes its clock from the trunk at the middle of the spine.

The divider register is the only core-clocked flip-flop outside the window.
Its output is the source of ``clk_ctrl``, so the control clock reaches the
control flip-flops one clock-to-output and one control tree after the
divider's own clock. The divider is clocked early by that delay, about
180 ps, so that the control flip-flops meet the spine's mean and the
crossings between the clocks keep their skew small. The paths into and out
of the divider are timed with that offset, and sign-off's skew figure for
the core clock counts it.

4.2 The top's clock tree
------------------------

The top's tree is built over the spine's flip-flops and the eight lane clock
pins, which the tree builder hangs early by the insertion delay that the
lane's view gives. Before the tree, the placement region of the control units
is lifted (the tree builder keeps its buffers out of a region) and the
control clock's three entry pins, the divider register's clock, the clock
gate that passes the core clock during reset and the test input of the
control clock mux, are held back. After the tree, buffers at the root delay
the spine's flip-flops to a mean of 555 ps at SS on placement estimates
(523 ps once routed), the divider and its gate
are hung on the trunk where the control flip-flops meet the spine's mean, and
the mux's test input where the core clock arrives as the divided clock does
at its other input. The trunk nets are routed on M5 to M7. The scan chains
are stitched again by clock leaf, so a scan link crosses between leaves
once for each leaf, and the divider's own scan link takes a delay chain.
The first routed tree aimed at 530 ps and reached the lane clock pins at
299 to 315 ps, below their budget, because routing takes about 30 ps off
the placement estimate. The aim of 555 ps brings them into it.

4.3 Crossings between the clocks
--------------------------------

The two clocks are related and every crossing between them is timed. A core
value read in the control domain is a level or lasts at least two core
cycles. A control command lasts one control cycle, two core cycles, and the
core acts on it once, in the cycle that ``ctrl_phase``'s internal copy marks.

5 Resets
========

All flip-flops use synchronous reset, because the ASAP7 scan flip-flop has no
asynchronous reset. Every clock gate is open while its domain is in reset.

5.1 Core reset
--------------

``rst_n`` passes a two-stage synchronizer on ``clk``. The synchronized reset
reaches every lane through one register stage in the spine and one in the
lane, and the spine's own logic takes a copy delayed to match, so every core
flip-flop leaves reset in the same cycle. The core reset enters the control
domain's reset at once. The divider is held, with ``clk_ctrl`` stopped low,
only after the control domain has seen two rising edges of ``clk_ctrl`` in
reset. It restarts in a fixed phase when the core reset ends, and the control
domain is then held in reset for two more rising edges of ``clk_ctrl``,
counted by core flip-flops that the core reset initializes. A divider that
powers up in its held state therefore still resets the control domain.

A held divider gives no edge at all, and from an unknown start no register can
make a known edge while every input stands still. One cycle after the divider
is held, the core clock itself therefore passes to the control domain through
a clock gate, so every control flip-flop is reset while ``rst_n`` is low. The
gate closes when the core reset ends, and the divider restarts two cycles
later. With ``rst_n`` sampled low from edge 0, the reset is in effect at edge
1, the divider is held at edge 5, the core clock passes from edge 7, and the
AXI4-Lite outputs are known and low from edge 8, so the sequence uses 9 of the
16 cycles of the minimum length. The control domain leaves reset 7 cycles
after ``rst_n`` rises.

5.2 Control reset
-----------------

``axi_aresetn`` passes a two-stage synchronizer on ``clk_ctrl`` and resets
the control domain alone. Tiles, spills and fetches carry on, and commands
already passed to the core complete.

5.3 Minimum lengths
-------------------

The minimum length of each reset covers its synchronizer, the spine and lane
stages and the divider's hold sequence. With ``rst_n`` sampled low from edge
0, every spine and lane flip-flop is in reset by edge 6 and every control
flip-flop by edge 8 (Section 5.1), so the sequence needs 9 cycles and the
minimum of 16 core cycles leaves 7 cycles of margin for the input's phase
and the synchronizer.
For ``axi_aresetn`` one control cycle samples it, two synchronizer stages
pass it and one control edge applies it, so the minimum is 4 control cycles
(8 core cycles).

6 Modes and scan
================

The modes are function (``test_mode`` and ``scan_en`` low) and shift (both
high, ``clk`` at 100 MHz). Every flip-flop is on a scan chain, four chains in
each lane and four in the spine, so the block has 4 x (lanes + 1) chains. In
test mode the control domain is clocked by ``clk`` through the test clock mux,
the reset synchronizers are bypassed, and every clock gate is open. The ASAP7
scan flip-flop has only an inverted output, so each chain inverts at every
stage. The flow swaps the flip-flops for scan flip-flops after the floorplan
and stitches the chains by location after the first global placement.

7 Timing budgets
================

The scratchpad ports and ``ctrl_phase`` have 450 ps outside the block against
``clk``, and the AXI4-Lite ports 1,000 ps against ``clk_ctrl``, with a minimum
of 0. Every top output comes straight from a flip-flop, and every top input
goes straight to one, except the four ready inputs of the output interfaces
(``sp_ret_ready``, ``sp_done_ready``, ``axi_bready`` and ``axi_rready``). A
registered ready cannot keep a registered output streaming one transfer a
cycle, since the output register must load its next value at the edge of the
transfer. Each of these inputs therefore reaches its output stage's valid
flip-flop, FIFO pointers and clock gates (eight for the 1024-bit return
register), and none drives the enables of 1024 flip-flops.

At the lane boundary the lane has 40% of the period inside its pins and the
top 60% outside. The lane's constraints therefore set 600 ps input and output
delays. Every lane input and output is registered at the lane's edge, so the
400 ps inside hold only a pin-to-register path, and the 600 ps outside hold a
spine register, the wire across the channel and the clock skew between them.

8 Floorplan
===========

8.1 Lane
--------

Utilization is the standard-cell area (taps, tree and repair buffers
included, fill and decap excluded) over the core area less the macro
footprints, measured on the routed lane, and the target is 52% within two
points. Scan adds 11 to 13% of area on ASAP7 and the flow a further 8 to 24%,
so the first outline uses 1.25 times the synthesized cell area, and is
corrected once from the first routed lane. The core area is the macro area
(3,160 um2) plus that cell area divided by 0.52, at a width-to-height ratio of
1.2.

The derivation for the synthesized lane is given in the following table.

=============================== ====================
Quantity                        Value
=============================== ====================
synthesized cell area           2,229.4 um2
grown cell area (x 1.25)        2,786.7 um2
core area (macros + grown/0.52) 8,519.2 um2
core outline                    101.520 x 86.400 um
die outline                     105.840 x 90.720 um
routed utilization              52.1%
=============================== ====================

The core is rounded to the placement grid, and the die adds the rows and taps
around it. The first routed lane reached 53.4% and the lane after the
testbench fixes 52.1%, both within the target band, so the outline needed no
correction.

The lane's pins lie on its north edge, on M5, with the clock pin near the
middle. The input and output registers sit along that edge, the encoder,
packer, unpacker and decoder in the middle band, and the five macros in one
row along the south edge. The banks stand upright in two mirrored pairs, each
sharing a pin channel, with the table and logic between the pairs so that the
4 mW banks do not form one hot band.

8.2 Block
---------

The block is 460.080 by 233.280 um (ratio 1.97). Four lanes of 105.840 um
with three channels of 10.8 um and the die margins give the width, and two
lanes of 90.720 um with a spine of 47.52 um give the height. The spine's rows
hold the top's 37,300 cells at a synthesized density of 0.35, which leaves
room for the clock tree's delay buffers and hold repair. Column c, counted from the
west, holds lane 2c in the north row and lane 2c+1 in the south row. The north
row is mirrored about the x axis, so every lane's pin edge faces the spine.
The channels between lanes in a row are at most 12 um wide. The spine holds
all of the top's logic, with each group's ingress and return registers under
its own column and the allocator, control registers and divider at the
middle.

On the north edge the groups run from 0 in the west to 7 in the east, each
group's spill and return bits alternating bit by bit, so groups 2c and 2c+1
lie above column c. The scratchpad's control pins lie between groups 3 and 4.
On the south edge ``clk`` lies at the middle with ``rst_n``, ``ctrl_phase``,
``test_mode`` and ``scan_en`` beside it, AXI4-Lite on one side and the scan
ports along the rest. The signals of a south lane cross the north lane above
it on M6 and M7, which the lanes leave free.

8.3 Power grid and drop
-----------------------

Lanes route signals on M1 to M5 and the top on M1 to M7. A lane's grid has M1
and M2 rails and M5 and M6 straps, and its supply pins are the M6 straps. The
top's grid runs M8 and M9 over the whole die and reaches the lanes and the
spine's own M5 and M6 straps through M7. The block is fed from the chip's
bumps, each rail on a 50 um pitch, and every bump is modelled as source points
on the M9 straps under a 16 um pad. The static drop is at most 3% per rail,
shared as 0.5% inside a lane, which is fed over all its M6 straps, and 2.5% in
the top, at the workload's power with 4 mW per data bank and 2 mW per table.

A lane's M4-M5 supply vias to the banks' M4 stripes stay 45 nm clear of
the banks' signal pins, which end 24 nm before the stripes begin: the kit's
M4 spacing is 40 nm, and one M5 strap runs over data bank 3's pin edge.

The top's straps are as follows. M8 and M9 carry no signals; their straps
of 1.4 um keep the kit's 1.0 um spacing for straps over 1 um wide, and three
M9 straps of each rail lie under every bump pad.

===== ========= =================== ==========================================
Layer Width     Pitch for each rail Reaches
===== ========= =================== ==========================================
M5    0.12 um   5.4 um              spine rows, through M2 and the rails
M6    0.288 um  5.4 um              spine band only (lanes have their own)
M7    0.544 um  5.4 um              lanes' M6 pins and the spine's M6 straps
M8    1.4 um    5.0 um              whole die, horizontal
M9    1.4 um    5.0 um              whole die, vertical, fed by the bumps
===== ========= =================== ==========================================

9 Memories
==========

The macros are given in the following table. Both have Liberty at the typical
corner only, so sign-off derates them by 10% and every figure that rests on
them is an estimate.

================= ====================== =================== ===== ============= =====
Use               Wrapper                Macro               Count Size (um)     Power
================= ====================== =================== ===== ============= =====
Data bank         ``ckb_sram_256x64``    ``fakeram_256x64``  32    16.72 x 42.00 4 mW
Allocation table  ``ckb_sram_256x32``    ``fakeram7_256x32`` 8     8.36 x 42.00  2 mW
================= ====================== =================== ===== ============= =====

All signal pins lie on one long edge on M4. Read data follows the clock edge
by 218 ps, and setup and hold are 50 ps. The kit's model of the data bank ORs
on write and the table's ships only a stub, so the project simulates both with
its own models, which overwrite on write and return the old word when a read
and a write meet on one address.

10 Kit update
=============

After first closure a rule update bans every 4-input AOI and OAI cell and the
smallest-drive SLVT flip-flops, and raises wire capacitance on M1 to M5 by 8%.
A script derives the changed platform from the installed kit, and the change
is taken by ECO on the routed databases of both levels with outlines and pins
frozen, so one ECO lane serves all eight placements.

10.1 Derived platform
---------------------

The changed platform is written at build time from the installed kit, so no
kit file is committed. A flip-flop family is the set of SLVT cells whose
Liberty holds an ``ff`` group and whose names differ only in the drive
suffix, so DFFHQNx1, DFFHQNx2 and DFFHQNx3 form the family DFFHQN. The kit's
multi-bit flip-flops are described by ``ff_bank`` groups and are not families
under this rule. Every drive of AOI22, AOI211, AOI31, OAI22, OAI211 and OAI31
is banned in the L, R and SL flavours, together with the smallest drive of
each SLVT flip-flop family. The 46 banned cells are given in the following
table.

====================================== ================ ========= =====
Family                                 Drives           Flavours  Cells
====================================== ================ ========= =====
AOI22, OAI22                           xp33, xp5, x1    L, R, SL  18
AOI211                                 xp5, x1          L, R, SL  6
OAI211                                 xp5              L, R, SL  3
AOI31, OAI31                           xp33, xp67       L, R, SL  12
DFFHQN, DFFLQN, DFFASRHQN, SDFH, SDFL  x1               SL        5
DFFHQ, DFFLQ                           x4, the only one SL        2
====================================== ================ ========= =====

The banned cells stay in the derived Liberty of every corner, marked
``dont_use``, and are added to the flow's own dont-use list. They are not
removed, because the ECO starts from routed databases that still hold them,
and those instances must keep their timing until they are replaced. The
base lane holds 516 banned instances (515 OAI22x1 and one AOI22x1) and the
top's own logic 510 (475 OAI22x1, 33 AOI211x1 and two AOI22x1). The scan
flip-flops are LVT and none is banned. A count of banned instances in the
DEF and the netlist of each level must be zero after the ECO.

The wire capacitance of M1 to M5 rises by 8% in two places. In the
extraction rules, the coupling and fringe coefficients of every M1 to M5
table are multiplied by 1.08, while every resistance and the M6 to M9 tables
are kept. The kit has one set of rules for all corners, so the derived SS, TT
and FF rules are equal. The layer RC that the flow uses for its estimates
changes as given in the following table (resistance unchanged).

===== ========================== ===============
Layer Kit (fF/um)                Derived (fF/um)
===== ========================== ===============
M1    1.0e-10, a placeholder     1.08e-10
M2    0.184542                   0.199305
M3    0.153955                   0.166271
M4    0.189434                   0.204589
M5    0.171593                   0.185320
===== ========================== ===============

With the derived rules a 99.6 um net of the base lane on M2 to M4 reads
19.97 fF against 18.49 fF, and the lane's wires 23.73 pF against 21.97 pF.

11 Verification
===============

The Python reference model codes and decodes groups, keeps each lane's bit
streams, heads and tables, and runs the tile protocol. The testbench reads
the cases that the model generates and checks every returned beat bit-exact,
every status and the lanes' free space. The tile protocol is model-checked in
two Murphi models, one of its messages and one of the allocator's pipeline.
Sign-off runs the testbench on the RTL and on the netlists, and measures the
throughput figures from its workload run.

12 1.1 GHz speed grade (release 1.2)
====================================

Release 1.2 implements the block a second time, at 1.1 GHz at SS (0.63 V,
100 C), as a product beside the 1.0 GHz one. The grade keeps release 1.1's
function cycle for cycle: the same ports, a fetch latency of 11 cycles and
128 raw bits a lane a cycle, so eight lanes move 8 x 128 bits x 1.1 GHz =
1,126 Gbit/s each way. Its RTL is release 1.1's (the frozen RTL with the
return payload clear patch), and so is its testbench. The 1.0 GHz products
(base, kit-update ECO and release 1.1) stay buildable and unchanged.

The grade is built on the updated kit of Section 10 from synthesis on. The
46 banned cells are marked dont_use in every stage and are never
instantiated, and the 8% higher capacitance of M1 to M5 is in the layer RC
and the extraction rules of every stage and of sign-off. The lane is
synthesized afresh, without the replacement cells of the kit-update ECO.

12.1 Clocks
-----------

The core period is 1/1.1 GHz = 909.1 ps, set at 909 ps, and the control
clock remains ``clk`` divided by 2. Uncertainty, OCV derates and the shift
clock are those of Section 4. The clocks are given in the following table.

=============== ====================== ============ =================
Clock           Source                 Function     Shift
=============== ====================== ============ =================
``clk``         port ``clk``           909 ps       10 ns
``clk_ctrl``    ``clk`` divided by 2   1,818 ps     ``clk``, 10 ns
=============== ====================== ============ =================

12.2 Insertion and skew
-----------------------

The insertion limits match the tensor core's neighbours, which keep their
own clock trees, so they stay in picoseconds and the budget of Section 4.1
is kept unchanged at 909 ps. The window for the grade is given in the
following table. Section 4.1's own aim of 465 to 555 ps for the core
flip-flops lies inside it.

========================================== ==================
Segment                                    Budget
========================================== ==================
clock port to each lane's clock pin        315 to 345 ps
lane clock pin to its flip-flops           150 to 210 ps
every core flip-flop, measured flat        460 to 560 ps
control flip-flops                         at most 714 ps
skew within each domain                    at most 100 ps
========================================== ==================

12.3 Port budgets
-----------------

The neighbours also keep their wiring to the block, so nothing shortens the
outside part of a port path, and the outside budgets stay in picoseconds
instead of scaling with the period. A scratchpad port path keeps 909 - 450
= 459 ps inside the block and loses the whole 91 ps of the shorter period,
as a register-to-register path does. The budgets are given in the following
table. The minimum is 0 for every port.

============================================ ============ =================
Ports                                        Clock        Outside, maximum
============================================ ============ =================
scratchpad ports and ``ctrl_phase``          ``clk``      450 ps
AXI4-Lite ports                              ``clk_ctrl`` 1,000 ps
lane pins, the spine's side (60%)            ``clk``      545 ps
============================================ ============ =================

At the lane boundary the split of Section 7 is applied to 909 ps, so the
lane has 0.4 x 909 = 364 ps inside its pins and the spine 0.6 x 909 = 545 ps
outside. The lane's constraints set 545 ps input and output delays in both
modes, since shift mode keeps the function mode's split as it does at
1.0 GHz.

Two figures follow the period. Sign-off holds the registers on port paths
within 5% of the period of their mean arrival, which is 45 ps at 909 ps
against 50 ps at 1.0 GHz. The reset inputs (``rst_n`` and ``axi_aresetn``)
reach only the first stage of their synchronizers, and their maximum delay
of one core period becomes 909 ps, with no hold check.

12.4 Power and drop
-------------------

An SRAM macro's power scales with its access rate, 1.1 times that of the
1.0 GHz grade, so the drop is computed with 4.4 mW a data bank and 2.2 mW a
table. The static drop is held to 0.5% in a lane and 2.5% in the top, as in
Section 8.3.

12.5 Outlines and lane area
---------------------------

The grade keeps the outlines, pin positions and pin order of the kit-update
ECO's routed databases at both levels, so the chip's floorplan takes either
grade and one lane view serves all eight placements. The lane's die is
105.840 by 90.720 um, its core 101.520 by 86.400 um, and the block's die
460.080 by 233.280 um. The lane's outline is set to the frozen one and is
not derived from the grade's netlist as in Section 8.1.

The frozen core leaves 8,771.3 - 3,160.1 = 5,611.2 um2 beside the macros.
At the top of the 52% band, 54%, the lane's standard cells (taps, tree and
repair buffers included) are therefore bounded at 3,030 um2, against
2,952 um2 (52.6%) in the kit-update lane, which leaves 78 um2 for the
repair at 909 ps. Sign-off's cell area leaves out the lane's 18.4 um2 of
taps, so its goal is 3,011 um2. The repair spends threshold voltage before
area: late paths take SLVT cells first, and only then are cells sized up or
buffers added. SLVT stays within 32% of the cells. A lane that cannot close
inside the band is reported with its figures, and the outline is not grown
without a new plan.

12.6 Closure
------------

The grade is closed by implementation, with no stage added. Synthesis and
repair aim at 909 ps from the start, and the top's repair keeps its 20 ps
setup margin. The paths read first are the allocator's ``fetch_count`` to
``slot_state`` path, timed flat, the ``sp_ret_ready`` paths to the eight
output clock gate enables, ``sp_done_ready`` to the allocator's status
count, the payload D inputs and the qualified beat-ready tree, and the
lane's unpacker header loop. Each is read both on sign-off's extraction and
on the flow's own parasitics, which the flat check and the hand-off use and
which read the worst paths lower.

Where a path's cause is logic depth, it is restructured within its cycle
with every register kept, as a further patch in ``eco/`` applied after the
payload clear patch, and proved equal to release 1.1's RTL. The fetch
latency and the testbench's cycle counts therefore stay as they are. Hold
does not change with the period, but the repair at 909 ps sizes up more
cells, so hold is read again at FF.

12.7 Constraints and sign-off
-----------------------------

The grade's constraints and sign-off configurations are given in the
following table. Level, clock, mode and port names are those of the 1.0 GHz
grade.

===== ======================================= ======================================== ============================== =====================================
Level Function mode                           Shift mode                               Configuration                  Locked limits
===== ======================================= ======================================== ============================== =====================================
lane  ``constraints/ckb_lane_fast_func.sdc``  ``constraints/ckb_lane_fast_shift.sdc``  ``signoff/ckb_lane_fast.toml`` ``signoff/ckb_lane_fast.limits.toml``
top   ``constraints/ckb_top_fast_func.sdc``   ``constraints/ckb_top_shift.sdc``,       ``signoff/ckb_top_fast.toml``  ``signoff/ckb_top_fast.limits.toml``
                                              unchanged
===== ======================================= ======================================== ============================== =====================================

Both configurations use the updated kit's corners and freeze ports, pins,
pin order and outline against the kit-update ECO's routed databases. The
top's configuration places the grade's lane in all eight places and reads
its views and its sign-off report. The grade's results are given in the
runs record.

13 Six-lane derivative (release 1.3)
====================================

A second variant of the tensor core spills 768 bits a cycle, so release 1.3
builds the block with six lanes, which Section 1 allows, to save area and
power. The derivative keeps release 1.1's function at six lanes: the same
functional ports and widths, the same register map, the same coding and 128
raw bits a lane a cycle. Its RTL is release 1.1's (the frozen RTL with the
return payload clear patch) with ``NUM_LANES`` set to 6 in a copy of the
package, which builds the spill and return rotators.
``make -f tools/lanes6.mk lanes6-rtl`` writes the copy to
``build/lanes6/rtl`` and stops unless its package differs from release 1.1's
in that one line and every other file is byte-identical. The testbench is
release 1.1's locked bench, built with ``CKB_TB_LANES`` set to 6. What the
derivative changes at the ports and registers is given in the interface
datasheet, Section 11.

The lanes are the kit-update lane of run E1, unchanged in all six places,
with its GDS, abstract, Liberty and sign-off report. Only the top is
implemented again, at 1.0 GHz on the updated kit of Section 10 from
synthesis on, with the banned cells never used and the derived RC in every
stage. The clocks, modes, resets, port budgets, insertion window, Vt mix,
routing layers and drop shares are those of the eight-lane top (Sections 4
to 8). The 1.0 GHz products and the 1.1 GHz grade stay buildable and
unchanged.

13.1 Function and throughput
----------------------------

Six lanes move 6 x 128 = 768 raw bits a cycle each way, 768 Gbit/s at
1.0 GHz. The ports keep their 1024-bit beats, so the spill port takes three
beats in four cycles on average. The return port gives three in four for
hits in spill order or in reverse spill order, and less in another order, in
which the groups of the hits can fall unevenly on the lanes (datasheet,
Section 11.3).
Group k of a tile goes to lane (s + k) mod 6, where the start lane s follows
the last group of the previous stored tile (datasheet, Sections 4.1 and
11.2). A beat gives two groups to lanes s and s + 1 and one to each other
lane, and the next beat starts two lanes further on, so over three beats
every lane takes four groups and the lanes stay evenly loaded across tiles
of every length. A start lane taken from the slot would put the extra groups
of short tiles on two lanes and lose throughput (design review G1). The
start lane steps by two from lane 0, so it is always 0, 2 or 4, and column c
always takes one adjacent pair of groups, the even one in lane 2c and the
odd one in lane 2c + 1.

The spill rotator stands between the ingress's head register and the
lanes. Each lane has a queue of three entries of 128 bits. Group k of a beat
goes to lane (pointer + k) mod 6, so a lane's first entry of the beat is
selected from groups 0 to 5 and its second, where it has one, from groups 6
and 7. The return rotator keeps an eight-entry FIFO for each lane, as the
aligner does at eight lanes, and position k of the assembled beat reads
lane (phase + k) mod 6, from that lane's second entry when k is 6 or 7.
Both rotators are built only below eight lanes.

The rotators' selects reach every bit of a lane or a group across the
spine, so below eight lanes their controls come from registers of their
own, loaded with the next cycle's values: the head answer's valid, hit and
start lane, each return FIFO's one-group and two-group fill, and each group
column's copy of the head's source and skid index. The spill queue entries
take their data under their clock gates through a select that no issue
decision feeds. Every port keeps its value in every cycle, and the
eight-lane products build none of this logic.

The six lanes' peak is exactly 768 bits a cycle, so every lost cycle shows
in the throughput figures, and both directions are measured. Each figure is
the raw bits moved over the cycles from the first to the last beat of one
run of back-to-back tiles of 1 to 64 beats, counted inclusively, in which
every group codes to 128 bits or less and the scratchpad never stalls. The
workload run gives the figures in the following table.

=============================== ===== ============
Figure                          Value Goal
=============================== ===== ============
``FIGURE lanes``                6     exactly 6
``FIGURE spill_bits_per_cycle`` 770   at least 768
``FIGURE fetch_bits_per_cycle`` 768   at least 768
``FIGURE cycles``               1693
=============================== ===== ============

The run moves 473 beats. The fetch takes 630 cycles, 768.8 bits a cycle, and
one lost cycle would give 767.6 and fail the goal, so no fetch cycle is
lost. The spill takes 629 cycles, one fewer, because the rotator's queues
take the last beats before the lanes have stored them. The figures come from
the six-lane bench (``make lanes6-sim``) and from sign-off's bench group of
``ckb_top_lanes6``. The goals themselves are judged by the whole sign-off
run.

13.2 Capacity, registers and scan
---------------------------------

Capacity falls to six lanes of 1,024 words, 6,144 words against 8,192, and
the 256 slots are kept. ``CONFIG`` reads 6 in its lane count field, and the
``LANE_FREE`` offsets of lanes 6 and 7 read 0 and ignore writes (datasheet,
Section 11.5). Every flip-flop is on one of 4 x (6 + 1) = 28 scan chains,
four in each lane on ports 0 to 23 and the spine's four on ports 24 to 27.

13.3 Outline
------------

The lane's outline, pitch and channel are those of the eight-lane block.
Column c holds lane 2c in the north row, mirrored, and lane 2c + 1 in the
south row, as in Section 8.2, so three columns set the width. The height is
the two lane rows with their margins and the spine between them, so only
the spine's height is free. The specification allows at most 85% of the
eight-lane block's area, 91,200 um2, which bounds the spine on the 2.16 um
row grid at the ceiling given in the table below. Three lane columns cannot
make 2:1 with two rows, so the block is about 1.3:1.

The spine's height is set by two needs. The trial synthesis puts 9,315 um2
of standard cells in the spine, against 7,298 um2 for the eight-lane top
counted the same way, whose routed spine held 11,252 um2, a growth of 1.54.
The derivative's spine therefore needs about 14,300 um2 once routed, which
is 55 to 65% of spine rows 64.7 to 76.4 um tall. The signals that cross the
column boundaries (Section 13.4) need every horizontal track that the spine
can have, so the spine is taken at its ceiling, and its cells are then
expected at the bottom of that band. The outline is given in the following
table.

================================ ======================= ===========================
Item                             Eight lanes             Six lanes
                                 (release 1.1)
================================ ======================= ===========================
lane outline                     105.84 x 90.72 um       same
lane pitch, channel              116.64 um, 10.8 um      same
columns                          4                       3
die width                        460.08 um               343.44 um
lane rows with their margins     185.76 um               same
spine height                     47.52 um                77.76 um, the ceiling
spine rows                       45.36 um                75.60 um, 25,801 um2
die height                       233.28 um               263.52 um
die area                         107,327.5 um2           90,503 um2 (84.3%)
aspect ratio                     1.97                    1.30
spine cells, synthesized         7,298 um2               9,315 um2, 36.1% of the
                                                         rows
spine cells, routed              11,252 um2, 54% of the  about 14,300 um2, about
                                 rows                    56% of the rows
================================ ======================= ===========================

The routed cell areas count taps and buffers and leave out fill and decap,
as the runs record does.

13.4 Signals across the column boundaries
-----------------------------------------

At eight lanes groups 2c and 2c + 1 flow straight down to column c. At six
lanes every lane takes groups from every part of the beat, so spill and
return data cross the spine from column to column. The selects stand where
their outputs are used: the spill rotator's at the lane queues under their
lanes, the return rotator's at the output registers under the pins of their
group, and the ingress and output registers under their pins. The lane
queues and return FIFOs stand under their lanes, and the control units at
the middle of the spine. The count of the signals that must then cross each
boundary is taken from the RTL's selects by ``scripts/crossings.py`` and is
given in the following table. Boundary 0|1 lies at the middle of the
channel between columns 0 and 1, and east counts signals whose source lies
west of it. Clocks, resets, ``test_mode``, ``scan_en`` and the scan chains
are left out.

=========================== ======== ======== ======== ========
Signals                     0|1 east 0|1 west 1|2 east 1|2 west
=========================== ======== ======== ======== ========
spill data, first entries   346      422      680      88
spill data, second entries  0        256      0        256
spill control and tag       4        33       33       4
return data, first entries  256      512      352      256
return data, second entries 256      0        512      0
return control and tag      4        7        7        4
lane requests and status    28       18       18       28
total                       894      1,248    1,602    636
total, both ways            2,142             2,238
=========================== ======== ======== ======== ========

Each boundary is crossed by horizontal wires on M4 and M6 in the spine and
on M6 over the two lane rows, where the lanes leave M6 free but for their
supply straps. The tracks are given in the following table. A track is
blocked where a wire on it would come nearer a supply strap than the kit's
wide-metal spacing. Every spine rail reaches the M5 straps through a via
stack every 5.4 um, whose M4 pad leaves the M4 tracks beside each rail no
straight run along the spine.

=========================== ====== ============ ================ =====
Layer and band              Tracks Under straps Beside rail vias Free
=========================== ====== ============ ================ =====
spine M4                    1,619  0            544              1,075
spine M6                    1,215  185          0                1,030
M6 over the north lane row  1,418  212          0                1,206
M6 over the south lane row  1,417  212          0                1,205
total                       5,669  609          544              4,516
=========================== ====== ============ ================ =====

The spine's M6 tracks are counted between its 28 M6 supply straps, and each
lane row's between the lanes' 32 M6 straps. Every boundary sees the same
tracks.

The spine therefore has 2,105 free horizontal tracks at each boundary. With
the selects as written, the 2,142 signals at 0|1 take 102% of them and the
2,238 at 1|2 take 106%, so 37 and 133 signals go over the lane rows on M6,
where each row has about 1,205 free tracks. The spine's own cells then keep
no M4 or M6 for their own wiring at the boundaries. An M6 wire over a lane
row reaches the spine on M7 at each end. Each column has 611 to 620 free M7
tracks over the north row, after the north pins, and 1,207 to 1,292 over
the south row, so M7 access is not the limit.

The count falls where a select is split and its part over the sources
beyond a boundary is built before it and sent as one wire. Selecting both
the first and the second entries before each boundary leaves 1,810 signals
at 0|1 and 1,294 at 1|2, 86% and 61% of the spine's free tracks, with none
over the lanes. Selecting only the second entries before the boundary
removes 256 return signals at 1|2 and none at 0|1. Because the start lane
is always even, each first-entry select only ever uses three of its six
inputs. A select in each column that sends on only the groups in use in the
beat would bring both boundaries to about 1,300 signals, the least that can
cross, but the RTL's selects are written for every start lane.

The placement must hold each group's ingress and output registers under its
pins and each select at its destination to reach the count of the table. The
placement of run L6-3, without such regions, crossed 2,503 nets at 0|1 and
3,241 at 1|2, and that of run L6-2, with only the rotators' registers held
under their lanes, 6,528 and 6,273.
Run L6-10 holds each lane's rotator registers and each group's port
registers in bands, with every logic cell whose loads or drivers all lie in
one band (``flow/top/spine_regions.tcl``), and crossed 2,909 nets at 0|1
and 2,272 at 1|2. The selects' first gates, which synthesis shares between
destinations, stand at their data's source there; boundary 1|2 comes
within 2% of the table's count, and 0|1 exceeds it by 36%. On that routed
database the selects across the boundaries missed setup by 324.8 ps at
sign-off, through repeater chains of small buffers and chains piled up at
the lanes' edges; a closing ECO on the routed database (run L6-12:
threshold swaps, those chains taken out, repair on the extracted routes)
met it with +13.1 ps, with no register, pin or lane moved. The project's
flat timing check, which takes the port reference at the mean clock
arrival of the whole hierarchy, then missed at the ports alone (-11.7 ps
setup, -9.9 ps hold); the ECO's port stage (run L6-13) repaired those
ports against that reference, and flat timing and sign-off both pass there.

13.5 Pins
---------

The north edge holds the 2,106 scratchpad pins, 2 x 1,024 data and 58
control, on M7, spread evenly over the free M7 tracks between the top's
straps from 2.19 to 340.82 um. They follow the scratchpad's order: groups 0
to 7 from west to east, each group's spill and return bits alternating bit
by bit, and the control pins between groups 3 and 4. Their mean pitch is
0.161 um, and the least is one track, 0.064 um, where the eight-lane edge
kept two tracks a pin. The group spans are given in the following table.
Groups 2 and 5 straddle a column boundary.

===== ========= ======= ==========================================
Group From (um) To (um) Column
===== ========= ======= ==========================================
0     2.19      43.09   0
1     43.22     84.11   0
2     84.24     125.90  0 for the group's bits 0 to 89 on each port,
                        1 for the other 38
3     126.03    166.99  1
4     176.02    217.74  1
5     217.87    258.77  1 for the group's bits 0 to 39 on each port,
                        2 for the other 88
6     258.90    299.79  2
7     299.92    340.82  2
===== ========= ======= ==========================================

The control pins lie between 167.12 and 175.89 um.

The south edge is as at eight lanes with three columns: ``clk`` at the
middle with ``rst_n``, ``ctrl_phase``, ``test_mode`` and ``scan_en`` beside
it, AXI4-Lite west of the clock, the scan ports of each lane's chains under
its column, and the spine's four chains, ports 24 to 27, east of the clock.
The block has 2,274 signal pins, 2,106 north and 168 south, all on M7.

13.6 Clock tree, grid and bumps
-------------------------------

The top's tree is built by the eight-lane top's scripts (Section 4.2) to
the budget of Section 4.1, unchanged. The lane clock pins are reached at
315 to 345 ps, every core flip-flop at 460 to 560 ps measured flat, the
control flip-flops by 714 ps, and the skew in each domain is at most
100 ps. The clock enters at the middle of the south edge. The die is
narrower than at eight lanes and the trunk shorter, so the window is reached
by the tree's own stages rather than by wire delay.

The top's grid is that of Section 8.3 on the smaller die, and the block is
fed from bumps on the same 50 um pitch for each rail. The static drop stays
within 2.5% at the top and 0.5% in a lane.

13.7 Cells and power
--------------------

The top's own logic is planned at about 45,000 cells. The spill rotator
adds its queues and lane output registers, the return rotator's six FIFOs
of eight groups take the place of the aligner's eight, and two lanes' share
of the ingress and allocator is dropped. The ceiling is twice the plan,
90,000 cells. The trial synthesis gave 52,653 cells with the six lane
instances, 17% above the plan and within the ceiling, with 19,029
flip-flops and SLVT at 1.3% of the cells.

The block's power is planned at about 165 mW with the specification's SRAM
figures, against 204 mW at eight lanes (release 1.1). The SRAM takes
6 x (4 x 4 + 2) = 108 mW of it, against 144 mW. This is an estimate, like
every figure that rests on the SRAM models.

13.8 Fetch latency
------------------

The fetch latency is counted as the datasheet counts it (Section 5), from
the cycle of the request transfer, cycle 0, to the first cycle with
``sp_ret_valid`` high, and it is at most 12 cycles. At six lanes the start
lane holds groups 0 and 6 of the first beat, and a lane's unpacker extracts
one group a cycle, so the first beat waits for a second group from the
start lane and the next. The worst case from an idle block has both of the
start lane's groups at 132 bits, which span five words (design review G2).
Its pipeline, read from a trace of the RTL, is given in the following
table.

===== ==================================================== ===========
Cycle Stage                                                Level
===== ==================================================== ===========
0     request transfer, into the allocator's input         port
      register
1     slot lookup and hit check                            spine
2     dispatch register to all six lanes                   spine
3     lane input register, allocation table read           lane
4     table entry to the unpacker, words 0 and 1 read      lane
5     words 0 and 1 out of the banks, words 2 and 3 read   lane
6     words 0 and 1 in the unpacker's window, word 4 read  lane
7     words 0 to 3 in the window, group 0 extracted        lane
8     group 0 in the extracted group register, word 4 in   lane
      the window, group 6 extracted
9     group 0 decoded into the lane output register, group lane
      6 in the extracted group register
10    group 0 in the return rotator's lane FIFO, group 6   lane, spine
      decoded into the lane output register
11    group 6 in the lane FIFO, every lane ready, the beat spine
      selected and loaded into the output register
12    ``sp_ret_valid`` high with the first beat            spine
===== ==================================================== ===========

A group of 128 bits or less lies within the first two words. When the two
groups of each lane that gives two are 128 bits or less and 256 bits or less
together, the first group is extracted in cycle 6 and the first beat leaves
in cycle 11. A first group of 132 bits needs word 2, and a pair of more than
256 bits needs word 4. Either moves the second group to cycle 8, which gives
a latency of 12. The read of word 4 is issued in cycle 6 right behind the
second pair and reaches the window in cycle 8, so the third read adds no
cycle. The worst case is therefore 12 cycles, with none spare, against 11 at
eight lanes. The return rotator needs no path around its FIFOs, and no
register may be added on the return path, a repeater stage for the crossings
of Section 13.4 included.

The table of Section 2.2 numbers its rows from the input register, one
less than this count, and shows the eight-lane path with no 132-bit group
in the first beat, 10 cycles by this count, which no run measures. A 132-bit
group in the first beat adds the eleventh cycle that the bench measures at
eight lanes.

The worst case is measured twice at six lanes. The stalls run (seed 2)
fetches 12 tiles from an idle block, four in 11 cycles and eight in 12.
Three of them have both of the start lane's groups at 132 bits, at start
lanes 2 and 4. The directed check ``make lanes6-latency``
(``scripts/fetch_latency_tb.sv``) spills four tiles whose first beat has
groups 0 and 6 at 132 bits, at start lanes 0, 2 and 4, confirms the start
lane's words through ``LANE_FREE``, and measures 12 cycles for each. With
one more spine register on the return path
(``tests/cases/ckb_top_lanes6_bad_return_stage.patch``) both fail at 13.

13.9 Constraints and sign-off
-----------------------------

The derivative is signed off as its own level, ``ckb_top_lanes6``, with the
clock, mode and port names of the eight-lane top and its constraints
(``constraints/ckb_top_func.sdc`` and ``constraints/ckb_top_shift.sdc``) on
the updated kit's corners. Its configuration places the kit-update lane,
with its views and its sign-off report, in all six places. The flow settings
are ``flow/lanes6/top.mk`` over those of the eight-lane top, with the pin
order ``flow/lanes6/ckb_top.pins``. The top is built in ``build/lanes6/`` by
``tools/lanes6.mk``, and its bench runs by ``tools/lanes6_bench.mk``. The
files and the limits that differ from the eight-lane top are given in the
following table.

======================== ================================ =====================================
Item                     Eight-lane top                   Six-lane top
======================== ================================ =====================================
configuration            ``signoff/ckb_top.toml``         ``signoff/ckb_top_lanes6.toml``
locked limits            ``signoff/ckb_top.limits.toml``  ``signoff/ckb_top_lanes6.limits.toml``
bump sources             ``signoff/ckb_top_bumps.toml``   ``signoff/ckb_top_lanes6_bumps.toml``
cells, ceiling           32,000                           90,000
``FIGURE lanes``         not checked                      exactly 6
spill and fetch figures  at least 128 a lane              at least 128 a lane and 768
die area                 at most 107,328 um2              at most 91,200 um2
======================== ================================ =====================================

The port budgets, the drop share of 2.5%, M7 as the top routing layer and
every other limit are the eight-lane top's. The derivative's results are
given in the runs record.
