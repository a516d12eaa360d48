import collections
from dataclasses import dataclass, field

TILES = 8
NODES = 48
PHASES = 3
FRACTION_BITS = 17
MAX_SCALE = 7

VALUE_MIN = -(1 << 31)
VALUE_MAX = (1 << 31) - 1
COEF_MIN = -(1 << 17)
COEF_MAX = (1 << 17) - 1
SUM_LIMIT = 1 << 55
BOUND_LIMIT = 1 << 24

TILE_WORDS = 256
TRUNK_WORDS = 128
MAX_SLOTS = 24
MAX_OUTSTANDING = 4
Z_FETCH_DISTANCE = 6
NO_FETCH = 63
JUNCTION = 31

SEND_NONE = 0
SEND_Z = 1
SEND_VOLTAGE = 2
SEND_EQUIVALENT = 3

CONTROL_FIELDS = (
    ("target", 0, 5),
    ("operand", 5, 5),
    ("load", 10, 1),
    ("load_own", 11, 1),
    ("first", 12, 1),
    ("close", 13, 1),
    ("send", 14, 2),
    ("node", 16, 6),
    ("norows", 22, 1),
    ("aux", 23, 6),
    ("reverse", 29, 1),
)

MASK_18 = (1 << 18) - 1
MASK_20 = (1 << 20) - 1
MASK_30 = (1 << 30) - 1
MASK_32 = (1 << 32) - 1
MASK_54 = (1 << 54) - 1
MASK_96 = (1 << 96) - 1
MASK_128 = (1 << 128) - 1


class ModelError(Exception):
    pass


# arithmetic

def round_shift(total, shift):
    quotient, remainder = divmod(total, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value):
    return max(VALUE_MIN, min(VALUE_MAX, value))


def close(sum56, h):
    return saturate(round_shift(sum56, h))


def check_sum(total):
    if not -SUM_LIMIT <= total < SUM_LIMIT:
        raise ModelError(f"partial sum {total:#x} leaves the 56-bit range")
    return total


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_value(phases):
    word = 0
    for phase in range(PHASES):
        word |= (phases[phase] & MASK_32) << (32 * phase)
    return word


def unpack_value(word):
    return tuple(signed(word >> (32 * phase), 32) for phase in range(PHASES))


# blocks and words

def zero_rows():
    return [[0, 0, 0] for _ in range(PHASES)]


@dataclass
class Block:
    target: int = 0
    operand: int = 0
    load: int = 0
    load_own: int = 0
    first: int = 0
    close: int = 0
    send: int = 0
    node: int = 0
    norows: int = 0
    aux: int = 0
    reverse: int = 0
    rows: list = field(default_factory=zero_rows)

    def row_phase(self, index):
        return PHASES - 1 - index if self.reverse else index


def pack_control(block):
    value = 0
    for name, low, width in CONTROL_FIELDS:
        item = getattr(block, name)
        if not 0 <= item < (1 << width):
            raise ModelError(f"field {name} = {item} does not fit {width} bits")
        value |= item << low
    return value


def unpack_control(value):
    block = Block()
    for name, low, width in CONTROL_FIELDS:
        setattr(block, name, (value >> low) & ((1 << width) - 1))
    return block


def pack_row(row):
    bits = 0
    for phase, coefficient in enumerate(row):
        if not COEF_MIN <= coefficient <= COEF_MAX:
            raise ModelError(f"coefficient {coefficient} does not fit 18 bits")
        bits |= (coefficient & MASK_18) << (18 * phase)
    return bits


def unpack_row(bits):
    return [signed(bits >> (18 * phase), 18) for phase in range(PHASES)]


def block_rows(block):
    return zero_rows() if block.norows else block.rows


def encode_tile(blocks):
    blocks = list(blocks) + [Block()]
    if len(blocks) % 2:
        blocks.append(Block())
    words = []
    for index in range(0, len(blocks), 2):
        first_block, second_block = blocks[index], blocks[index + 1]
        field60 = pack_control(first_block) | pack_control(second_block) << 30
        rows = [pack_row(row) for row in block_rows(first_block) + block_rows(second_block)]
        for part in range(3):
            control = (field60 >> (20 * part)) & MASK_20
            words.append(rows[2 * part] | rows[2 * part + 1] << 54 | control << 108)
    return words


def encode_trunk(blocks):
    words = []
    for block in list(blocks) + [Block()]:
        control = pack_control(block)
        for part, row in enumerate(block_rows(block)):
            words.append(pack_row(row) | ((control >> (10 * part)) & 0x3FF) << 54)
    return words


def decode_tile(words):
    blocks = []
    for index in range(len(words) // 3):
        triple = words[3 * index:3 * index + 3]
        field60 = 0
        rows = []
        for part, word in enumerate(triple):
            field60 |= ((word >> 108) & MASK_20) << (20 * part)
            rows += [word & MASK_54, (word >> 54) & MASK_54]
        for half in range(2):
            control = (field60 >> (30 * half)) & MASK_30
            if control == 0:
                return blocks
            block = unpack_control(control)
            block.rows = [unpack_row(bits) for bits in rows[3 * half:3 * half + 3]]
            blocks.append(block)
    raise ModelError("tile program has no end block")


def decode_trunk(words):
    blocks = []
    for index in range(len(words) // 3):
        triple = words[3 * index:3 * index + 3]
        control = 0
        for part, word in enumerate(triple):
            control |= ((word >> 54) & 0x3FF) << (10 * part)
        if control == 0:
            return blocks
        block = unpack_control(control)
        block.rows = [unpack_row(word & MASK_54) for word in triple]
        blocks.append(block)
    raise ModelError("trunk program has no end block")


# interpreter

class Engine:
    def __init__(self, blocks, scale, slots, name):
        if not 0 <= scale <= MAX_SCALE:
            raise ModelError(f"{name}: scale {scale} out of range")
        self.blocks = blocks
        self.h = FRACTION_BITS + scale
        self.slots = slots
        self.name = name
        self.value = [[None] * PHASES for _ in range(32)]
        self.total = [[None] * PHASES for _ in range(32)]
        self.pc = 0
        self.lowest = 0
        self.highest = 0

    def fail(self, text):
        raise ModelError(f"{self.name} block {self.pc}: {text}")

    def operand_value(self, slot):
        if slot >= self.slots:
            self.fail(f"operand slot {slot} is not below {self.slots}")
        if any(total is not None for total in self.total[slot]) or None in self.value[slot]:
            self.fail(f"operand slot {slot} is not closed")
        return tuple(self.value[slot])

    def closed_value(self, slot):
        if any(total is not None for total in self.total[slot]) or None in self.value[slot]:
            self.fail(f"slot {slot} is not closed")
        return tuple(self.value[slot])

    def add(self, slot, phase, amount):
        total = check_sum(self.total[slot][phase] + amount)
        self.lowest = min(self.lowest, total)
        self.highest = max(self.highest, total)
        self.total[slot][phase] = total

    def close_phase(self, slot, phase):
        self.value[slot][phase] = close(self.total[slot][phase], self.h)
        self.total[slot][phase] = None

    def execute(self, block, operand, load_value):
        slot = block.target
        if slot >= self.slots:
            self.fail(f"target slot {slot} is not below {self.slots}")
        if block.load:
            if block.first:
                self.fail("load and first in one block")
            if any(total is not None for total in self.total[slot]):
                self.fail(f"load into open slot {slot}")
            for phase in range(PHASES):
                self.total[slot][phase] = 0
                self.add(slot, phase, load_value[phase] << self.h)
            if block.norows and block.close:
                for phase in range(PHASES):
                    self.close_phase(slot, phase)
        if not block.norows:
            for index, row in enumerate(block.rows):
                phase = block.row_phase(index)
                if block.first:
                    if self.total[slot][phase] is not None:
                        self.fail(f"first into open phase {phase} of slot {slot}")
                    self.total[slot][phase] = 0
                elif self.total[slot][phase] is None:
                    self.fail(f"row into closed phase {phase} of slot {slot}")
                self.add(slot, phase, sum(k * v for k, v in zip(row, operand)))
                if block.close:
                    self.close_phase(slot, phase)
        if block.send != SEND_NONE:
            return self.closed_value(slot)
        return None


class TileEngine(Engine):
    def __init__(self, blocks, scale, slots, tile, buffers):
        super().__init__(blocks, scale, slots, f"tile {tile}")
        self.tile = tile
        self.buffers = buffers
        self.fetched = collections.deque()
        self.junction = None
        self.equivalent = None
        self.voltages = {}

    def buffer_place(self, node):
        return self.buffers[node % 2], 24 * self.tile + node // 2

    def run(self):
        while self.pc < len(self.blocks):
            block = self.blocks[self.pc]
            if not block.norows and block.operand == JUNCTION and self.junction is None:
                return "wait"
            if block.load_own:
                self.fail("load_own in a tile program")
            if block.aux != NO_FETCH:
                if block.aux >= NODES:
                    self.fail(f"fetch of node {block.aux}")
                memory, word = self.buffer_place(block.aux)
                self.fetched.append(unpack_value(memory[word] & MASK_96))
                if len(self.fetched) > MAX_OUTSTANDING:
                    self.fail("more than four fetched words not loaded")
            load_value = None
            if block.load:
                if not self.fetched:
                    self.fail("load with no fetched word")
                load_value = self.fetched.popleft()
            operand = None
            if not block.norows:
                if block.operand == JUNCTION:
                    operand = self.junction
                else:
                    operand = self.operand_value(block.operand)
            result = self.execute(block, operand, load_value)
            if block.send == SEND_Z:
                if block.node >= NODES:
                    self.fail(f"z write of node {block.node}")
                memory, word = self.buffer_place(block.node)
                memory[word] = (memory[word] & ~MASK_96) | pack_value(result)
            elif block.send == SEND_VOLTAGE:
                if block.node in self.voltages or block.node >= NODES:
                    self.fail(f"second voltage of node {block.node}")
                self.voltages[block.node] = result
            elif block.send == SEND_EQUIVALENT:
                if self.equivalent is not None:
                    self.fail("second equivalent")
                self.equivalent = result
            self.pc += 1
        if self.fetched:
            self.fail("fetched words left at the end")
        return "done"


class TrunkEngine(Engine):
    def __init__(self, blocks, scale, slots, equivalents):
        super().__init__(blocks, scale, slots, "trunk")
        self.equivalents = equivalents
        self.junctions = [None] * TILES

    def run(self):
        while self.pc < len(self.blocks):
            block = self.blocks[self.pc]
            load_value = None
            if block.load:
                if block.load_own:
                    load_value = self.closed_value(block.target)
                else:
                    load_value = self.equivalents[block.aux & 7]
                    if load_value is None:
                        self.fail(f"equivalent of tile {block.aux & 7} never sent")
            elif block.load_own:
                self.fail("load_own without load")
            operand = None if block.norows else self.operand_value(block.operand)
            result = self.execute(block, operand, load_value)
            if block.send == SEND_VOLTAGE:
                if block.node >= TILES or self.junctions[block.node] is not None:
                    self.fail(f"second junction voltage for tile {block.node}")
                self.junctions[block.node] = result
            elif block.send != SEND_NONE:
                self.fail(f"send {block.send} in the trunk")
            self.pc += 1
        return "done"


def node_word(node, phases):
    return node << 96 | pack_value(phases)


def make_beats(injections):
    return [node_word(2 * k + 1, injections[2 * k + 1]) << 128 | node_word(2 * k, injections[2 * k])
            for k in range(TILES * NODES // 2)]


def run_step(tile_words, trunk_words, scales, beats, slots=MAX_SLOTS, trunk_slots=MAX_SLOTS, record=None):
    buffers = [[0] * 256, [0] * 256]
    for index, beat in enumerate(beats):
        buffers[0][index] = beat & MASK_128
        buffers[1][index] = beat >> 128
    tiles = [TileEngine(decode_tile(tile_words[tile]), scales[tile], slots, tile, buffers)
             for tile in range(TILES)]

    # forward sweep
    for tile in tiles:
        tile.run()
        if tile.equivalent is None:
            tile.fail("stopped without sending its equivalent")

    # interface solve
    trunk = TrunkEngine(decode_trunk(trunk_words), scales[TILES], trunk_slots,
                        [tile.equivalent for tile in tiles])
    trunk.run()

    # back-substitution
    voltages = []
    for tile in tiles:
        if trunk.junctions[tile.tile] is None:
            trunk.fail(f"no junction voltage for tile {tile.tile}")
        tile.junction = trunk.junctions[tile.tile]
        if tile.run() != "done":
            tile.fail("waits for a second junction voltage")
        if sorted(tile.voltages) != list(range(NODES)):
            tile.fail("does not send every voltage once")
        voltages += [tile.voltages[node] for node in range(NODES)]
    if record is not None:
        record["lowest"] = min(engine.lowest for engine in tiles + [trunk])
        record["highest"] = max(engine.highest for engine in tiles + [trunk])
        record["equivalents"] = [tile.equivalent for tile in tiles]
        record["junctions"] = trunk.junctions
    return voltages


# direct evaluation from the factors

# forward[k] adds node k into its parent, or a subtree root into its equivalent,
# and back[k] adds the parent's voltage, or the junction's, into node k
@dataclass
class Factors:
    parent: list
    order: list
    forward: list
    inverse: list
    back: list
    scale: int = 0

    def children(self):
        result = [[] for _ in self.parent]
        for node in self.order:
            if self.parent[node] >= 0:
                result[self.parent[node]].append(node)
        return result


def fixed_sum(h, rounding, loaded, terms):
    result = []
    for phase in range(PHASES):
        total = loaded[phase] << h if loaded is not None else 0
        for matrix, vector in terms:
            total = check_sum(total + sum(k * v for k, v in zip(matrix[phase], vector)))
        result.append(rounding(total, h))
    return tuple(result)


def direct_fixed(tiles, trunk, injections, rounding=close):
    equivalents = []
    saved = []
    for tile, factors in enumerate(tiles):
        h = FRACTION_BITS + factors.scale
        children = factors.children()
        w = {}
        z = {}
        for node in factors.order:
            terms = [(factors.forward[child], w[child]) for child in children[node]]
            w[node] = fixed_sum(h, rounding, injections[NODES * tile + node], terms)
            z[node] = fixed_sum(h, rounding, None, [(factors.inverse[node], w[node])])
        root = factors.order[-1]
        equivalents.append(fixed_sum(h, rounding, None, [(factors.forward[root], w[root])]))
        saved.append(z)

    h = FRACTION_BITS + trunk.scale
    children = trunk.children()
    w = {}
    z = {}
    for junction in trunk.order:
        terms = [(trunk.forward[child], w[child]) for child in children[junction]]
        w[junction] = fixed_sum(h, rounding, equivalents[junction], terms)
        z[junction] = fixed_sum(h, rounding, None, [(trunk.inverse[junction], w[junction])])
    junctions = {}
    for junction in reversed(trunk.order):
        parent = trunk.parent[junction]
        if parent < 0:
            junctions[junction] = z[junction]
        else:
            junctions[junction] = fixed_sum(h, rounding, z[junction],
                                            [(trunk.back[junction], junctions[parent])])

    voltages = []
    for tile, factors in enumerate(tiles):
        h = FRACTION_BITS + factors.scale
        x = {}
        for node in reversed(factors.order):
            parent = factors.parent[node]
            above = junctions[tile] if parent < 0 else x[parent]
            x[node] = fixed_sum(h, rounding, saved[tile][node], [(factors.back[node], above)])
        voltages += [x[node] for node in range(NODES)]
    return voltages


def matrix_vector(matrix, vector):
    return [sum(k * v for k, v in zip(row, vector)) for row in matrix]


def add_vectors(first, second):
    return [a + b for a, b in zip(first, second)]


def direct_float(tiles, trunk, injections, record=None):
    peak = [0.0]

    def track(vector):
        peak[0] = max(peak[0], max(abs(value) for value in vector))
        return vector

    equivalents = []
    saved = []
    for tile, factors in enumerate(tiles):
        children = factors.children()
        w = {}
        z = {}
        for node in factors.order:
            total = [float(v) for v in injections[NODES * tile + node]]
            for child in children[node]:
                total = add_vectors(total, matrix_vector(factors.forward[child], w[child]))
            w[node] = track(total)
            z[node] = track(matrix_vector(factors.inverse[node], total))
        root = factors.order[-1]
        equivalents.append(track(matrix_vector(factors.forward[root], w[root])))
        saved.append(z)

    children = trunk.children()
    w = {}
    z = {}
    for junction in trunk.order:
        total = equivalents[junction]
        for child in children[junction]:
            total = add_vectors(total, matrix_vector(trunk.forward[child], w[child]))
        w[junction] = track(total)
        z[junction] = track(matrix_vector(trunk.inverse[junction], total))
    junctions = {}
    for junction in reversed(trunk.order):
        parent = trunk.parent[junction]
        junctions[junction] = track(z[junction] if parent < 0 else add_vectors(
            z[junction], matrix_vector(trunk.back[junction], junctions[parent])))

    voltages = []
    for tile, factors in enumerate(tiles):
        x = {}
        for node in reversed(factors.order):
            parent = factors.parent[node]
            above = junctions[tile] if parent < 0 else x[parent]
            x[node] = track(add_vectors(saved[tile][node], matrix_vector(factors.back[node], above)))
        voltages += [x[node] for node in range(NODES)]
    if record is not None:
        record["peak"] = peak[0]
    return voltages, [junctions[junction] for junction in range(TILES)]
