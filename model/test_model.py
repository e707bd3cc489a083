# ============================================================================
# test_model.py   Self-test of the reference model
# ============================================================================

import random

import pytest

import ckb_model as m


def values_group(exponents, signs=None, mantissas=None):
    signs = signs or [0] * 8
    mantissas = mantissas or [0] * 8
    return m.join_group(signs, exponents, mantissas)


# ---------------------------------------------------------------- coding

@pytest.mark.parametrize("width", range(9))
def test_round_trip_each_width(width):
    rng = random.Random(width)
    for _ in range(300):
        group = m.make_group(width, rng)
        coded, length = m.encode(group)
        assert length == 76 + 7 * width
        assert coded >> length == 0
        decoded, used = m.decode(coded)
        assert decoded == group
        assert used == length


def test_round_trip_random_raw_groups():
    rng = random.Random(7)
    for _ in range(3000):
        group = rng.getrandbits(128)
        coded, length = m.encode(group)
        assert 76 <= length <= 132
        assert m.decode(coded) == (group, length)


@pytest.mark.parametrize("group", [0, (1 << 128) - 1, 0x7F80 * sum(1 << (16 * i) for i in range(8))])
def test_round_trip_edge_groups(group):
    coded, length = m.encode(group)
    assert m.decode(coded) == (group, length)


@pytest.mark.parametrize(
    "second, width",
    [
        (0x10, 0),    # equal exponents
        (0x0F, 1),    # delta -1
        (0x11, 2),    # delta +1
        (0x0E, 2),    # delta -2
        (0x12, 3),    # delta +2
        (0x4F, 7),    # delta +63
        (0xD0, 7),    # delta -64
        (0x50, 8),    # delta +64
        (0x90, 8),    # delta -128
        (0x8F, 8),    # delta +127
    ],
)
def test_known_widths(second, width):
    group = values_group([0x10, second] + [0x10] * 6)
    assert m.group_width(group) == width
    assert m.coded_length(group) == 76 + 7 * width


def test_delta_wraps_modulo_256():
    # 0 - 255 is +1 modulo 256 and 255 - 0 is -1
    assert m.group_width(values_group([0xFF, 0x00] + [0xFF] * 6)) == 2
    assert m.group_width(values_group([0x00, 0xFF] + [0x00] * 6)) == 1


def test_field_layout_width_zero():
    signs = [1, 0, 1, 0, 0, 1, 1, 0]
    mantissas = [0x01, 0x7F, 0x22, 0x33, 0x44, 0x55, 0x66, 0x00]
    group = m.join_group(signs, [0xA5] * 8, mantissas)
    coded, length = m.encode(group)
    assert length == 76
    assert coded & 0xF == 0
    assert (coded >> 4) & 0xFF == 0xA5
    for i in range(8):
        assert (coded >> (12 + 8 * i)) & 0xFF == (signs[i] << 7) | mantissas[i]


def test_field_layout_width_three():
    exponents = [0x40, 0x41, 0x3F, 0x43, 0x3C, 0x40, 0x42, 0x3D]
    group = values_group(exponents, mantissas=[i + 1 for i in range(8)])
    coded, length = m.encode(group)
    assert coded & 0xF == 3
    assert length == 76 + 21
    deltas = [1, -1, 3, -4, 0, 2, -3]
    for i, delta in enumerate(deltas):
        assert (coded >> (12 + 3 * i)) & 0x7 == delta & 0x7
    for i in range(8):
        assert (coded >> (33 + 8 * i)) & 0xFF == i + 1


def test_decode_rejects_bad_header():
    with pytest.raises(ValueError):
        m.decode(0x9)


# ---------------------------------------------------------------- lane stream

def test_stream_packing_and_padding():
    rng = random.Random(3)
    groups = [m.make_group(w, rng) for w in (0, 8, 3, 5, 0, 7)]
    words, length = m.pack_stream(groups)
    assert length == sum(76 + 7 * w for w in (0, 8, 3, 5, 0, 7))
    assert len(words) == -(-length // 64)
    assert words[-1] >> (length - 64 * (len(words) - 1)) == 0
    assert m.unpack_stream(words) == groups


def test_unpacker_stops_on_padding():
    rng = random.Random(4)
    for count in range(1, 40):
        groups = [m.make_group(rng.randrange(9), rng) for _ in range(count)]
        words, _ = m.pack_stream(groups)
        assert m.unpack_stream(words) == groups


def test_lane_store_and_no_space():
    rng = random.Random(5)
    lane = m.Lane()
    groups = [m.make_group(0, rng) for _ in range(800)]
    assert not lane.store(1, 0x001, groups)
    assert lane.head == -(-800 * 76 // 64)
    assert lane.read(1) == groups
    big = [m.make_group(8, rng) for _ in range(100)]
    assert lane.store(2, 0x002, big)
    assert lane.head == 1024
    assert lane.table[2][2] == 1024 - 950
    lane.pop(2)
    assert lane.head == 950


# ---------------------------------------------------------------- protocol

def tile_beats(rng, count, width=3):
    return [m.random_beat([width] * 8, rng) for _ in range(count)]


def test_spill_fetch_bit_exact_and_space():
    rng = random.Random(11)
    block = m.Block()
    beats = tile_beats(rng, 5)
    assert block.spill(0x123, beats) == m.STATUS_OK
    words = -(-5 * 97 // 64)
    assert all(block.lane_free(l) == 1024 - words for l in range(8))
    assert block.fetch(0x123) == beats
    assert block.fetch(0x123, release=True) == beats
    assert all(block.lane_free(l) == 1024 for l in range(8))
    assert block.spills == 1 and block.fetches == 2 and block.events == 0


def test_slot_busy_and_r1_case():
    rng = random.Random(12)
    block = m.Block()
    a = tile_beats(rng, 2)
    b = tile_beats(rng, 3)
    assert block.spill(0x005, a) == m.STATUS_OK
    assert block.spill(0x006, b) == m.STATUS_OK
    free_before = [block.lane_free(l) for l in range(8)]
    assert block.spill(0x105, tile_beats(rng, 4)) == m.STATUS_SLOT_BUSY
    assert [block.lane_free(l) for l in range(8)] == free_before
    assert len(block.stack) == 2
    assert block.errors == m.ERROR_SLOT_BUSY and block.events == 1
    assert block.fetch(0x105) is None
    assert block.fetch(0x006, release=True) == b
    assert block.fetch(0x005, release=True) == a
    assert all(block.lane_free(l) == 1024 for l in range(8))
    assert not block.stack and not block.slots


def test_freed_tile_keeps_slot_until_popped():
    rng = random.Random(13)
    block = m.Block()
    block.spill(0x010, tile_beats(rng, 1))
    block.spill(0x011, tile_beats(rng, 1))
    assert block.free(0x010)
    assert len(block.stack) == 2
    assert block.spill(0x210, tile_beats(rng, 1)) == m.STATUS_SLOT_BUSY
    assert block.fetch(0x010) is None
    assert not block.free(0x010)
    assert block.errors == m.ERROR_SLOT_BUSY | m.ERROR_FETCH_MISS | m.ERROR_FREE_MISS
    assert block.free(0x011)
    assert not block.stack
    assert all(block.lane_free(l) == 1024 for l in range(8))


def test_no_space_mid_tile_in_one_lane():
    rng = random.Random(14)
    block = m.Block()
    for tag in range(12):
        block.spill(tag, tile_beats(rng, 64, width=0))
    assert block.lane_free(0) == 1024 - 12 * 76
    widths = [0] * 8
    widths[3] = 8
    beats = [m.random_beat(widths, rng) for _ in range(60)]
    tile = block.spill_first(0x020)
    for beat in beats:
        block.spill_beat(beat)
    assert block.spill_last() == m.STATUS_NO_SPACE
    assert block.errors == m.ERROR_NO_SPACE
    assert tile.state == "freed"
    # no-space tile on top is popped at its end
    assert len(block.stack) == 12
    assert block.lane_free(3) == 1024 - 12 * 76
    assert block.fetch(0x020) is None


def test_no_space_stores_what_fits_then_pops():
    rng = random.Random(15)
    block = m.Block()
    for tag in range(8):
        assert block.spill(tag, tile_beats(rng, 64, width=7)) == m.STATUS_OK
    assert block.lane_free(0) == 1024 - 8 * 125
    tile = block.spill_first(0x009)
    for beat in tile_beats(rng, 64, width=7):
        block.spill_beat(beat)
    assert block.spill_last() == m.STATUS_NO_SPACE
    assert tile.no_space and tile.state == "freed"
    assert len(block.stack) == 8 and 9 not in block.slots
    assert block.lane_free(0) == 1024 - 8 * 125
    assert block.spill(0x009, tile_beats(rng, 12, width=7)) == m.STATUS_OK


def test_out_of_order_free_pops_in_stack_order():
    rng = random.Random(16)
    block = m.Block()
    tiles = {tag: tile_beats(rng, tag) for tag in (1, 2, 3, 4)}
    for tag, beats in tiles.items():
        block.spill(tag, beats)
    assert block.fetch(2, release=True) == tiles[2]
    assert block.fetch(3, release=True) == tiles[3]
    assert len(block.stack) == 4
    assert block.fetch(4, release=True) == tiles[4]
    assert block.stack == [1]
    assert block.lane_free(0) == 1024 - -(-1 * 97 // 64)


def test_fetch_while_spilling_and_release_order():
    rng = random.Random(17)
    block = m.Block()
    block.spill_first(0x040)
    block.spill_beat(m.random_beat([2] * 8, rng))
    assert block.fetch(0x040) is None
    assert block.spill_last() == m.STATUS_OK
    first = block.fetch_request(0x040)
    second = block.fetch_request(0x040, release=True)
    assert first is second
    assert block.fetch_request(0x040) is None
    block.fetch_finish(first)
    assert len(block.stack) == 1
    block.fetch_finish(second)
    assert not block.stack


def test_free_during_fetch_pops_after_last_beat():
    rng = random.Random(18)
    block = m.Block()
    block.spill(0x050, tile_beats(rng, 3))
    tile = block.fetch_request(0x050)
    assert block.free(0x050)
    assert len(block.stack) == 1 and not block.idle()
    block.fetch_finish(tile)
    assert not block.stack and block.idle()


def test_release_then_spill_reuses_space():
    rng = random.Random(19)
    block = m.Block()
    for tag in range(8):
        assert block.spill(tag, tile_beats(rng, 64, width=7)) == m.STATUS_OK
    assert block.lane_free(0) == 24
    for round_ in range(20):
        tag = 0x007 | ((round_ & 7) << 8)
        assert block.fetch(tag, release=True) is not None
        assert block.lane_free(0) == 149
        nxt = 0x007 | (((round_ + 1) & 7) << 8)
        assert block.spill(nxt, tile_beats(rng, 64, width=7)) == m.STATUS_OK
    assert block.events == 0
    assert block.spill(0x008, tile_beats(rng, 64, width=7)) == m.STATUS_NO_SPACE


def test_clear_idle_and_refused():
    rng = random.Random(20)
    block = m.Block()
    block.spill(0x060, tile_beats(rng, 2))
    block.spill_first(0x061)
    assert not block.clear()
    assert block.errors == m.ERROR_CLEAR_REFUSED
    block.spill_beat(m.random_beat([1] * 8, rng))
    assert block.spill_last() == m.STATUS_OK
    assert block.clear()
    assert not block.stack and block.lane_free(5) == 1024
    assert block.fetch(0x060) is None
    assert block.spill(0x060, tile_beats(rng, 1)) == m.STATUS_OK


def test_registers():
    rng = random.Random(21)
    block = m.Block()
    assert block.read_register(m.REG_ID) == 0x434B4231
    assert block.read_register(m.REG_CONFIG) == 8 | (1024 << 8) | (256 << 20)
    assert block.read_register(m.REG_ID + 3) == 0x434B4231
    block.spill(0x070, tile_beats(rng, 1))
    block.write_register(m.REG_FREE, 0x070, strobes=0x7)
    assert block.read_register(m.REG_STATUS) == 1 | (1 << 8)
    block.write_register(m.REG_FREE, 0x071)
    assert block.read_register(m.REG_ERRORS) == m.ERROR_FREE_MISS
    block.write_register(m.REG_ERRORS, m.ERROR_SLOT_BUSY)
    assert block.read_register(m.REG_ERRORS) == m.ERROR_FREE_MISS
    block.write_register(m.REG_ERRORS, 0xFFFFFFFF)
    assert block.read_register(m.REG_ERRORS) == 0
    assert block.read_register(m.REG_EVENTS) == 1
    block.write_register(m.REG_COMMAND, m.COMMAND_CLEAR_COUNTERS)
    assert block.read_register(m.REG_SPILLS) == 0
    assert block.read_register(m.REG_EVENTS) == 0
    assert block.read_register(m.REG_LANE_FREE + 4 * 7) == 1024 - 2
    assert block.read_register(0x100) == 0


@pytest.mark.parametrize("lanes", [6, 7])
def test_fewer_lanes_rotate_start(lanes):
    rng = random.Random(22 + lanes)
    block = m.Block(lanes)
    first = tile_beats(rng, 1)
    second = tile_beats(rng, 2)
    block.spill(0x001, first)
    assert block.start_lane == 8 % lanes
    block.spill(0x002, second)
    assert block.start_lane == 24 % lanes
    assert block.fetch(0x002) == second
    assert block.fetch(0x001) == first
    assert block.read_register(m.REG_LANE_FREE + 4 * 7) == 0
    assert block.read_register(m.REG_CONFIG) & 0xF == lanes


def test_tile_words_matches_lane_storage():
    rng = random.Random(30)
    for lanes in (6, 7, 8):
        block = m.Block(lanes)
        widths = [rng.randrange(8) for _ in range(8)]
        beats = [m.random_beat(widths, rng) for _ in range(9)]
        expected = m.tile_words(lanes, 0, widths * 9)
        block.spill(0x003, beats)
        assert [1024 - block.lane_free(l) for l in range(lanes)] == expected


# ---------------------------------------------------------------- case files

@pytest.mark.parametrize("lanes", [6, 7, 8])
def test_case_files_are_current(lanes, tmp_path):
    import os
    import gen_cases

    folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    for name in gen_cases.RUNS:
        case = gen_cases.build(name, lanes)
        path = case.write_file(str(tmp_path))
        committed = os.path.join(folder, os.path.basename(path))
        with open(path) as fresh, open(committed) as kept:
            assert fresh.read() == kept.read(), f"{committed} differs from its generator"


def test_case_records_round_trip():
    import gen_cases

    case = gen_cases.build("errors", 8)
    ops = [record >> 248 for record in case.records]
    assert ops[0] == gen_cases.OP_HEADER and ops[-1] == gen_cases.OP_END
    spills = [r for r in case.records if r >> 248 == gen_cases.OP_SPILL]
    statuses = {(r >> 224) & 0xFF for r in spills}
    assert statuses == {m.STATUS_OK, m.STATUS_SLOT_BUSY, m.STATUS_NO_SPACE}
    fetches = [r for r in case.records if r >> 248 == gen_cases.OP_FETCH]
    assert {(r >> 224) & 1 for r in fetches} == {0, 1}
    for record in spills:
        payload = record & ((1 << 128) - 1)
        assert all((payload >> (4 * i)) & 0xF <= 8 for i in range(32))
