#!/usr/bin/env python3
# ============================================================================
# gen_cases.py   Testbench case files predicted by the model
# ============================================================================

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ckb_model as m

# ---------------------------------------------------------------- record layout
#
# One record a line, 256 bits as 64 hex digits:
#   [255:248] operation   [247:240] flags   [239:232] beats   [231:224] expected
#   [202:192] tag         [191:160] arg0    [159:128] arg1    [127:0]   payload
# A spill's payload holds the coded width of group g on beats b mod 4 == p in
# nibble 4g + p, so the bench draws its own random data at known lengths.

OP_END = 0x00
OP_SPILL = 0x01
OP_FETCH = 0x02
OP_SYNC = 0x03
OP_READ = 0x04
OP_WRITE = 0x05
OP_RESUME = 0x06
OP_WAIT = 0x07
OP_WAIT_HELD = 0x08
OP_MARK = 0x09
OP_RATE = 0x0A
OP_RESET = 0x0B
OP_RESET_WAIT = 0x0C
OP_STALLS = 0x0D
OP_READ_WRITE = 0x0E
OP_WAIT_RETURN = 0x0F
OP_HOLD = 0x10
OP_CHOOSE = 0x11
OP_SEEN = 0x12
OP_HEADER = 0x7F

SPILL_HOLD_LAST = 0x01
SPILL_AFTER_RELEASE = 0x02
SPILL_AFTER_STATUS = 0x04
SPILL_AT_FETCH = 0x08
SPILL_BEHIND = 0x10
SPILL_AT_FREE = 0x20
FETCH_RELEASE = 0x01
FETCH_MEASURE = 0x02
FETCH_PLACED = 0x04
SYNC_FETCH_ONLY = 0x01
RATE_SPILL = 0x01
RATE_FETCH = 0x02
RATE_FIGURE = 0x04
RESET_CORE = 0x01
RESET_CONTROL = 0x02
HOLD_DONE = 0x01
HOLD_RETURN = 0x02
SEEN_HELD_LAST = 0x01
SEEN_RESET_HELD = 0x02

MAGIC = m.ID_VALUE
CORE_RESET_MIN = 16
CONTROL_RESET_MIN = 8
SETTLE = 16

# Runs of back-to-back short tiles. A run has 32 beats or more, so that at
# eight lanes one lost cycle takes its rate below 1024 bits a cycle.
SHORT_TILE_BEATS = [1, 2, 3, 4, 8]
SHORT_RUN_TILES = 32

# Hits after a pause behind releasing hits, as the cycles that
# sp_fetch_valid stays low after the last releasing request and whether the
# hits after the pause release too.
PAUSED_RUNS = [(12, True), (16, True), (24, True), (40, True), (64, True), (40, False)]

# The fetch-only sync alone leaves sp_fetch_valid low for this many cycles
# after the last request, and a wait makes up the rest of the pause. Below
# eight lanes the last requests wait for queue space behind the return, so
# a shorter pause comes out at this length.
SYNC_PAUSE = {6: 17, 7: 16, 8: 12}

# Hits of one-beat tiles beside a spill behind a due pop: the tiles hit in
# turn, the hits in the run, the cycle of the run at which the top tile is
# freed, and the wait between the spill and the read of STATUS.
POP_SPILL_TILES = 32
POP_SPILL_HITS = 300
POP_SPILL_FREE_AT = 20
POP_SPILL_READ_WAIT = 28

RUNS = ["workload", "stalls", "errors", "concurrent", "release", "space", "resets", "registers", "protocol",
        "clear", "pop_spill"]


# ---------------------------------------------------------------- widths

def pack_widths(widths):
    payload = 0
    for g in range(8):
        for p in range(4):
            payload |= widths[g][p] << (4 * (4 * g + p))
    return payload


def compressible(rng):
    choices = [0, 1, 2, 3, 3, 4, 4, 5, 5, 6, 7]
    return [[rng.choice(choices) for _ in range(4)] for _ in range(8)]


def narrow(rng):
    return [[rng.randrange(4) for _ in range(4)] for _ in range(8)]


def mixed(rng, share):
    widths = compressible(rng)
    for g in range(8):
        for p in range(4):
            if rng.random() < share:
                widths[g][p] = 8
    return widths


def uniform(width):
    return [[width] * 4 for _ in range(8)]


def one_group_wide(group, wide, other):
    widths = uniform(other)
    widths[group] = [wide] * 4
    return widths


# ---------------------------------------------------------------- case writer

class Case:
    def __init__(self, name, lanes, seed):
        self.name = name
        self.lanes = lanes
        self.rng = random.Random(seed * 1000 + lanes)
        self.block = m.Block(lanes)
        self.records = []
        self.pending_hold = None
        self.cycles = 0
        self.emit(OP_HEADER, arg0=MAGIC, arg1=lanes)

    def emit(self, op, flags=0, beats=0, expect=0, tag=0, arg0=0, arg1=0, payload=0):
        record = (op << 248) | (flags << 240) | (beats << 232) | (expect << 224)
        record |= (tag & 0x7FF) << 192
        record |= (arg0 & 0xFFFFFFFF) << 160
        record |= (arg1 & 0xFFFFFFFF) << 128
        record |= payload & ((1 << 128) - 1)
        self.records.append(record)
        return len(self.records) - 1

    # tile data of the right coded lengths
    def tile_data(self, beats, widths):
        return [m.random_beat([widths[g][b % 4] for g in range(8)], self.rng) for b in range(beats)]

    def words_needed(self, beats, widths, model=None):
        block = model or self.block
        order = [widths[g][b % 4] for b in range(beats) for g in range(8)]
        return m.tile_words(self.lanes, block.start_lane, order)

    def fits(self, beats, widths, margin=0):
        need = self.words_needed(beats, widths)
        return all(need[l] + margin <= self.block.lane_free(l) for l in range(self.lanes))

    # scratchpad traffic
    def spill(self, tag, beats, widths, flags=0, arg0=0, model=None):
        block = model or self.block
        status = block.spill(tag, self.tile_data(beats, widths))
        self.emit(OP_SPILL, flags, beats, status, tag, arg0, 0, pack_widths(widths))
        self.cycles += beats + 4
        return status

    def spill_hold(self, tag, beats, widths):
        assert beats >= 2
        data = self.tile_data(beats, widths)
        self.block.spill_first(tag)
        for beat in data[:-1]:
            self.block.spill_beat(beat)
        index = self.emit(OP_SPILL, SPILL_HOLD_LAST, beats, 0, tag, 0, 0, pack_widths(widths))
        self.pending_hold = (index, data[-1])
        self.emit(OP_WAIT_HELD)
        self.cycles += beats + 4

    def resume(self):
        index, last = self.pending_hold
        self.pending_hold = None
        self.block.spill_beat(last)
        status = self.block.spill_last()
        self.records[index] |= status << 224
        self.emit(OP_RESUME)
        return status

    def fetch(self, tag, release=False, measure=False, model=None):
        block = model or self.block
        beats = block.fetch(tag, release)
        flags = (FETCH_RELEASE if release else 0) | (FETCH_MEASURE if measure else 0)
        count = len(beats) if beats else 0
        self.emit(OP_FETCH, flags, count, int(beats is not None), tag)
        self.cycles += count + (40 if measure else 4)
        return beats is not None

    def fetch_open(self, tag):
        tile = self.block.fetch_request(tag)
        assert tile is not None
        self.emit(OP_FETCH, 0, len(tile.beats), 1, tag)
        self.cycles += len(tile.beats) + 4
        return tile

    # control
    def sync(self, check=True, fetch_only=False):
        self.emit(OP_SYNC, SYNC_FETCH_ONLY if fetch_only else 0, arg0=SETTLE)
        self.cycles += 200
        if check:
            self.check_state()

    def check_state(self):
        block = self.block
        self.read(m.REG_STATUS, 1 | (len(block.stack) << 8), 0x1FF01)
        for lane in range(8):
            self.read(m.REG_LANE_FREE + 4 * lane, block.lane_free(lane), 0x7FF)
        self.read(m.REG_ERRORS, block.errors, 0x1F)
        self.read(m.REG_SPILLS, block.spills)
        self.read(m.REG_FETCHES, block.fetches)
        self.read(m.REG_EVENTS, block.events)

    def read(self, address, expect, mask=0xFFFFFFFF):
        self.emit(OP_READ, arg0=address, arg1=expect, payload=mask)
        self.cycles += 16

    def write(self, address, data, strobes=0xF, model=True):
        if model:
            self.block.write_register(address, data, strobes)
        self.emit(OP_WRITE, strobes, arg0=address, arg1=data)
        self.cycles += 16

    def free(self, tag):
        self.write(m.REG_FREE, tag)

    def wait(self, cycles):
        self.emit(OP_WAIT, arg0=cycles)
        self.cycles += cycles

    def stalls(self, percent):
        self.emit(OP_STALLS, arg0=percent)

    def mark(self):
        self.emit(OP_MARK)

    def rate(self, flags):
        self.emit(OP_RATE, flags)

    def seen(self, flags):
        self.emit(OP_SEEN, flags)

    def reset(self, kind, length, delay):
        self.emit(OP_RESET, kind, arg0=length, arg1=delay)
        self.cycles += length + delay + 40
        return copy.deepcopy(self.block)

    def reset_wait(self, kind):
        self.emit(OP_RESET_WAIT)
        if kind & RESET_CORE:
            self.block.reset()

    def finish(self):
        self.emit(OP_END)
        limit = 4 * self.cycles + 20000
        self.records[0] |= limit & ((1 << 128) - 1)

    # tags with free slots
    def new_tag(self, used=None):
        taken = set(self.block.slots)
        if used:
            taken |= {t & 0xFF for t in used}
        while True:
            tag = self.rng.randrange(1 << m.TAG_BITS)
            if tag & 0xFF not in taken:
                return tag

    def write_file(self, folder):
        path = os.path.join(folder, f"{self.name}_l{self.lanes}.hex")
        with open(path, "w") as handle:
            handle.write(f"// generated by model/gen_cases.py from model/ckb_model.py, do not edit\n")
            for record in self.records:
                handle.write(f"{record:064x}\n")
        return path


# ---------------------------------------------------------------- runs

def run_workload(case):
    rng = case.rng
    case.stalls(0)

    # back-to-back spills of 1 to 64 beats
    lengths = [1, 64, 2, 33, 17, 64, 5, 48, 1, 24, 63, 9, 40, 3, 56, 12, 30, 7, 64, 20, 1, 44, 16, 28]
    tiles = []
    case.mark()
    for beats in lengths:
        widths = compressible(rng)
        if not case.fits(beats, widths, margin=8):
            continue
        tag = case.new_tag()
        assert case.spill(tag, beats, widths) == m.STATUS_OK
        tiles.append(tag)
    case.sync(check=False)
    case.rate(RATE_SPILL | RATE_FIGURE)
    case.check_state()

    # back-to-back fetches in backward order, each releasing its tile
    case.mark()
    for tag in reversed(tiles):
        assert case.fetch(tag, release=True)
    case.sync(check=False)
    case.rate(RATE_FETCH | RATE_FIGURE)
    case.check_state()
    assert all(case.block.lane_free(l) == m.LANE_WORDS for l in range(case.lanes))

    # runs of short tiles, each rate checked on its own
    for beats in SHORT_TILE_BEATS:
        short_tile_run(case, beats, SHORT_RUN_TILES)

    # the same runs fetched with release
    for beats in SHORT_TILE_BEATS:
        releasing_tile_run(case, beats, SHORT_RUN_TILES)

    # hits while the pops of releasing hits are due
    for pause, release in PAUSED_RUNS:
        paused_hit_run(case, pause, release)


def short_tile_spill(case, beats, count):
    rng = case.rng
    tiles = []
    case.mark()
    for _ in range(count):
        widths = compressible(rng)
        assert case.fits(beats, widths)
        tag = case.new_tag()
        assert case.spill(tag, beats, widths) == m.STATUS_OK
        tiles.append(tag)
    case.sync(check=False)
    case.rate(RATE_SPILL)
    case.check_state()
    return tiles


def short_tile_run(case, beats, count):
    tiles = short_tile_spill(case, beats, count)

    # hits one a cycle, in spill order and in reverse
    for order in (tiles, tiles[::-1]):
        case.mark()
        for tag in order:
            assert case.fetch(tag)
        case.sync(check=False)
        case.rate(RATE_FETCH)
    case.check_state()

    # free from the top, so every tile is popped at once
    for tag in reversed(tiles):
        case.free(tag)
    case.sync()
    assert not case.block.stack


def releasing_tile_run(case, beats, count):
    tiles = short_tile_spill(case, beats, count)

    # releasing hits one a cycle, from the top
    case.mark()
    for tag in reversed(tiles):
        assert case.fetch(tag, release=True)
    case.sync(check=False)
    case.rate(RATE_FETCH)
    case.check_state()
    assert not case.block.stack


def paused_hit_run(case, pause, release):
    rng = case.rng
    tiles = list(range(2 * SHORT_RUN_TILES))
    lower = tiles[:SHORT_RUN_TILES]
    upper = tiles[SHORT_RUN_TILES:]
    assert not case.block.stack

    # one-beat tiles from tag 0 up
    case.mark()
    for tag in tiles:
        assert case.spill(tag, 1, narrow(rng)) == m.STATUS_OK
    case.sync(check=False)
    case.rate(RATE_SPILL)
    case.check_state()

    # releasing hits of the upper half, then the pause
    case.mark()
    for tag in reversed(upper):
        assert case.fetch(tag, release=True)
    case.sync(check=False, fetch_only=True)
    case.rate(RATE_FETCH)
    case.wait(max(0, pause - SYNC_PAUSE[case.lanes]))

    # hits of the lower half, from the top
    case.mark()
    for tag in reversed(lower):
        assert case.fetch(tag, release=release)
    case.sync(check=False)
    case.rate(RATE_FETCH)
    case.check_state()

    # free the tiles that stayed resident
    if not release:
        for tag in reversed(lower):
            case.free(tag)
        case.sync()
    assert not case.block.stack


def fill_round(case, count, longest, share, tiles):
    rng = case.rng
    for _ in range(count):
        beats = rng.randint(1, longest)
        widths = mixed(rng, share)
        if not case.fits(beats, widths, margin=4):
            continue
        tag = case.new_tag()
        assert case.spill(tag, beats, widths) == m.STATUS_OK
        tiles.append(tag)


def run_stalls(case):
    rng = case.rng
    for stall, longest, share in [(25, 20, 0.2), (40, 64, 0.3), (15, 40, 0.5), (0, 64, 1.0)]:
        case.stalls(stall)
        tiles = []
        fill_round(case, 10, longest, share, tiles)
        case.sync()

        # random-order fetches, some twice, and a miss
        order = tiles[:] + rng.sample(tiles, min(3, len(tiles)))
        rng.shuffle(order)
        for tag in order:
            assert case.fetch(tag)
        case.fetch(case.new_tag())
        case.sync()

        # latency from an idle block
        for tag in rng.sample(tiles, min(3, len(tiles))):
            assert case.fetch(tag, measure=True)
        case.sync()

        # spills and fetches at once
        fresh = []
        fill_round(case, 5, longest, share, fresh)
        for tag in rng.sample(tiles, min(5, len(tiles))):
            assert case.fetch(tag)
        case.sync()
        tiles += fresh

        # free in random order, one through the register
        order = tiles[:]
        rng.shuffle(order)
        registered = order.pop()
        case.free(registered)
        case.sync()
        for tag in order:
            assert case.fetch(tag, release=True)
        case.sync()
        assert not case.block.stack

    # full status and return queues: the ready inputs held low for a while
    case.stalls(0)
    tiles = []
    case.emit(OP_HOLD, HOLD_DONE, arg0=400)
    case.cycles += 400
    for _ in range(24):
        tag = case.new_tag()
        assert case.spill(tag, rng.randint(1, 2), mixed(rng, 0.2)) == m.STATUS_OK
        tiles.append(tag)
    case.sync()
    case.emit(OP_HOLD, HOLD_RETURN, arg0=400)
    case.cycles += 400
    for tag in tiles:
        assert case.fetch(tag, release=True)
    case.sync()
    assert not case.block.stack


def run_errors(case):
    rng = case.rng
    case.stalls(0)
    a, b = 0x005, 0x006
    assert case.spill(a, 2, compressible(rng)) == m.STATUS_OK
    assert case.spill(b, 3, compressible(rng)) == m.STATUS_OK
    case.sync()

    # slot busy, other tag, empty slot
    assert case.spill(0x105, 4, compressible(rng)) == m.STATUS_SLOT_BUSY
    assert case.spill(a, 1, compressible(rng)) == m.STATUS_SLOT_BUSY
    assert not case.fetch(0x105)
    assert not case.fetch(0x007)
    case.sync()
    assert case.fetch(a) and case.fetch(b)
    case.write(m.REG_ERRORS, 0x1F)
    case.sync()

    # tile still being spilled
    d = 0x010
    case.spill_hold(d, 6, compressible(rng))
    case.wait(24)
    assert not case.fetch(d)
    case.sync(check=False, fetch_only=True)
    case.free(d)
    case.wait(32)
    case.read(m.REG_ERRORS, case.block.errors, 0x1F)
    case.read(m.REG_STATUS, len(case.block.stack) << 8, 0x1FF01)
    assert case.resume() == m.STATUS_OK
    case.sync()
    assert case.fetch(d)
    case.sync()

    # stale tag after release and a new tile in the slot
    assert case.fetch(d, release=True)
    case.sync()
    d_new = 0x410
    assert case.spill(d_new, 5, compressible(rng)) == m.STATUS_OK
    case.sync()
    assert not case.fetch(d)
    assert case.fetch(d_new)
    case.sync()

    # freed but not popped
    case.free(a)
    case.sync()
    assert case.spill(0x205, 2, compressible(rng)) == m.STATUS_SLOT_BUSY
    assert not case.fetch(a)
    case.sync()
    case.free(a)
    case.sync()

    # fetch behind a releasing fetch, and two fetches of one tile
    assert case.fetch(b) and case.fetch(b)
    e = case.new_tag()
    assert case.spill(e, 4, compressible(rng)) == m.STATUS_OK
    case.sync()
    assert case.fetch(e, release=True)
    assert not case.fetch(e)
    case.sync()

    # plain, releasing and plain fetch of one tile back to back
    e = case.new_tag()
    assert case.spill(e, 9, compressible(rng)) == m.STATUS_OK
    case.sync()
    assert case.fetch(e) and case.fetch(e, release=True)
    assert not case.fetch(e)
    case.sync()

    # free of a tile while it is being fetched
    f = case.new_tag()
    assert case.spill(f, 64, compressible(rng)) == m.STATUS_OK
    case.sync()
    tile = case.fetch_open(f)
    case.emit(OP_WAIT_RETURN)
    case.free(f)
    case.block.fetch_finish(tile)
    case.sync()

    # free of the top tile while its return is held
    f = case.new_tag()
    assert case.spill(f, 64, compressible(rng)) == m.STATUS_OK
    case.sync()
    held_return(case, f, release=False)

    # no space in one lane mid-tile
    fill = []
    fill_to(case, 100, fill)
    case.sync()
    wide = one_group_wide(3, 8, 1)
    need = case.words_needed(64, wide)
    short = [l for l in range(case.lanes) if need[l] > case.block.lane_free(l)]
    assert short and (case.lanes < 8 or short == [3])
    x = case.new_tag()
    assert case.spill(x, 64, wide) == m.STATUS_NO_SPACE
    assert not case.fetch(x)
    assert case.fetch(b)
    case.sync()
    assert not case.fetch(x)
    case.sync()

    # the pop of a no-space tile on top is due at its status, before the next first beat
    x = case.new_tag()
    assert case.spill(x, 64, wide) == m.STATUS_NO_SPACE
    after = case.new_tag()
    assert case.spill(after, 48, wide, SPILL_AFTER_STATUS, x) == m.STATUS_OK
    case.sync()
    assert case.fetch(after, release=True)
    case.sync()

    # a tile that ends exactly at the last word, then one word too many
    exact = None
    phases = [(a, b, c, d) for a in range(8) for b in range(8) for c in range(8) for d in range(8)]
    for count in range(64, 0, -1):
        widths = []
        for lane in range(8):
            free = case.block.lane_free(lane)
            for phase in phases:
                bits = sum(76 + 7 * phase[b % 4] for b in range(count))
                if -(-bits // 64) == free:
                    widths.append(list(phase))
                    break
            else:
                break
        if len(widths) == 8:
            exact = (count, widths)
            break
    if case.lanes == 8 and exact:
        count, widths = exact
        z = case.new_tag()
        assert case.spill(z, count, widths) == m.STATUS_OK
        assert all(case.block.lane_free(l) == 0 for l in range(8))
        case.sync()
        assert case.spill(case.new_tag(), 1, uniform(0)) == m.STATUS_NO_SPACE
        case.sync()
        assert case.fetch(z, release=True)
        case.sync()
    else:
        assert case.lanes < 8, "no exact fill found"

    # space is back after the no-space tile
    y = case.new_tag()
    assert case.spill(y, 8, uniform(1)) == m.STATUS_OK
    case.sync()

    # free of a tag that is not resident, then empty everything
    case.free(case.new_tag())
    case.sync()
    everything = resident_tags(case)
    rng.shuffle(everything)
    for tag in everything:
        assert case.fetch(tag, release=True)
    case.sync()
    assert not case.block.stack


def run_concurrent(case):
    rng = case.rng
    case.stalls(0)
    for _ in range(2):
        resident = []
        while True:
            widths = compressible(rng)
            beats = rng.randint(24, 64)
            if sum(case.words_needed(beats, widths)) / case.lanes + (m.LANE_WORDS - case.block.lane_free(0)) > 440:
                break
            tag = case.new_tag()
            assert case.spill(tag, beats, widths) == m.STATUS_OK
            resident.append(tag)
        case.sync()

        # spill a second set while the first streams back
        case.mark()
        total = sum(len(case.block.slots[t & 0xFF].beats) for t in resident)
        spilled = 0
        fresh = []
        while spilled < total:
            beats = min(64, max(1, total - spilled))
            widths = compressible(rng)
            if not case.fits(beats, widths, margin=8):
                break
            tag = case.new_tag(used=fresh)
            assert case.spill(tag, beats, widths) == m.STATUS_OK
            fresh.append(tag)
            spilled += beats
        for tag in resident:
            assert case.fetch(tag)
        case.sync(check=False)
        case.rate(RATE_SPILL | RATE_FETCH)
        case.check_state()

        for tag in fresh:
            assert case.fetch(tag)
        case.sync()
        for tag in reversed(resident + fresh):
            assert case.fetch(tag, release=True)
        case.sync()
        assert not case.block.stack

    # short tiles both ways, so tile ends meet table reads in every lane
    resident = []
    for _ in range(40):
        tag = case.new_tag()
        assert case.spill(tag, rng.randint(1, 3), compressible(rng)) == m.STATUS_OK
        resident.append(tag)
    case.sync()
    fresh = []
    for _ in range(40):
        tag = case.new_tag(used=fresh)
        assert case.spill(tag, rng.randint(1, 3), mixed(rng, 0.3)) == m.STATUS_OK
        fresh.append(tag)
    for tag in resident:
        assert case.fetch(tag)
    case.sync()
    for tag in reversed(resident + fresh):
        assert case.fetch(tag, release=True)
    case.sync()
    assert not case.block.stack


def run_release(case):
    rng = case.rng
    for stall in (0, 20):
        case.stalls(stall)
        tiles = []
        widths = uniform(6)
        while case.fits(64, widths, margin=40):
            tag = case.new_tag()
            assert case.spill(tag, 64, widths) == m.STATUS_OK
            tiles.append(tag)
        case.sync()
        assert not case.fits(64, widths)

        # release the top tile and spill into its slot in the next cycle
        for round_ in range(10):
            top = tiles.pop()
            new = (top & 0xFF) | (rng.randrange(1, 8) << 8)
            if new == top:
                new ^= 0x100
            assert case.fetch(top, release=True)
            assert case.spill(new, 64, widths, SPILL_AFTER_RELEASE, top) == m.STATUS_OK
            tiles.append(new)
            case.sync(check=round_ % 3 == 2)
            if round_ % 3 == 2:
                assert case.fetch(new)
                case.sync(check=False)
        case.sync()

        # a release below the top returns no space until the top goes
        below = tiles[-2]
        assert case.fetch(below, release=True)
        case.sync()
        after = case.new_tag()
        status = case.spill(after, 64, widths)
        case.sync()
        tiles.remove(below)
        if status == m.STATUS_OK:
            tiles.append(after)

        for tag in reversed(tiles):
            assert case.fetch(tag, release=True)
        case.sync()
        assert all(case.block.lane_free(l) == m.LANE_WORDS for l in range(case.lanes))

    # release of the top tile with the return port held, then a spill
    case.stalls(0)
    tiles = []
    for beats in (40, 64):
        tag = case.new_tag()
        assert case.spill(tag, beats, compressible(rng)) == m.STATUS_OK
        tiles.append(tag)
    case.sync()

    # a miss ahead of each round moves the held answer through all eight
    # entries of the return aligner's answer queue
    top = tiles[-1]
    for _ in range(8):
        assert not case.fetch(case.new_tag())
        top = held_return(case, top, release=True)
    for slot in list(reversed(case.block.stack)):
        assert case.fetch(case.block.slots[slot].tag, release=True)
    case.sync()
    assert not case.block.stack


def held_return(case, tag, release):
    """Fetch the top tile with the return port held and mark it free.

    The tile keeps its space and slot until its last beat has left, and a
    spill presented meanwhile waits for the pop and lands at the freed head.
    """
    case.emit(OP_HOLD, HOLD_RETURN, arg0=600)
    tile = case.block.fetch_request(tag, release)
    assert tile is not None
    case.emit(OP_FETCH, FETCH_RELEASE if release else 0, len(tile.beats), 1, tag)
    case.wait(8)
    if not release:
        case.free(tag)
    depth = len(case.block.stack)
    case.read(m.REG_STATUS, depth << 8, 0x1FF00)
    for lane in range(8):
        case.read(m.REG_LANE_FREE + 4 * lane, case.block.lane_free(lane), 0x7FF)
    case.block.fetch_finish(tile)
    case.cycles += 600

    # The bench keeps spilled beats by slot, and the port may take the new
    # tile's beats before the held tile's last beat has left, so the new tile
    # goes to another slot.
    after = case.new_tag(used=[tag])
    assert case.spill(after, len(tile.beats), compressible(case.rng)) == m.STATUS_OK
    case.sync()
    assert len(case.block.stack) == depth
    assert case.fetch(after)
    case.sync()
    return after


def fill_to(case, target, tiles):
    """Spill tiles until the fullest lane has about target words free."""
    while True:
        free = min(case.block.lane_free(l) for l in range(case.lanes))
        need = max(case.words_needed(64, uniform(5)))
        if free - need < target:
            break
        tag = case.new_tag()
        assert case.spill(tag, 64, uniform(5)) == m.STATUS_OK
        tiles.append(tag)
    free = min(case.block.lane_free(l) for l in range(case.lanes))
    beats = min(64, (free - target) * 64 // 76 - 1)
    if beats >= 1:
        tag = case.new_tag()
        assert case.spill(tag, beats, uniform(0)) == m.STATUS_OK
        tiles.append(tag)


def resident_tags(case):
    return [t.tag for t in case.block.slots.values() if t.state == "resident"]


def run_space(case):
    rng = case.rng
    case.stalls(10)
    resident = []

    def spill_ok(beats, widths):
        tag = case.new_tag()
        assert case.spill(tag, beats, widths) == m.STATUS_OK
        resident.append(tag)

    def other_tag(victim):
        return (victim & 0xFF) | (((victim >> 8) + rng.randrange(1, 8)) & 7) << 8

    for _ in range(5):
        spill_ok(rng.randint(1, 40), compressible(rng))
    assert case.spill(other_tag(resident[0]), 9, compressible(rng)) == m.STATUS_SLOT_BUSY
    assert case.spill(resident[2], 3, compressible(rng)) == m.STATUS_SLOT_BUSY
    spill_ok(rng.randint(1, 40), compressible(rng))
    case.sync()

    # no-space tiles among resident ones, in two different lanes
    for group in (5, 0):
        fill_to(case, 110, resident)
        case.sync()
        wide = one_group_wide(group, 8, 3)
        assert not case.fits(64, wide)
        assert case.spill(case.new_tag(), 64, wide) == m.STATUS_NO_SPACE
        case.sync()
        assert case.spill(other_tag(resident[-1]), 4, compressible(rng)) == m.STATUS_SLOT_BUSY
        spill_ok(2, uniform(2))
        case.sync()
        for tag in reversed(resident[-4:]):
            assert case.fetch(tag, release=True)
            resident.remove(tag)
        case.sync()

    # free through the register out of order, then fetch and release the rest
    order = resident[:]
    rng.shuffle(order)
    for tag in order[: len(order) // 3]:
        case.free(tag)
        resident.remove(tag)
    case.sync()
    for tag in order[:2]:
        fresh = other_tag(tag)
        if case.spill(fresh, 2, compressible(rng)) == m.STATUS_OK:
            resident.append(fresh)
    case.sync()
    rng.shuffle(resident)
    for index, tag in enumerate(resident):
        assert case.fetch(tag, release=True)
        if index % 4 == 3:
            case.sync()
    case.sync()
    assert not case.block.stack
    assert all(case.block.lane_free(l) == m.LANE_WORDS for l in range(case.lanes))
    every_slot(case)


def every_slot(case):
    """Fill all 256 slots with one-beat tiles, twice with complemented tag high parts."""
    rng = case.rng
    case.stalls(0)
    slots = list(range(m.NUM_SLOTS))
    rng.shuffle(slots)
    high = {slot: rng.randrange(8) for slot in slots}
    for complement in (0, 7):
        tags = [((high[slot] ^ complement) << 8) | slot for slot in slots]
        half = len(tags) // 2
        for tag in tags[:half]:
            assert case.spill(tag, 1, one_beat(case)) == m.STATUS_OK
        case.sync()

        # tile ends of the second half meet table reads of the first
        for tag in tags[half:]:
            assert case.spill(tag, 1, one_beat(case)) == m.STATUS_OK
        for tag in tags[:half]:
            assert case.fetch(tag)
        case.sync()
        assert len(case.block.stack) == m.NUM_SLOTS

        # a wrong high part misses, the right one hits
        order = tags[:]
        rng.shuffle(order)
        for tag in order:
            assert not case.fetch(tag ^ (rng.randrange(1, 8) << 8))
            assert case.fetch(tag)
        case.sync()
        for tag in reversed(tags):
            assert case.fetch(tag, release=True)
        case.sync()
        assert not case.block.stack


def one_beat(case):
    return mixed(case.rng, 0.3) if case.lanes == 8 else uniform(0)


def first_access_after(case):
    """Scratchpad and bus accesses presented in the first cycle after a reset."""
    tag = case.new_tag()
    assert case.spill(tag, 3, compressible(case.rng)) == m.STATUS_OK
    assert not case.fetch(case.new_tag())
    case.read(m.REG_ID, m.ID_VALUE)
    case.sync()
    assert case.fetch(tag)
    case.sync()


def run_resets(case):
    rng = case.rng
    case.stalls(0)
    first_access_after(case)

    # core reset in mid-spill
    tiles = []
    fill_round(case, 3, 30, 0.1, tiles)
    case.sync()
    doomed = case.reset(RESET_CORE, CORE_RESET_MIN, 30)
    case.spill(case.new_tag(), 64, compressible(rng), model=doomed)
    case.reset_wait(RESET_CORE)
    first_access_after(case)

    # core reset in mid-fetch
    tiles = []
    for _ in range(2):
        tag = case.new_tag()
        assert case.spill(tag, 48, compressible(rng)) == m.STATUS_OK
        tiles.append(tag)
    case.sync()
    doomed = case.reset(RESET_CORE, CORE_RESET_MIN + 4, 20)
    for tag in tiles:
        case.fetch(tag, model=doomed)
    case.reset_wait(RESET_CORE)
    first_access_after(case)

    # resets in each cycle of a bus write
    for kind, length in ((RESET_CORE, CORE_RESET_MIN), (RESET_CONTROL, CONTROL_RESET_MIN),
                         (RESET_CORE | RESET_CONTROL, CORE_RESET_MIN)):
        for delay in range(0, 12):
            case.reset(kind, length, delay)
            case.write(m.REG_ERRORS, 0, model=False)
            case.reset_wait(kind)
            case.read(m.REG_ID, m.ID_VALUE)
        case.sync()

    # control reset alone while tiles move
    tiles = []
    fill_round(case, 3, 40, 0.1, tiles)
    case.sync()
    for delay in (3, 8, 13):
        more = []
        fill_round(case, 2, 30, 0.1, more)
        for tag in tiles:
            assert case.fetch(tag)
        case.reset(RESET_CONTROL, CONTROL_RESET_MIN + delay % 3, delay)
        case.write(m.REG_ERRORS, 0, model=False)
        case.reset_wait(RESET_CONTROL)
        case.read(m.REG_ID, m.ID_VALUE)
        case.sync()
        tiles += more
    for tag in reversed(tiles):
        assert case.fetch(tag, release=True)
    case.sync()

    # long and minimal resets from random traffic
    for length, kind in ((40, RESET_CORE), (CORE_RESET_MIN, RESET_CORE | RESET_CONTROL),
                         (CONTROL_RESET_MIN, RESET_CONTROL), (24, RESET_CONTROL)):
        tiles = []
        fill_round(case, 3, 20, 0.2, tiles)
        case.sync()
        model = case.reset(kind, length, rng.randint(2, 40))
        fetches = tiles[:]
        if kind & RESET_CORE:
            for tag in fetches:
                case.fetch(tag, model=model)
            case.spill(case.new_tag(used=tiles), 20, compressible(rng), model=model)
        else:
            for tag in fetches:
                assert case.fetch(tag)
        case.reset_wait(kind)
        first_access_after(case)
        if not kind & RESET_CORE:
            for tag in resident_tags(case):
                assert case.fetch(tag, release=True)
            case.sync()


def run_clear(case):
    """Return payload outside beats, around held beats and resets."""
    rng = case.rng
    case.stalls(0)
    first_access_after(case)

    # last beats held with no beat behind them, of a hit and of a miss
    single = case.new_tag()
    assert case.spill(single, 1, one_beat(case)) == m.STATUS_OK
    case.sync()
    missing = case.new_tag() | 0x700
    for tag in (single, missing):
        case.emit(OP_HOLD, HOLD_RETURN, arg0=40)
        case.fetch(tag)
        case.cycles += 40
        case.sync(check=False, fetch_only=True)
    case.seen(SEEN_HELD_LAST)

    # answers of one to four beats under random stalls, each fetched alone
    # so that its last beat has none behind it
    case.stalls(40)
    tiles = []
    while len(tiles) < 16:
        tag = case.new_tag()
        assert case.spill(tag, rng.randint(1, 4), compressible(rng)) == m.STATUS_OK
        tiles.append(tag)
    case.sync()
    for tag in tiles:
        assert case.fetch(tag)
        case.sync(check=False, fetch_only=True)
    case.sync()
    case.seen(SEEN_HELD_LAST)
    case.stalls(0)

    # core reset, alone and with the control reset, on a beat that waits
    # with the next beat ready behind it
    for kind, delay in ((RESET_CORE, 24), (RESET_CORE, 31), (RESET_CORE | RESET_CONTROL, 27)):
        tag = case.new_tag()
        assert case.spill(tag, 8, compressible(rng)) == m.STATUS_OK
        case.sync()
        case.emit(OP_HOLD, HOLD_RETURN, arg0=delay + 40)
        doomed = case.reset(kind, CORE_RESET_MIN, delay)
        case.fetch(tag, model=doomed)
        case.reset_wait(kind)
        case.seen(SEEN_RESET_HELD)
        first_access_after(case)

    # each reset alone and both together while answers stall; the stalls end
    # as the reset starts, so the accesses after it are presented at once
    for kind, length in ((RESET_CORE, CORE_RESET_MIN), (RESET_CONTROL, CONTROL_RESET_MIN),
                         (RESET_CORE | RESET_CONTROL, CORE_RESET_MIN)):
        tiles = []
        fill_round(case, 4, 16, 0.1, tiles)
        case.sync()
        case.stalls(30)
        delay = rng.randint(14, 30)
        model = case.reset(kind, length, delay)
        if kind & RESET_CORE:
            for tag in tiles:
                case.fetch(tag, model=model)
            case.spill(case.new_tag(used=tiles), 12, compressible(rng), model=model)
        else:
            for tag in tiles:
                assert case.fetch(tag)
        case.wait(delay)
        case.stalls(0)
        case.reset_wait(kind)
        first_access_after(case)
        for tag in resident_tags(case):
            assert case.fetch(tag, release=True)
        case.sync()


def run_registers(case):
    rng = case.rng
    case.stalls(30)
    block = case.block

    # identity, configuration and reset values
    case.read(m.REG_ID, m.ID_VALUE)
    case.read(m.REG_ID | 3, m.ID_VALUE)
    case.read(m.REG_CONFIG, block.read_register(m.REG_CONFIG))
    case.read(m.REG_CONFIG | 2, block.read_register(m.REG_CONFIG))
    case.read(m.REG_COMMAND, 0)
    case.read(m.REG_FREE, 0)
    case.check_state()

    # unmapped addresses and read-only registers ignore writes
    unmapped = [0x024, 0x028, 0x02C, 0x030, 0x038, 0x03C, 0x060, 0x064, 0x07C, 0x080, 0x100, 0x400, 0x800, 0xFFC]
    for address in unmapped:
        case.write(address, 0xFFFFFFFF)
    for address in (m.REG_ID, m.REG_CONFIG, m.REG_STATUS, m.REG_SPILLS, m.REG_FETCHES, m.REG_EVENTS,
                    m.REG_LANE_FREE, m.REG_LANE_FREE + 28):
        case.write(address, 0x5A5A5A5A)
    for address in unmapped:
        case.read(address, 0)
    case.read(m.REG_ID, m.ID_VALUE)
    case.read(m.REG_CONFIG, block.read_register(m.REG_CONFIG))
    case.check_state()

    # tiles for the commands
    tiles = []
    for _ in range(4):
        tag = case.new_tag()
        assert case.spill(tag, rng.randint(1, 12), compressible(rng)) == m.STATUS_OK
        tiles.append(tag)
    case.sync()

    # partial strobes change nothing
    for strobes in (0x7, 0xE, 0x1, 0x8, 0x0):
        case.write(m.REG_FREE, tiles[-1], strobes)
        case.write(m.REG_COMMAND, m.COMMAND_CLEAR_TILES | m.COMMAND_CLEAR_COUNTERS, strobes)
    case.sync()

    # free through the register, including a miss
    case.free(tiles[-1])
    tiles.pop()
    case.free(case.new_tag())
    assert case.spill(tiles[0], 2, compressible(rng)) == m.STATUS_SLOT_BUSY
    assert not case.fetch(case.new_tag())
    case.sync()

    # sticky errors clear by writing ones
    case.write(m.REG_ERRORS, m.ERROR_FETCH_MISS)
    case.sync()
    case.write(m.REG_ERRORS, 0x1F, strobes=0x3)
    case.sync()
    case.write(m.REG_ERRORS, 0xFFFFFFFF)
    case.sync()

    # clear refused while a spill is open
    held = case.new_tag()
    case.spill_hold(held, 4, compressible(rng))
    case.write(m.REG_COMMAND, m.COMMAND_CLEAR_TILES)
    case.wait(32)
    case.read(m.REG_ERRORS, block.errors, 0x1F)
    assert case.resume() == m.STATUS_OK
    tiles.append(held)
    case.sync()
    for tag in tiles:
        assert case.fetch(tag)
    case.sync()

    # clear refused while a status waits and while a fetch returns
    case.emit(OP_HOLD, HOLD_DONE, arg0=300)
    waiting = case.new_tag()
    assert case.spill(waiting, 1, compressible(rng)) == m.STATUS_OK
    case.wait(60)
    case.write(m.REG_COMMAND, m.COMMAND_CLEAR_TILES, model=False)
    case.block.clear(busy=True)
    case.sync()
    tiles.append(waiting)
    case.emit(OP_HOLD, HOLD_RETURN, arg0=300)
    assert case.fetch(tiles[0])
    case.wait(60)
    case.write(m.REG_COMMAND, m.COMMAND_CLEAR_TILES, model=False)
    case.block.clear(busy=True)
    case.sync()
    case.cycles += 600

    # counters clear alone
    case.write(m.REG_COMMAND, m.COMMAND_CLEAR_COUNTERS)
    case.sync()

    # clear while idle empties every slot and lane
    case.write(m.REG_COMMAND, m.COMMAND_CLEAR_TILES)
    case.sync()
    for tag in tiles:
        assert not case.fetch(tag)
    assert case.spill(tiles[0], 3, compressible(rng)) == m.STATUS_OK
    case.sync()
    assert case.fetch(tiles[0])
    case.sync()
    case.write(m.REG_COMMAND, m.COMMAND_CLEAR_TILES | m.COMMAND_CLEAR_COUNTERS)
    case.sync()

    # a read and a write in one control cycle, write first
    case.emit(OP_READ_WRITE, 0xF, arg0=m.REG_ERRORS, arg1=0xFFFFFFFF,
              payload=(m.REG_ID << 64) | (m.ID_VALUE << 32) | 0xFFFFFFFF)
    case.block.write_errors(0xFFFFFFFF)
    case.emit(OP_READ_WRITE, 0xF, arg0=0x0A0, arg1=0x12345678,
              payload=(m.REG_LANE_FREE << 64) | (m.LANE_WORDS << 32) | 0x7FF)
    case.sync()
    case.stalls(0)
    case.read(m.REG_ID, m.ID_VALUE)


def run_protocol(case):
    rng = case.rng
    case.stalls(0)

    # A releasing fetch of the top tile with the next tile's first beat
    # transferred at the same edge as the request (its hit check falls in
    # the cycle of that beat's admission) and one edge later (the mark is
    # registered by then). The return port is held so that the beat waits.
    for offset in (0, 1):
        below = case.new_tag()
        assert case.spill(below, 3, compressible(rng)) == m.STATUS_OK
        top = case.new_tag()
        assert case.spill(top, 6, compressible(rng)) == m.STATUS_OK
        case.sync()
        case.emit(OP_HOLD, HOLD_RETURN, arg0=24)
        case.cycles += 24
        tile = case.block.fetch_request(top, release=True)
        assert tile is not None
        case.emit(OP_FETCH, FETCH_RELEASE | FETCH_PLACED, len(tile.beats), 1, top)
        case.block.fetch_finish(tile)
        after = case.new_tag(used=[top])
        widths = compressible(rng)
        data = case.tile_data(4, widths)
        status = case.block.spill(after, data)
        assert status == m.STATUS_OK
        case.emit(OP_SPILL, SPILL_AT_FETCH, 4, status, after, top, offset, pack_widths(widths))
        case.cycles += 40
        case.sync()
        assert case.block.stack[-1] == after & 0xFF
        assert case.fetch(after)
        assert case.fetch(after, release=True)
        assert case.fetch(below, release=True)
        case.sync()
        assert not case.block.stack

    # A tile that runs lane 3 out of space, and the next tile's first beat on
    # the very next beat, before the first has ended. The second is pushed
    # above the first, finds no room in lane 3 either, and both are popped.
    fill = []
    fill_to(case, 100, fill)
    case.sync()
    before = [case.block.lane_free(l) for l in range(case.lanes)]
    wide = one_group_wide(3, 8, 1)
    short = [l for l in range(case.lanes) if case.words_needed(64, wide)[l] > case.block.lane_free(l)]
    assert short and (case.lanes < 8 or short == [3])
    first = case.new_tag()
    assert case.spill(first, 64, wide) == m.STATUS_NO_SPACE
    behind = case.new_tag(used=[first])
    behind_beats = 8
    block = case.block
    block.start_lane = (block.start_lane + 8 * behind_beats) % case.lanes
    block._error(m.ERROR_NO_SPACE)
    block.statuses.append((behind, m.STATUS_NO_SPACE))
    case.emit(OP_SPILL, SPILL_BEHIND, behind_beats, m.STATUS_NO_SPACE, behind, first, 0,
              pack_widths(uniform(1)))
    case.cycles += behind_beats + 4
    case.sync()
    assert [case.block.lane_free(l) for l in range(case.lanes)] == before

    # FREE of a tag whose spill starts as the write is presented, before the
    # command reaches the core. The FREE finds the tile still being spilled
    # (no change, ERRORS bit 3) or reaches it once it has ended (the tile is
    # marked and popped, and a later fetch misses). The bench reads ERRORS
    # and follows the matching branch of records.
    tag = case.new_tag()
    widths = compressible(rng)
    data = case.tile_data(2, widths)
    early = copy.deepcopy(case.block)
    early.free(tag)
    assert early.spill(tag, data) == m.STATUS_OK
    late = copy.deepcopy(case.block)
    assert late.spill(tag, data) == m.STATUS_OK
    late.free(tag)
    case.emit(OP_SPILL, SPILL_AT_FREE, 2, m.STATUS_OK, tag, tag, 0, pack_widths(widths))
    case.emit(OP_WRITE, 0xF, arg0=m.REG_FREE, arg1=tag)
    case.cycles += 40
    case.sync(check=False)
    choose = case.emit(OP_CHOOSE, arg0=m.REG_ERRORS, arg1=m.ERROR_FREE_MISS, payload=m.ERROR_FREE_MISS)
    start = len(case.records)
    case.block = early
    case.check_state()
    assert case.fetch(tag)
    case.sync()
    middle = len(case.records)
    case.block = late
    case.check_state()
    assert not case.fetch(tag)
    case.sync()
    end = len(case.records)
    case.records[choose] |= ((middle - start) << 32) | ((end - middle) << 48)

    # Both branches go on from an empty block with counters and errors clear
    case.write(m.REG_COMMAND, m.COMMAND_CLEAR_TILES | m.COMMAND_CLEAR_COUNTERS)
    case.write(m.REG_ERRORS, 0x1F)
    case.sync()
    assert not case.block.stack

    # Requests that wait behind held answers while a tile of their tag is
    # spilled must miss. Nine two-beat hits stop the hit checks only where
    # the answer queue is eight deep. Behind 16-beat hits the lanes' four
    # read credits stop them at any answer queue depth, so the request after
    # eight such hits always waits in the request queue.
    for held_beats, hits in ((2, 9), (16, 8)):
        queued_release(case, held_beats, hits)
    queued_fetch_behind_free(case)
    late_report_no_space(case)


def queued_release(case, held_beats, hits):
    """Releasing fetch of an empty slot, then a new tile there, answers held.

    The release is decided in request order, before the tile's first beat,
    so it misses and the tile stays resident.
    """
    rng = case.rng
    held = 0x020
    late = 0x355
    assert case.spill(held, held_beats, compressible(rng)) == m.STATUS_OK
    case.sync()

    # return port released 300 cycles after the new tile is sent
    case.emit(OP_HOLD, HOLD_RETURN, arg0=450)
    case.cycles += 450
    for _ in range(hits):
        assert case.fetch(held)
    case.wait(100)
    assert not case.fetch(late, release=True)
    case.wait(50)
    assert case.spill(late, 2, compressible(rng)) == m.STATUS_OK
    case.sync()
    assert case.fetch(late)
    case.sync()
    assert case.block.stack == [held & 0xFF, late & 0xFF]

    for tag in (late, held):
        case.free(tag)
    case.sync()


def queued_fetch_behind_free(case):
    """Fetch of tile A waits, A is freed and popped, tile B takes the tag.

    The FREE reaches A before the fetch's hit check, so the fetch misses
    and never returns B.
    """
    rng = case.rng
    below = case.new_tag()
    assert case.spill(below, 16, compressible(rng)) == m.STATUS_OK
    tag = case.new_tag()
    assert case.spill(tag, 2, compressible(rng)) == m.STATUS_OK
    case.sync()

    case.emit(OP_HOLD, HOLD_RETURN, arg0=300)
    case.cycles += 300
    for _ in range(8):
        assert case.fetch(below)

    # taken now, and decided in the model after the FREE
    case.emit(OP_FETCH, 0, 0, 0, tag)
    case.cycles += 4
    case.wait(40)
    case.free(tag)
    case.wait(16)
    case.read(m.REG_STATUS, len(case.block.stack) << 8, 0x1FF00)
    assert case.block.fetch_request(tag) is None
    assert case.spill(tag, 2, compressible(rng)) == m.STATUS_OK
    case.sync()
    assert case.fetch(tag)
    case.sync()

    for tile in (tag, below):
        case.free(tile)
    case.sync()
    assert not case.block.stack


def lane_two_last(case, beats):
    """Six-lane widths that load lane 2 in the last three beats of a tile."""
    start = case.block.start_lane
    widths = [[1 if (start + g) % 2 else 3] * 4 for g in range(8)]
    for b in range(beats - 3, beats):
        for g in range(8):
            if (start + 8 * b + g) % case.lanes == 2:
                widths[g][b % 4] = 8
    return widths


def late_report_no_space(case):
    """A tile that runs lane 2 alone out of space, reported by lane 2 last.

    At eight lanes group 2 codes at the full width (132 bits a beat against
    83 in the other lanes), so lane 2 alone runs short and its report comes
    after the others. At six lanes group g of beat b is placed on lane
    (s + 8b + g) mod 6, and the widths repeat every four beats, so over
    twelve beats each width falls on lanes 0, 2 and 4 alike. Only the groups
    placed on lane 2 in the last three beats code at the full width, the
    other groups of the even lanes at width 3 and those of the odd lanes at
    width 1. With 41 beats lane 2 alone runs short, and in the six-lane RTL
    its report comes two cycles after those of the other lanes. At seven
    lanes the wide group 2 rotates over every lane. The tile must end with
    no space, and it misses.
    """
    fill = []
    fill_to(case, 100, fill)
    case.sync()
    if case.lanes == 6:
        beats = 41
        wide = lane_two_last(case, beats)
    else:
        beats = 64
        wide = one_group_wide(2, 8, 1)
    need = case.words_needed(beats, wide)
    short = [l for l in range(case.lanes) if need[l] > case.block.lane_free(l)]
    assert short == [2] or (case.lanes == 7 and short)
    tag = case.new_tag()
    assert case.spill(tag, beats, wide) == m.STATUS_NO_SPACE
    assert not case.fetch(tag)
    case.sync()

    for tile in reversed(fill):
        assert case.fetch(tile, release=True)
    case.sync()
    assert not case.block.stack


def run_pop_spill(case):
    """A tile spilled behind a due pop while one-beat hits stream.

    The top tile X is freed while hits of the 32 one-beat tiles below it
    stream, so its pop is due while the lanes read their tables for the
    hits, at eight lanes in every cycle. Y follows at once in X's slot, and
    Z in the cycle after Y's status. Y's status must come while the run's
    answers are still leaving.
    """
    rng = case.rng
    case.stalls(0)
    tiles = []
    for _ in range(POP_SPILL_TILES):
        tag = case.new_tag()
        assert case.spill(tag, 1, narrow(rng)) == m.STATUS_OK
        tiles.append(tag)
    top = case.new_tag()
    assert case.spill(top, rng.randint(1, 3), narrow(rng)) == m.STATUS_OK
    case.sync()
    assert case.block.stack[-1] == top & 0xFF and case.block.fetches == 0

    # hits in turn, and the FREE of the top tile among them
    for index in range(POP_SPILL_HITS):
        assert case.fetch(tiles[index % POP_SPILL_TILES])
    case.wait(POP_SPILL_FREE_AT)
    case.free(top)
    assert top & 0xFF not in case.block.slots

    # Y in X's slot once the write is answered, Z after Y's status
    spilled = top ^ (rng.randrange(1, 8) << 8)
    assert case.spill(spilled, 1, narrow(rng)) == m.STATUS_OK
    after = case.new_tag()
    assert case.spill(after, 1, narrow(rng), SPILL_AFTER_STATUS, spilled) == m.STATUS_OK

    # Z's first beat is presented in the cycle after Y's status and pushes Z.
    # Y ends ok only if X has left the stack before it, so STATUS counts 34
    # tiles only once Y's status has come. Y is queued at the falling edge
    # after the write response, so its beat transfers two cycles later at the
    # earliest. The read starts at the first control edge after the wait, at
    # most two cycles on, and the control registers return its data four
    # control edges after that. The data therefore holds no event later than
    # 28 + 2 + 8 - 2 = 36 cycles after Y's beat, and Y's status came within
    # 35. FETCHES below 256 after that leaves at least 44 of the 300 answers
    # still to come.
    case.wait(POP_SPILL_READ_WAIT)
    assert len(case.block.stack) == POP_SPILL_TILES + 2 and POP_SPILL_HITS > 256
    case.read(m.REG_STATUS, len(case.block.stack) << 8, 0x1FF00)
    case.read(m.REG_FETCHES, 0, 0xFFFFFF00)
    case.sync()

    # every tile fetched again with release, from the top
    for slot in list(reversed(case.block.stack)):
        assert case.fetch(case.block.slots[slot].tag, release=True)
    case.sync()
    assert not case.block.stack


GENERATORS = {
    "workload": run_workload,
    "stalls": run_stalls,
    "errors": run_errors,
    "concurrent": run_concurrent,
    "release": run_release,
    "space": run_space,
    "resets": run_resets,
    "registers": run_registers,
    "protocol": run_protocol,
    "clear": run_clear,
    "pop_spill": run_pop_spill,
}


def build(name, lanes):
    case = Case(name, lanes, RUNS.index(name) + 1)
    GENERATORS[name](case)
    case.finish()
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("--out", default=os.path.join(root, "tests", "cases"))
    parser.add_argument("--lanes", type=int, nargs="*", default=[6, 7, 8])
    parser.add_argument("--runs", nargs="*", default=RUNS)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs:
        for lanes in arguments.lanes:
            case = build(name, lanes)
            path = case.write_file(arguments.out)
            print(f"{path}: {len(case.records)} records")


if __name__ == "__main__":
    main()
