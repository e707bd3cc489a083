==============================================
Plain hand-off constraints and their read-back
==============================================

The hand-off carried the working constraints of each level and mode, which
source the sign-off tool's helper for the mean clock arrival at the
registers and cannot be read where that tool is not installed. The hand-off
now takes plain SDC written from the kit-update ECO's routed databases, and a
read-back in a fresh OpenSTA session proves each file against the hand-off's
own netlist, parasitics and views. The chip's multicycle on the AXI4-Lite
ports is handed off beside them as ``ckb_top_integration.sdc``.

1 Writing the constraints
=========================

``flow/handoff/write_sdc.tcl`` reads the routed database, the SS parasitics
and the working constraints with the clock tree built, and writes them with
the timer's ``write_sdc``. The writer resolves the helper into a
``-reference_pin`` on every port delay and keeps the generated clock on its
pin, the case analysis, the lumped and per-macro derates, the driving cells,
the loads and both reset exceptions. It drops every comment and heads the
file with its own stamp, so the script replaces the stamp with the file's
banner and ``set_units -time ps -capacitance fF``, and puts each exception's
reason back above it. Two runs gave identical files.

The first read-back of shift mode timed no port path at the top. The
helper's reference pins lie behind clock gates, and OpenSTA loses the clock
of every register behind a gate in that mode (Section 2). In shift mode the
script therefore moves each reference pin to the flip-flop on a gate-free
branch of the tree whose SS arrivals lie closest to it::

    reference pin u_unpacker.g_window[6].word[25]$_DFF_P_/CLK replaced by stream_data[76]$_DFF_P_/CLK, arrivals within 2.68 ps
    reference pin u_return_aligner.gen_direct.gen_lane[4].gen_entry[1].entry_data[125]$_DFF_P_/CLK replaced by u_return_aligner.ret_credit[6]$_SDFF_PP0_/CLK, arrivals within 0.30 ps

``make -f tools/handoff.mk handoff-sdc-compare`` reads the working and the
plain file of each level and mode in separate sessions of the router's timer
on the same database. In function mode every slack figure agrees to 0.00 ps
at SS. In shift mode the moved pin shifts the lane's port paths by up to
2.7 ps. At FF the plain files keep the SS pin while the helper picks one for
FF, and the port paths move by up to 4.9 ps (top, output hold, 17.78 against
22.65 ps). The worst hold slack moves in no level or mode::

    slack ckb_top_func_slow_working setup 78.08 hold 28.61 in_setup 93.35 ...
    slack ckb_top_func_slow_plain setup 78.08 hold 28.61 in_setup 93.35 ...
    largest difference at fast: 4.87 ps (ckb_top_shift_fast out_hold)
    largest difference at slow: 2.68 ps (ckb_lane_shift_slow in_setup)

2 Read-back
===========

``make -f tools/handoff.mk handoff-sdc-check`` runs
``flow/handoff/check_sdc.tcl`` in OpenSTA 3.1.0 once for each level, mode and
corner, with the installed kit's cell libraries, the kit's SRAM views for the
lane and the hand-off's lane views for the top. It refuses a file holding
anything but SDC commands and object queries (a ``source``, a procedure, a
variable or an absolute path). It fails on any message while the file is
read, on a register without a clock, a port without a delay, a loop and an
unconstrained endpoint. It reads the chip fragment after the top's
function-mode figures. The fragment raised the worst setup slack through the
AXI4-Lite inputs from 538.6 to 2,538.6 ps and through the outputs from 604.3
to 2,604.3 ps at SS, so both multicycles match paths.
``handoff-sdc-check-bad`` fails the four bad cases of
``tests/cases/ckb_lane_bad_handoff_*.sed``::

    FAIL plain: source_func.sdc line 9: 'source' is not an SDC command
    FAIL read: Warning 366: port_func.sdc line 349, port 'wr_strobe' not found.
    FAIL unconstrained: Warning: There is 1 unconstrained endpoint.
    FAIL unconstrained with test_mode released:   ret_valid

In shift mode OpenSTA leaves 4,026 endpoints of the lane and 17,160 of the
top unconstrained, while the router's timer leaves none with the same file.
The kit's clock gate carries the rising clock edge on its default arc alone,
and its conditional arc (``ENA + !ENA * SE``) is a falling arc. With
``test_mode`` held at 1 OpenSTA evaluates that condition to 1 and drops the
default arc, so every register behind a clock gate loses its clock::

    u_decoder.u_data_gate.u_icg CLK GCLK constant SE=1

No plain SDC can avoid this without changing the mode. The check therefore
takes the shift-mode figures as read, then releases ``test_mode`` in the same
session and requires every endpoint to be constrained but the clock gates'
own test enables, which the static pin drives directly (36 in the lane and
609 at the top). No figure is taken released, because the released pin also
opens paths that shift mode does not have. The bad case in shift mode shows
that a missing output delay still fails.

3 Figures
=========

The read-back figures are given in the following table beside sign-off's for
the same databases. The lane's come from its ECO sign-off report. The top's
ECO report was missing, because the release run that last wrote that folder
was stopped, so ``signoff run signoff/ckb_top_eco.toml --only slack`` was
run again and gave run TE1's 88.2 and 7.9 ps. Setup is at SS and hold at FF.

====== ====== ============== ============== ============ ============ ===============
Level  Mode   Setup WNS,     Setup WNS,     Hold WNS,    Hold WNS,    Untimed in the
              read-back      sign-off       read-back    sign-off     read-back
====== ====== ============== ============== ============ ============ ===============
lane   func   107.1 ps       113.7 ps       8.3 ps       8.0 ps       0
lane   shift  9,107.1 ps     9,113.7 ps     9.1 ps       8.0 ps       4,026
top    func   78.3 ps        88.2 ps        8.5 ps       7.9 ps       0
top    shift  5,317.4 ps     5,324.1 ps     9.7 ps       7.9 ps       17,160
====== ====== ============== ============== ============ ============ ===============

The setup differences come from the parasitics, not from the constraints.
The worst path is the same in both timers: ``u_unpacker.head[2]`` to
``u_unpacker.count[3]`` in the lane in both modes,
``u_tile_allocator.fetch_count[0]`` to ``slot_state[248]`` at the top, and
``rst_n`` to the enable of the divider's clock gate in the top's shift mode.
The router's timer gives 106.8, 78.1 and 5,317.2 ps for them with the working
constraints on the hand-off's parasitics, within 0.4 ps of OpenSTA. Sign-off
extracts the layout afresh. On the top's function-mode path the hand-off's
parasitics put the launch clock at 574.0 ps against 581.6 ps, the capture
clock 7.0 ps earlier and the data path 9.7 ps longer. On the lane's path the
data arrive at 1,005.8 ps against 996.5 ps.

The hold figures of function mode differ by at most 0.6 ps, on other pairs
of the same registers. Sign-off's worst hold pairs in shift mode
(``u_unpacker.g_window[7]`` to ``g_window[6]`` in the lane, ``slot_tag_high``
registers at the top) lie behind clock gates and are among the endpoints
that OpenSTA leaves untimed. With the plain files the router's timer gives
them 8.27 ps in the lane and 8.55 ps at the top at FF. It also reports a clock
gating check of 4,907.9 ps on the divider's clock join cell in the top's
shift mode, which neither sign-off nor OpenSTA infers.

4 Not checked
=============

The typical corner was not read back. The fragment was read only on the
block's own netlist, where the AXI4-Lite ports are timed against
``clk_ctrl``, and no chip that times the block from its Liberty views was
built. The Liberty views are still written from the working constraints.
Whether the AXI4-Lite ports change only at the marked edges is left to the
testbench.
