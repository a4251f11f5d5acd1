# ============================================================================
# stc_model.py        Transaction-level reference model of Segamat-STC
# ============================================================================

import random
from functools import lru_cache

# ----------------------------------------------------------------------------
# Codes and sizes
# ----------------------------------------------------------------------------

NEVER, LESS, EQUAL, LEQUAL, GREATER, NOTEQUAL, GEQUAL, ALWAYS = range(8)
KEEP, ZERO, REPLACE, INCR_SAT, DECR_SAT, INVERT, INCR_WRAP, DECR_WRAP = range(8)

TILES        = 1 << 14
GROUPS       = TILES // 4
BANKS        = 4
SETS         = 32
WAYS         = 4
TILE_PIXELS  = 64
BLOCK_PIXELS = 16
LINE_BYTES   = 64
BEAT_BYTES   = 32
ADDRESS_BITS = 40

# Request packing, name, least significant bit and width
REQUEST_FIELDS = [
    ("tile",      0, 14),
    ("quad",     14,  2),
    ("cover",    16, 16),
    ("zpass",    32, 16),
    ("face",     48,  1),
    ("ref",      49,  8),
    ("cmask",    57,  8),
    ("wmask",    65,  8),
    ("func",     73,  3),
    ("op_sfail", 76,  3),
    ("op_zfail", 79,  3),
    ("op_zpass", 82,  3),
    ("tag",      85,  8),
]

# Ring registers of node 0
BASE_LO, BASE_MID, BASE_HI, STENCIL_CTRL, CLEAR_VALUE, COMMAND, STATUS = range(7)
RING_RESET_VALUES = [0, 0, 0, 3, 0, 0]
RING_WRITE_MASKS  = [0xFFFF, 0xFFFF, 0x0003, 0x0003, 0x07FF, 0x0007]

STATUS_OPEN      = 1 << 0
STATUS_BIST_DONE = 1 << 3
STATUS_STICKY    = 0x7FC

# ----------------------------------------------------------------------------
# Stencil test and operations
# ----------------------------------------------------------------------------


def stencil_test(func, ref_value, cmask, stored):
    a = ref_value & cmask
    b = stored & cmask
    return [False, a < b, a == b, a <= b, a > b, a != b, a >= b, True][func & 7]


def stencil_operation(op, stored, ref_value):
    op &= 7
    if op == KEEP:
        return stored
    if op == ZERO:
        return 0
    if op == REPLACE:
        return ref_value
    if op == INCR_SAT:
        return min(stored + 1, 255)
    if op == DECR_SAT:
        return max(stored - 1, 0)
    if op == INVERT:
        return ~stored & 0xFF
    if op == INCR_WRAP:
        return (stored + 1) & 0xFF
    return (stored - 1) & 0xFF


def lane(covered, zpass, stored, ref_value, cmask, wmask, func, op_sfail, op_zfail, op_zpass):
    """Return (result, pass) of one pixel."""
    if not covered:
        return stored, 0
    tested = stencil_test(func, ref_value, cmask, stored)
    if not tested:
        op = op_sfail
    elif zpass:
        op = op_zpass
    else:
        op = op_zfail
    operated = stencil_operation(op, stored, ref_value)
    result = (stored & ~wmask | operated & wmask) & 0xFF
    return result, int(tested and bool(zpass))

# ----------------------------------------------------------------------------
# Three-valued lane
# ----------------------------------------------------------------------------
# A value is a pair (bits, known), bits being 0 wherever known is 0. Selects,
# masks and bitwise operations are taken bit by bit. The compare and the four
# arithmetic operations are taken whole: once any of their input bits is
# unknown, their output is free, as it is at a comparator or adder.

LANE_INPUTS = [
    ("covered",   1),
    ("zpass",     1),
    ("stored",    8),
    ("ref_value", 8),
    ("cmask",     8),
    ("wmask",     8),
    ("func",      3),
    ("op_sfail",  3),
    ("op_zfail",  3),
    ("op_zpass",  3),
]

LANE_WIDTH = dict(LANE_INPUTS)
LANE_NAMES = [name for name, _ in LANE_INPUTS]

BYTE_X       = (0, 0)
SAMPLES      = 24
PROOF_BUDGET = 4096


def _and(a, b):
    known = (a[1] & b[1]) | (a[1] & ~a[0]) | (b[1] & ~b[0])
    return a[0] & b[0], known


def _merge(a, b):
    known = a[1] & b[1] & ~(a[0] ^ b[0])
    return a[0] & known, known


def _completions(value, width):
    bits, known = value
    free = ~known & ((1 << width) - 1)
    sub = free
    while True:
        yield bits | sub
        if sub == 0:
            return
        sub = (sub - 1) & free


def _test_outcomes(inputs):
    masked_ref = _and(inputs["ref_value"], inputs["cmask"])
    masked_stored = _and(inputs["stored"], inputs["cmask"])
    exact = masked_ref[1] == 0xFF and masked_stored[1] == 0xFF
    outcomes = set()
    for func in _completions(inputs["func"], 3):
        if func in (NEVER, ALWAYS) or exact:
            outcomes.add(int(stencil_test(func, masked_ref[0], 0xFF, masked_stored[0])))
        else:
            outcomes |= {0, 1}
    return outcomes


def _operation(op, stored, ref_value, arithmetic):
    if op == KEEP:
        return stored
    if op == ZERO:
        return 0, 0xFF
    if op == REPLACE:
        return ref_value
    if op == INVERT:
        return ~stored[0] & stored[1], stored[1]
    if not arithmetic:
        return BYTE_X
    return stencil_operation(op, stored[0], 0), 0xFF


def _lane3(inputs, arithmetic):
    covered = inputs["covered"]
    zpass = inputs["zpass"]
    tested = inputs["tested"]
    stored = inputs["stored"]
    wmask = inputs["wmask"]

    # Operation
    slots = []
    if tested != (1, 1):
        slots.append("op_sfail")
    if tested != (0, 1):
        if zpass != (1, 1):
            slots.append("op_zfail")
        if zpass != (0, 1):
            slots.append("op_zpass")
    operated = None
    for slot in slots:
        for op in _completions(inputs[slot], 3):
            value = _operation(op, stored, inputs["ref_value"], arithmetic)
            operated = value if operated is None else _merge(operated, value)

    # Write mask merge
    take_new = wmask[0]
    take_old = ~wmask[0] & wmask[1] & 0xFF
    either = ~wmask[1] & 0xFF
    mixed = _merge(operated, stored)
    known = (operated[1] & take_new) | (stored[1] & take_old) | (mixed[1] & either)
    bits = (operated[0] & take_new) | (stored[0] & take_old) | (mixed[0] & either)
    result = bits & known, known

    passed = _and(_and(covered, tested), zpass)
    if covered == (1, 1):
        return result, passed
    if covered == (0, 1):
        return stored, passed
    return _merge(result, stored), passed


# Unknown bits are split in this order when the three-valued lane is not exact
SPLIT_ORDER = [("tested", 0), ("covered", 0), ("zpass", 0)]
SPLIT_ORDER += [(name, bit) for name in ("op_zpass", "op_zfail", "op_sfail") for bit in (2, 1, 0)]
SPLIT_ORDER += [(name, bit) for name in ("ref_value", "stored", "wmask") for bit in range(7, -1, -1)]


def _constant(inputs, arithmetic, budget):
    budget[0] -= 1
    if budget[0] < 0:
        return None
    result, passed = _lane3(inputs, arithmetic)
    if result[1] == 0xFF and passed[1] == 1:
        return result[0], passed[0]
    for name, bit in SPLIT_ORDER:
        bits, known = inputs[name]
        if known >> bit & 1:
            continue
        outputs = set()
        for value in (0, 1):
            branch = dict(inputs)
            branch[name] = (bits | value << bit, known | 1 << bit)
            outputs.add(_constant(branch, arithmetic, budget))
            if None in outputs or len(outputs) > 1:
                return None
        return outputs.pop()
    return None


def _proven_constant(inputs):
    # The test outcome becomes an input of its own, free when the compare has
    # an unknown input, and is split like any other input.
    outcomes = _test_outcomes(inputs)
    trial = dict(inputs)
    trial["tested"] = (outcomes.pop(), 1) if len(outcomes) == 1 else (0, 0)
    arithmetic = inputs["stored"][1] == 0xFF
    return _constant(trial, arithmetic, [PROOF_BUDGET]) is not None


def _differs(inputs, expected):
    # Concrete completions show most relevant units before any proof is tried
    generator = random.Random(0)
    fills = [lambda free: 0, lambda free: free] + [lambda free: generator.getrandbits(8)] * SAMPLES
    for fill in fills:
        values = []
        for name in LANE_NAMES:
            bits, known = inputs[name]
            free = ~known & ((1 << LANE_WIDTH[name]) - 1)
            values.append(bits | (fill(free) & free))
        if lane(*values) != expected:
            return True
    return False


def _lane_units(cmask, wmask):
    # The reference and stored values are split by their compare and write mask
    # bits, and every other input is taken whole.
    units = [("zpass", 1), ("op_zpass", 7), ("op_zfail", 7), ("op_sfail", 7)]
    for name in ("ref_value", "stored"):
        for compared in (0, 1):
            for written in (0, 1):
                bits = (cmask if compared else ~cmask) & (wmask if written else ~wmask) & 0xFF
                if bits:
                    units.append((name, bits))
    units += [("cmask", 0xFF), ("func", 7), ("wmask", 0xFF), ("covered", 1)]
    return units


@lru_cache(maxsize=1 << 16)
def _relevance(*values):
    full = {name: (1 << width) - 1 for name, width in LANE_INPUTS}
    inputs = {name: (value & full[name], full[name]) for name, value in zip(LANE_NAMES, values)}
    expected = lane(*values)
    for name, bits in _lane_units(inputs["cmask"][0], inputs["wmask"][0]):
        held = inputs[name]
        known = held[1] & ~bits
        trial = dict(inputs)
        trial[name] = (held[0] & known, known)
        if not _differs(trial, expected) and _proven_constant(trial):
            inputs = trial
    return tuple(inputs[name][1] for name in LANE_NAMES)


def lane_relevance(covered, zpass, stored, ref_value, cmask, wmask, func, op_sfail, op_zfail, op_zpass):
    """Return, per lane input, the mask of its relevant bits.

    An input bit is irrelevant when no change of it, together with any change
    of the bits already found irrelevant, can change the result or the pass
    bit. Units are taken in a fixed order: zpass, the three operations, the
    reference and stored bits grouped by their compare and write mask bits,
    cmask, func, wmask and covered. The irrelevant bits of one case can
    therefore all be unknown at once. The compare and the increment and
    decrement operations are taken whole, so their output counts as free
    once any of their input bits is. A unit is called irrelevant only when
    that is proven, and a proof that runs out of steps leaves it relevant.
    """
    known = _relevance(covered & 1, zpass & 1, stored & 0xFF, ref_value & 0xFF, cmask & 0xFF,
                       wmask & 0xFF, func & 7, op_sfail & 7, op_zfail & 7, op_zpass & 7)
    return dict(zip(LANE_NAMES, known))

# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------


def pack_request(**fields):
    data = 0
    for name, lsb, width in REQUEST_FIELDS:
        data |= (fields.get(name, 0) & ((1 << width) - 1)) << lsb
    return data


def unpack_request(data):
    return {name: data >> lsb & ((1 << width) - 1) for name, lsb, width in REQUEST_FIELDS}


def pack_response(passed, tag):
    return (tag & 0xFF) << 16 | passed & 0xFFFF


def pack_depth_request(write, group, state):
    return (1 if write else 0) << 15 | (state & 7) << 12 | group & 0xFFF


def tile_pixel(quad, index):
    """Tile pixel index of block pixel index in quadrant quad."""
    row = 4 * (quad >> 1 & 1) + (index >> 2)
    column = 4 * (quad & 1) + (index & 3)
    return 8 * row + column


def line_beats(line):
    """Two 256-bit AXI beats of a 64-byte line; byte j of beat 0 is pixel j."""
    line = bytes(line)
    return (int.from_bytes(line[:BEAT_BYTES], "little"),
            int.from_bytes(line[BEAT_BYTES:], "little"))


def beats_line(beat0, beat1):
    return beat0.to_bytes(BEAT_BYTES, "little") + beat1.to_bytes(BEAT_BYTES, "little")


def utt_field(uniform, value):
    return (1 if uniform else 0) << 8 | value & 0xFF

# ----------------------------------------------------------------------------
# Bank cache image
# ----------------------------------------------------------------------------
# The bank's replacement is modelled so that write-back traffic and the
# table image before a flush can be predicted: set tile[6:2], tag tile[13:7],
# victim the set's round-robin pointer, which steps on every fill, and a line
# made dirty by a block with a nonzero write mask and a covered pixel.


class TagEntry:
    __slots__ = ("valid", "tile", "dirty")

    def __init__(self):
        self.valid = False
        self.tile = 0
        self.dirty = False


class BankImage:
    def __init__(self):
        self.sets = [[TagEntry() for _ in range(WAYS)] for _ in range(SETS)]
        self.pointers = [0] * SETS
        self.lines = {}

    def invalidate(self):
        self.__init__()

    def find(self, tile):
        for entry in self.sets[tile >> 2 & (SETS - 1)]:
            if entry.valid and entry.tile == tile:
                return entry
        return None

    def entries(self):
        for ways in self.sets:
            for entry in ways:
                if entry.valid:
                    yield entry

# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------


class StcModel:
    """Segamat-STC as seen at its ports.

    The L2 is a dictionary from 64-byte aligned byte address to 64 bytes.
    Lines not present read as l2_default (a byte value or a callable taking
    the address).
    """

    def __init__(self, l2=None, l2_default=0):
        self.l2 = {} if l2 is None else l2
        self.l2_default = l2_default
        self.ring = list(RING_RESET_VALUES)
        self.status = 0
        self.bist_count = 0
        self.axi_reads = []
        self.axi_writes = []
        self.core_reset()

    # ------------------------------------------------------------------------
    # Resets and registers
    # ------------------------------------------------------------------------

    def core_reset(self):
        self.banks = [BankImage() for _ in range(BANKS)]
        self.uniform_default = (False, 0)
        self.uniform_tiles = {}
        self.depth_states = [0] * GROUPS
        self.responses = ([], [])
        self.config = list(self.ring[:5])

    def ring_reset(self):
        # The core keeps its copy until the next write to registers 0 to 4
        self.ring = list(RING_RESET_VALUES)
        self.status = 0

    def write_register(self, address, value):
        if address < COMMAND:
            self.ring[address] = value & RING_WRITE_MASKS[address]
            self.config = list(self.ring[:5])
        elif address == COMMAND:
            value &= RING_WRITE_MASKS[COMMAND]
            if value in (1, 2, 4):
                self.status &= ~STATUS_STICKY
                [self.flush, self.clear, self.bist][value.bit_length() - 1]()
                if value == 4:
                    self.status |= STATUS_BIST_DONE

    def read_register(self, address):
        if address < COMMAND:
            return self.ring[address]
        if address == COMMAND:
            return 0
        if address == STATUS:
            return self.status | STATUS_OPEN
        return 0

    def ring_packet(self, header, data):
        """Data of a three-byte packet as it leaves the ring."""
        write = header >> 7 & 1
        node = header >> 4 & 7
        address = header & 15
        if node == 0:
            if write:
                self.write_register(address, data)
                return data
            return self.read_register(address) if address <= STATUS else 0
        if node <= BANKS:
            if write:
                return data
            if address == 0:
                return 1 if self.bist_count else 0
            if address == 1:
                return node - 1
            return 0
        return data

    @property
    def base(self):
        lo, mid, hi = self.config[BASE_LO], self.config[BASE_MID], self.config[BASE_HI]
        return (hi << 38 | mid << 22 | lo << 6) & ((1 << ADDRESS_BITS) - 1)

    def axi_address(self, tile):
        return (self.base + LINE_BYTES * tile) & ((1 << ADDRESS_BITS) - 1)

    # ------------------------------------------------------------------------
    # L2 and table
    # ------------------------------------------------------------------------

    def _l2_read(self, tile):
        address = self.axi_address(tile)
        if address not in self.l2:
            default = self.l2_default
            self.l2[address] = bytes(default(address)) if callable(default) else bytes([default]) * LINE_BYTES
        self.axi_reads.append(address)
        return bytearray(self.l2[address])

    def _l2_write(self, tile, line):
        address = self.axi_address(tile)
        self.l2[address] = bytes(line)
        self.axi_writes.append((address, bytes(line)))

    def uniform(self, tile):
        """(uniform flag, value) of the table entry of tile."""
        return self.uniform_tiles.get(tile, self.uniform_default)

    def utt_word(self, group):
        word = (self.depth_states[group] & 7) << 36
        for k in range(4):
            word |= utt_field(*self.uniform(4 * group + k)) << 9 * k
        return word

    def depth_state(self, group):
        return self.depth_states[group]

    def l2_line(self, tile):
        """The L2 line of tile at the current base address, or None if never written or read."""
        line = self.l2.get(self.axi_address(tile))
        return None if line is None else bytes(line)

    def tile_line(self, tile):
        """Newest 64 pixel values of tile."""
        entry = self.banks[tile & 3].find(tile)
        if entry is not None:
            return bytes(self.banks[tile & 3].lines[tile])
        flag, value = self.uniform(tile)
        if flag:
            return bytes([value]) * LINE_BYTES
        address = self.axi_address(tile)
        if address in self.l2:
            return bytes(self.l2[address])
        default = self.l2_default
        return bytes(default(address)) if callable(default) else bytes([default]) * LINE_BYTES

    def cached(self, tile):
        """None when tile holds no line, else the line's dirty bit."""
        entry = self.banks[tile & 3].find(tile)
        return None if entry is None else entry.dirty

    # ------------------------------------------------------------------------
    # Bank line handling
    # ------------------------------------------------------------------------

    def _evict(self, bank, entry):
        line = bank.lines.pop(entry.tile)
        if entry.dirty:
            if line.count(line[0]) == TILE_PIXELS:
                self.uniform_tiles[entry.tile] = (True, line[0])
            else:
                self.uniform_tiles[entry.tile] = (False, 0)
                self._l2_write(entry.tile, line)
        entry.valid = False

    def _line(self, tile):
        bank = self.banks[tile & 3]
        entry = bank.find(tile)
        if entry is not None:
            return bank, entry
        index = tile >> 2 & (SETS - 1)
        way = bank.pointers[index]
        entry = bank.sets[index][way]
        if entry.valid:
            self._evict(bank, entry)
        flag, value = self.uniform(tile)
        bank.lines[tile] = bytearray([value]) * LINE_BYTES if flag else self._l2_read(tile)
        entry.valid = True
        entry.tile = tile
        entry.dirty = False
        bank.pointers[index] = (way + 1) % WAYS
        return bank, entry

    # ------------------------------------------------------------------------
    # Blocks and depth
    # ------------------------------------------------------------------------

    def apply_block(self, port, fields):
        """Apply one block (packed int or field dict) and return its pass mask."""
        if isinstance(fields, int):
            fields = unpack_request(fields)
        request = {name: fields.get(name, 0) for name, _, _ in REQUEST_FIELDS}
        face_enable = self.config[STENCIL_CTRL] >> (request["face"] & 1) & 1
        if not face_enable:
            request.update(func=ALWAYS, op_sfail=KEEP, op_zfail=KEEP, op_zpass=KEEP)

        bank, entry = self._line(request["tile"])
        line = bank.lines[request["tile"]]
        passed = 0
        for index in range(BLOCK_PIXELS):
            pixel = tile_pixel(request["quad"], index)
            result, pixel_pass = lane(request["cover"] >> index & 1, request["zpass"] >> index & 1,
                                      line[pixel], request["ref"], request["cmask"],
                                      request["wmask"], request["func"], request["op_sfail"],
                                      request["op_zfail"], request["op_zpass"])
            line[pixel] = result
            passed |= pixel_pass << index
        if request["wmask"] and request["cover"]:
            entry.dirty = True
        self.responses[port].append((passed, request["tag"]))
        return passed

    def pop_response(self, port):
        """Oldest (pass mask, tag) of port."""
        return self.responses[port].pop(0)

    def depth(self, write, group, state=0):
        group &= GROUPS - 1
        if write:
            self.depth_states[group] = state & 7
        return self.depth_states[group]

    # ------------------------------------------------------------------------
    # Commands
    # ------------------------------------------------------------------------

    def flush(self):
        for bank in self.banks:
            for entry in list(bank.entries()):
                self._evict(bank, entry)
            bank.invalidate()
        tiles = range(TILES) if self.uniform_default[0] else list(self.uniform_tiles)
        for tile in tiles:
            flag, value = self.uniform(tile)
            if flag:
                self._l2_write(tile, bytes([value]) * LINE_BYTES)
        self.uniform_default = (False, 0)
        self.uniform_tiles = {}

    def clear(self):
        stencil = self.config[CLEAR_VALUE] & 0xFF
        depth = self.config[CLEAR_VALUE] >> 8 & 7
        for bank in self.banks:
            bank.invalidate()
        self.uniform_default = (True, stencil)
        self.uniform_tiles = {}
        self.depth_states = [depth] * GROUPS

    def bist(self):
        for bank in self.banks:
            bank.invalidate()
        self.uniform_default = (False, 0)
        self.uniform_tiles = {}
        self.depth_states = [0] * GROUPS
        self.bist_count += 1
