# ============================================================================
# ckb_model.py   Reference model of coding, lanes and tile protocol
# ============================================================================

# ---------------------------------------------------------------- sizes

GROUP_BITS = 128
VALUES_PER_GROUP = 8
GROUPS_PER_BEAT = 8
WORD_BITS = 64
LANE_WORDS = 1024
NUM_SLOTS = 256
TAG_BITS = 11
MIN_CODED_BITS = 76
MAX_BEATS = 64

STATUS_OK = 0
STATUS_SLOT_BUSY = 1
STATUS_NO_SPACE = 2

ERROR_SLOT_BUSY = 1 << 0
ERROR_NO_SPACE = 1 << 1
ERROR_FETCH_MISS = 1 << 2
ERROR_FREE_MISS = 1 << 3
ERROR_CLEAR_REFUSED = 1 << 4

# ---------------------------------------------------------------- registers

REG_ID = 0x000
REG_CONFIG = 0x004
REG_STATUS = 0x008
REG_COMMAND = 0x00C
REG_FREE = 0x010
REG_ERRORS = 0x014
REG_SPILLS = 0x018
REG_FETCHES = 0x01C
REG_EVENTS = 0x020
REG_LANE_FREE = 0x040

ID_VALUE = 0x434B4231
COMMAND_CLEAR_TILES = 1 << 0
COMMAND_CLEAR_COUNTERS = 1 << 1


# ---------------------------------------------------------------- coding

def split_group(group):
    values = [(group >> (16 * i)) & 0xFFFF for i in range(VALUES_PER_GROUP)]
    signs = [(v >> 15) & 1 for v in values]
    exponents = [(v >> 7) & 0xFF for v in values]
    mantissas = [v & 0x7F for v in values]
    return signs, exponents, mantissas


def join_group(signs, exponents, mantissas):
    group = 0
    for i in range(VALUES_PER_GROUP):
        value = (signs[i] << 15) | (exponents[i] << 7) | mantissas[i]
        group |= value << (16 * i)
    return group


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def deltas_of(exponents):
    return [signed8(exponents[i] - exponents[0]) for i in range(1, VALUES_PER_GROUP)]


def width_of_delta(delta):
    if delta == 0:
        return 0
    for width in range(1, 9):
        if -(1 << (width - 1)) <= delta <= (1 << (width - 1)) - 1:
            return width
    raise ValueError(delta)


def group_width(group):
    _, exponents, _ = split_group(group)
    return max(width_of_delta(d) for d in deltas_of(exponents))


def coded_length_of_width(width):
    return MIN_CODED_BITS + 7 * width


def coded_length(group):
    return coded_length_of_width(group_width(group))


def encode(group):
    """Return (coded, length) with the coded group packed from bit 0 upward."""
    signs, exponents, mantissas = split_group(group)
    width = max(width_of_delta(d) for d in deltas_of(exponents))
    coded = width
    coded |= exponents[0] << 4
    position = 12
    mask = (1 << width) - 1
    for delta in deltas_of(exponents):
        coded |= (delta & mask) << position
        position += width
    for i in range(VALUES_PER_GROUP):
        coded |= ((signs[i] << 7) | mantissas[i]) << position
        position += 8
    assert position == coded_length_of_width(width)
    return coded, position


def decode(coded):
    """Return (group, length) for a coded group at bit 0 of coded."""
    width = coded & 0xF
    if width > 8:
        raise ValueError(f"header width {width}")
    base = (coded >> 4) & 0xFF
    position = 12
    exponents = [base]
    for _ in range(1, VALUES_PER_GROUP):
        field = (coded >> position) & ((1 << width) - 1)
        if width and field & (1 << (width - 1)):
            field -= 1 << width
        exponents.append((base + field) & 0xFF)
        position += width
    signs = []
    mantissas = []
    for _ in range(VALUES_PER_GROUP):
        byte = (coded >> position) & 0xFF
        signs.append(byte >> 7)
        mantissas.append(byte & 0x7F)
        position += 8
    return join_group(signs, exponents, mantissas), position


def make_group(width, rng):
    """Random group that codes at exactly the given width."""
    base = rng.randrange(256)
    if width == 0:
        deltas = [0] * 7
    else:
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        deltas = [rng.randint(low, high) for _ in range(7)]
        forced = rng.randrange(7)
        if width >= 2 and rng.randrange(2):
            deltas[forced] = 1 << (width - 2)
        else:
            deltas[forced] = low
    exponents = [base] + [(base + d) & 0xFF for d in deltas]
    signs = [rng.randrange(2) for _ in range(VALUES_PER_GROUP)]
    mantissas = [rng.randrange(128) for _ in range(VALUES_PER_GROUP)]
    group = join_group(signs, exponents, mantissas)
    assert group_width(group) == width
    return group


def pack_stream(groups):
    """Join coded groups into words; return (words, stream length in bits)."""
    stream = 0
    length = 0
    for group in groups:
        coded, bits = encode(group)
        stream |= coded << length
        length += bits
    count = -(-length // WORD_BITS)
    words = [(stream >> (WORD_BITS * i)) & ((1 << WORD_BITS) - 1) for i in range(count)]
    return words, length


def unpack_stream(words):
    """Extract groups until fewer than the shortest coded group remain."""
    stream = 0
    for i, word in enumerate(words):
        stream |= word << (WORD_BITS * i)
    total = WORD_BITS * len(words)
    groups = []
    position = 0
    while total - position >= MIN_CODED_BITS:
        group, bits = decode(stream >> position)
        groups.append(group)
        position += bits
    return groups


def beat_groups(beat):
    return [(beat >> (GROUP_BITS * g)) & ((1 << GROUP_BITS) - 1) for g in range(GROUPS_PER_BEAT)]


def join_beat(groups):
    beat = 0
    for g, group in enumerate(groups):
        beat |= group << (GROUP_BITS * g)
    return beat


# ---------------------------------------------------------------- lane

class Lane:
    def __init__(self):
        self.words = [0] * LANE_WORDS
        self.head = 0
        self.table = {}

    def store(self, slot, tag, groups):
        """Store one tile's groups at the head; return True if it did not fit."""
        words, _ = pack_stream(groups)
        start = self.head
        stored = min(len(words), LANE_WORDS - start)
        for i in range(stored):
            self.words[start + i] = words[i]
        self.table[slot] = (tag, start, stored)
        self.head = start + stored
        return stored < len(words)

    def pop(self, slot):
        _, _, length = self.table.pop(slot)
        self.head -= length
        assert self.head >= 0

    def clear(self):
        self.head = 0
        self.table = {}

    def read(self, slot):
        _, start, length = self.table[slot]
        return unpack_stream(self.words[start:start + length])

    def free_words(self):
        return LANE_WORDS - self.head


# ---------------------------------------------------------------- tile protocol

class Tile:
    def __init__(self, tag, start_lane):
        self.tag = tag
        self.start_lane = start_lane
        self.beats = []
        self.state = "spilling"
        self.slot_busy = False
        self.no_space = False
        self.fetching = 0


class Block:
    """Ordered-event model of ckb_top: every call is one event at the ports."""

    def __init__(self, lanes=8):
        assert 6 <= lanes <= 8
        self.num_lanes = lanes
        self.reset()

    # reset and clear
    def reset(self):
        self.lanes = [Lane() for _ in range(self.num_lanes)]
        self.slots = {}
        self.stack = []
        self.start_lane = 0
        self.spilling = None
        self.statuses = []
        self.spills = 0
        self.fetches = 0
        self.events = 0
        self.errors = 0

    def idle(self):
        fetching = any(tile.fetching for tile in self.slots.values())
        return self.spilling is None and not fetching and not self._pop_due()

    def clear(self, busy=False):
        """Clear command; busy stands for work that the ordered events do not hold."""
        if busy or not self.idle():
            self._error(ERROR_CLEAR_REFUSED)
            return False
        for lane in self.lanes:
            lane.clear()
        self.slots = {}
        self.stack = []
        self.start_lane = 0
        return True

    def clear_counters(self):
        self.spills = 0
        self.fetches = 0
        self.events = 0

    def write_errors(self, mask):
        self.errors &= ~mask

    def _error(self, bit):
        self.errors |= bit
        self.events += 1

    # pops
    def _pop_due(self):
        if not self.stack:
            return False
        tile = self.slots[self.stack[-1]]
        return tile.state == "freed" and tile.fetching == 0

    def _apply_pops(self):
        while self._pop_due():
            slot = self.stack.pop()
            for lane in self.lanes:
                lane.pop(slot)
            del self.slots[slot]

    # spill
    def spill_first(self, tag):
        """First beat taken; due pops are applied before the slot check."""
        assert self.spilling is None
        self._apply_pops()
        slot = tag & (NUM_SLOTS - 1)
        tile = Tile(tag, self.start_lane)
        if slot in self.slots:
            tile.slot_busy = True
        else:
            self.slots[slot] = tile
            self.stack.append(slot)
        self.spilling = tile
        return tile

    def spill_beat(self, beat):
        self.spilling.beats.append(beat)

    def spill_last(self):
        tile = self.spilling
        self.spilling = None
        if tile.slot_busy:
            self._error(ERROR_SLOT_BUSY)
            self.statuses.append((tile.tag, STATUS_SLOT_BUSY))
            return STATUS_SLOT_BUSY
        slot = tile.tag & (NUM_SLOTS - 1)
        per_lane = [[] for _ in range(self.num_lanes)]
        index = 0
        for beat in tile.beats:
            for group in beat_groups(beat):
                per_lane[(tile.start_lane + index) % self.num_lanes].append(group)
                index += 1
        self.start_lane = (tile.start_lane + index) % self.num_lanes
        for lane, groups in zip(self.lanes, per_lane):
            if lane.store(slot, tile.tag, groups):
                tile.no_space = True
        if tile.no_space:
            tile.state = "freed"
            self._error(ERROR_NO_SPACE)
            self.statuses.append((tile.tag, STATUS_NO_SPACE))
            self._apply_pops()
            return STATUS_NO_SPACE
        tile.state = "resident"
        self.spills += 1
        self.statuses.append((tile.tag, STATUS_OK))
        return STATUS_OK

    def spill(self, tag, beats):
        self.spill_first(tag)
        for beat in beats:
            self.spill_beat(beat)
        return self.spill_last()

    # fetch
    def fetch_request(self, tag, release=False):
        """Hit check in request order; return the tile on a hit, else None."""
        slot = tag & (NUM_SLOTS - 1)
        tile = self.slots.get(slot)
        if tile is None or tile.tag != tag or tile.state != "resident":
            self._error(ERROR_FETCH_MISS)
            return None
        tile.fetching += 1
        if release:
            tile.state = "freed"
        return tile

    def fetch_return(self, tile):
        """Beats of a hit, rebuilt from the lanes' stored streams."""
        slot = tile.tag & (NUM_SLOTS - 1)
        per_lane = [self.lanes[l].read(slot) for l in range(self.num_lanes)]
        taken = [0] * self.num_lanes
        beats = []
        index = 0
        for _ in range(len(tile.beats)):
            groups = []
            for _ in range(GROUPS_PER_BEAT):
                lane = (tile.start_lane + index) % self.num_lanes
                groups.append(per_lane[lane][taken[lane]])
                taken[lane] += 1
                index += 1
            beats.append(join_beat(groups))
        return beats

    def fetch_finish(self, tile):
        """Last beat has left the return port."""
        tile.fetching -= 1
        self.fetches += 1
        self._apply_pops()

    def fetch(self, tag, release=False):
        """Whole fetch; return the returned beats, or None for a miss."""
        tile = self.fetch_request(tag, release)
        if tile is None:
            return None
        beats = self.fetch_return(tile)
        self.fetch_finish(tile)
        return beats

    # free register
    def free(self, tag):
        slot = tag & (NUM_SLOTS - 1)
        tile = self.slots.get(slot)
        if tile is None or tile.tag != tag or tile.state != "resident":
            self._error(ERROR_FREE_MISS)
            return False
        tile.state = "freed"
        self._apply_pops()
        return True

    # register view
    def lane_free(self, lane):
        if lane >= self.num_lanes:
            return 0
        return self.lanes[lane].free_words()

    def read_register(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONFIG:
            return self.num_lanes | (LANE_WORDS << 8) | (NUM_SLOTS << 20)
        if address == REG_STATUS:
            return int(self.idle()) | (len(self.stack) << 8)
        if address == REG_ERRORS:
            return self.errors
        if address == REG_SPILLS:
            return self.spills & 0xFFFFFFFF
        if address == REG_FETCHES:
            return self.fetches & 0xFFFFFFFF
        if address == REG_EVENTS:
            return self.events & 0xFFFFFFFF
        if REG_LANE_FREE <= address < REG_LANE_FREE + 4 * 8:
            return self.lane_free((address - REG_LANE_FREE) // 4)
        return 0

    def write_register(self, address, data, strobes=0xF):
        if strobes != 0xF:
            return
        address &= 0xFFC
        if address == REG_COMMAND:
            if data & COMMAND_CLEAR_TILES:
                self.clear()
            if data & COMMAND_CLEAR_COUNTERS:
                self.clear_counters()
        elif address == REG_FREE:
            self.free(data & ((1 << TAG_BITS) - 1))
        elif address == REG_ERRORS:
            self.write_errors(data)


# ---------------------------------------------------------------- sizing helpers

def lane_groups(lanes, start_lane, group_count):
    """Number of a tile's groups that land in each lane."""
    counts = [0] * lanes
    for index in range(group_count):
        counts[(start_lane + index) % lanes] += 1
    return counts


def tile_words(lanes, start_lane, widths_by_group):
    """Words a tile takes in each lane, from the coded widths in tile order."""
    bits = [0] * lanes
    for index, width in enumerate(widths_by_group):
        bits[(start_lane + index) % lanes] += coded_length_of_width(width)
    return [-(-b // WORD_BITS) for b in bits]


def random_beat(widths, rng):
    return join_beat([make_group(w, rng) for w in widths])
