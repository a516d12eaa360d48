import collections
import random
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from ns_model import (  # noqa: E402
    BOUND_LIMIT, COEF_MAX, COEF_MIN, FRACTION_BITS, JUNCTION, MAX_OUTSTANDING, MAX_SCALE,
    NO_FETCH, NODES, PHASES, SEND_EQUIVALENT, SEND_NONE, SEND_VOLTAGE, SEND_Z, TILE_WORDS,
    TILES, TRUNK_WORDS, Z_FETCH_DISTANCE, Block, Factors, ModelError, decode_tile,
    decode_trunk, encode_tile, encode_trunk,
)

OPERAND_LATENCY = 6
DEFAULT_SLOTS = 16
CASE_SLOTS = 12
TRUNK_SLOTS = 9
WINDOW = 12
LEAF_GROUP = 4
DEFERRED_INVERSES = 5

# estimate only: these latencies belong to the top and are not fixed by the programs
FETCH_LATENCY = 6
EQUIVALENT_LATENCY = 3
JUNCTION_LATENCY = 3
STREAM_IN = 192
START_LATENCY = 2
COLLECTOR_TAIL = 8


class ScheduleError(ModelError):
    pass


class WordsError(ScheduleError):
    pass


class SlotsError(ScheduleError):
    pass


class FetchError(ScheduleError):
    pass


class BoundError(ScheduleError):
    pass


class CoefficientError(ScheduleError):
    pass


# 3x3 matrices

def identity(value=1.0):
    return [[value if row == column else 0.0 for column in range(3)] for row in range(3)]


def multiply(first, second):
    return [[sum(first[row][k] * second[k][column] for k in range(3)) for column in range(3)]
            for row in range(3)]


def add(first, second):
    return [[a + b for a, b in zip(row_a, row_b)] for row_a, row_b in zip(first, second)]


def subtract(first, second):
    return [[a - b for a, b in zip(row_a, row_b)] for row_a, row_b in zip(first, second)]


def inverse(matrix):
    (a, b, c), (d, e, f), (g, h, i) = matrix
    cofactors = [[e * i - f * h, c * h - b * i, b * f - c * e],
                 [f * g - d * i, a * i - c * g, c * d - a * f],
                 [d * h - e * g, b * g - a * h, a * e - b * d]]
    determinant = a * cofactors[0][0] + b * cofactors[1][0] + c * cofactors[2][0]
    if determinant <= 0:
        raise ScheduleError("block is not positive definite")
    return [[value / determinant for value in row] for row in cofactors]


# subtree shapes

# children are eliminated largest slot need first, so a parent is open only
# while its lighter subtrees are eliminated
def shape_from_parents(up):
    count = len(up)
    children = [[] for _ in range(count)]
    root = up.index(-1)
    for node, parent in enumerate(up):
        if parent >= 0:
            children[parent].append(node)
    need = [1] * count
    size = [1] * count
    visit = [root]
    sequence = []
    while visit:
        node = visit.pop()
        sequence.append(node)
        visit += children[node]
    for node in reversed(sequence):
        kids = sorted(children[node], key=lambda child: (-need[child], -size[child], child))
        children[node] = kids
        size[node] += sum(size[child] for child in kids)
        if kids:
            need[node] = max([need[kids[0]]] + [1 + need[child] for child in kids[1:]])

    order = []
    stack = [(root, False)]
    while stack:
        node, expanded = stack.pop()
        if expanded:
            order.append(node)
            continue
        stack.append((node, True))
        for child in reversed(children[node]):
            stack.append((child, False))
    local = {node: index for index, node in enumerate(order)}
    return [local[up[node]] if up[node] >= 0 else -1 for node in order]


def chain_shape(count=NODES):
    return [node + 1 for node in range(count - 1)] + [-1]


def branching_shape(rng, count=NODES, extend=0.68, max_leaves=21):
    while True:
        up = [-1]
        for node in range(1, count):
            up.append(node - 1 if rng.random() < extend else rng.randrange(node))
        leaves = count - len(set(up[1:]))
        if 4 <= leaves <= max_leaves:
            return shape_from_parents(up)


def children_of(parent):
    children = [[] for _ in parent]
    for node, above in enumerate(parent):
        if above >= 0:
            children[above].append(node)
    return children


# feeder network

@dataclass
class Feeder:
    tiles: list
    trunk: Factors
    diagonal: dict
    lines: list


def line_admittance(rng, impedance):
    size = impedance * rng.uniform(0.7, 1.3)
    mutual = [rng.uniform(0.2, 0.4) for _ in range(3)]
    z = [[1.0, mutual[0], mutual[1]], [mutual[0], 1.0, mutual[2]], [mutual[1], mutual[2], 1.0]]
    return inverse([[size * value for value in row] for row in z])


def build_feeder(shapes, trunk_up, seed, line=0.3, trunk_line=0.1, load=0.01, source=50.0):
    rng = random.Random(seed)
    diagonal = collections.defaultdict(lambda: identity(0.0))
    lines = []
    line_of = {}

    def connect(child, parent, admittance):
        diagonal[child] = add(diagonal[child], admittance)
        diagonal[parent] = add(diagonal[parent], admittance)
        lines.append((child, parent, admittance))
        line_of[child] = admittance

    for tile, parent in enumerate(shapes):
        for node, above in enumerate(parent):
            here = NODES * tile + node
            there = TILES * NODES + tile if above < 0 else NODES * tile + above
            connect(here, there, line_admittance(rng, line))
            shunt = load * rng.uniform(0.5, 1.5) * 4.0
            diagonal[here] = add(diagonal[here], identity(shunt))
    for junction, above in enumerate(trunk_up):
        here = TILES * NODES + junction
        if above >= 0:
            connect(here, TILES * NODES + above, line_admittance(rng, trunk_line))
        else:
            diagonal[here] = add(diagonal[here], identity(source))

    # block LDL^T, subtrees first
    tiles = []
    schur = {}
    for tile, parent in enumerate(shapes):
        children = children_of(parent)
        forward, inverse_blocks, back = [], [], []
        for node in range(NODES):
            here = NODES * tile + node
            pivot = diagonal[here]
            for child in children[node]:
                pivot = subtract(pivot, schur[NODES * tile + child])
            pivot_inverse = inverse(pivot)
            link = line_of[here]
            forward.append(multiply(link, pivot_inverse))
            back.append(multiply(pivot_inverse, link))
            inverse_blocks.append(pivot_inverse)
            schur[here] = multiply(multiply(link, pivot_inverse), link)
        tiles.append(Factors(list(parent), list(range(NODES)), forward, inverse_blocks, back))

    trunk_parent = list(trunk_up)
    trunk_order = trunk_elimination_order(trunk_parent)
    trunk_children = children_of(trunk_parent)
    forward = [None] * TILES
    inverse_blocks = [None] * TILES
    back = [None] * TILES
    for junction in trunk_order:
        here = TILES * NODES + junction
        pivot = subtract(diagonal[here], schur[NODES * junction + NODES - 1])
        for child in trunk_children[junction]:
            pivot = subtract(pivot, schur[TILES * NODES + child])
        pivot_inverse = inverse(pivot)
        inverse_blocks[junction] = pivot_inverse
        if trunk_parent[junction] >= 0:
            link = line_of[here]
            forward[junction] = multiply(link, pivot_inverse)
            back[junction] = multiply(pivot_inverse, link)
            schur[here] = multiply(multiply(link, pivot_inverse), link)
    trunk = Factors(trunk_parent, trunk_order, forward, inverse_blocks, back)
    return Feeder(tiles, trunk, dict(diagonal), lines)


def trunk_elimination_order(parent):
    children = children_of(parent)
    root = parent.index(-1)
    order = []
    stack = [(root, False)]
    while stack:
        node, expanded = stack.pop()
        if expanded:
            order.append(node)
            continue
        stack.append((node, True))
        for child in reversed(children[node]):
            stack.append((child, False))
    return order


def residual(feeder, voltages, junctions, injections):
    state = {}
    for node, value in enumerate(voltages):
        state[node] = value
    for junction, value in enumerate(junctions):
        state[TILES * NODES + junction] = value
    current = {node: [sum(k * v for k, v in zip(row, state[node])) for row in matrix]
               for node, matrix in feeder.diagonal.items()}
    for child, parent, admittance in feeder.lines:
        for row in range(3):
            current[child][row] -= sum(k * v for k, v in zip(admittance[row], state[parent]))
            current[parent][row] -= sum(k * v for k, v in zip(admittance[row], state[child]))
    worst = 0.0
    for node, values in current.items():
        target = injections[node] if node < TILES * NODES else (0, 0, 0)
        worst = max(worst, max(abs(a - b) for a, b in zip(values, target)))
    return worst


# scale and quantization

def quantize(factors, scale):
    h = FRACTION_BITS + scale

    def convert(matrix):
        if matrix is None:
            return None
        result = [[round(value * (1 << h)) for value in row] for row in matrix]
        for row in result:
            for value in row:
                if not COEF_MIN <= value <= COEF_MAX:
                    raise CoefficientError(f"coefficient {value} does not fit 18 bits at scale {scale}")
        return result

    return Factors(list(factors.parent), list(factors.order),
                   [convert(matrix) for matrix in factors.forward],
                   [convert(matrix) for matrix in factors.inverse],
                   [convert(matrix) for matrix in factors.back], scale)


def row_weight(matrix, phase):
    return sum(abs(value) for value in matrix[phase])


def structural_bound(factors):
    load = 1 << (FRACTION_BITS + factors.scale)
    children = factors.children()
    worst = 0
    for node in factors.order:
        for phase in range(PHASES):
            opened = load + sum(row_weight(factors.forward[child], phase) for child in children[node])
            worst = max(worst, opened, row_weight(factors.inverse[node], phase))
            if factors.back[node] is not None:
                worst = max(worst, load + row_weight(factors.back[node], phase))
            if factors.parent[node] < 0 and factors.forward[node] is not None:
                worst = max(worst, row_weight(factors.forward[node], phase))
    return worst


def choose_scale(factors, scale=None):
    failure = None
    for candidate in ([scale] if scale is not None else range(MAX_SCALE, -1, -1)):
        try:
            result = quantize(factors, candidate)
        except CoefficientError as error:
            failure = error
            continue
        bound = structural_bound(result)
        if bound >= BOUND_LIMIT:
            failure = BoundError(f"a phase sum can reach 2^31 x {bound} >= 2^55 at scale {candidate}")
            continue
        return result
    raise failure


# program generation

@dataclass
class Item:
    kind: str
    node: int
    target: tuple
    operand: tuple = None
    matrix: list = None
    load: bool = False
    last: bool = False

    @property
    def rows(self):
        return 0 if self.matrix is None else 3


@dataclass
class Program:
    blocks: list
    words: list
    used: int
    slots: int
    scale: int


# leaf siblings are taken in groups, so their blocks into the parent follow
# each other and use the accumulator bypass
def forward_items(factors, trunk):
    children = factors.children()
    groups = []
    for node in factors.order:
        previous = groups[-1][-1] if groups else None
        if (previous is not None and not children[node] and not children[previous]
                and factors.parent[node] == factors.parent[previous] and len(groups[-1]) < LEAF_GROUP):
            groups[-1].append(node)
        else:
            groups.append([node])

    items = []
    for group in groups:
        for node in group:
            if not children[node]:
                items.append(Item("leaf", node, ("w", node), load=True, last=True))
        for node in group:
            parent = factors.parent[node]
            if parent >= 0:
                items.append(Item("forward", node, ("w", parent), ("w", node), factors.forward[node]))
            elif not trunk:
                items.append(Item("equivalent", node, ("e",), ("w", node), factors.forward[node]))
        for node in group:
            items.append(Item("inverse", node, ("z", node), ("w", node), factors.inverse[node]))
    return items


def back_items(factors, trunk):
    children = factors.children()
    root = factors.order[-1]
    items = []
    stack = [root]
    while stack:
        node = stack.pop()
        parent = factors.parent[node]
        if trunk:
            if parent >= 0:
                items.append(Item("back", node, ("z", node), ("z", parent), factors.back[node], load=True))
        else:
            above = ("x", parent) if parent >= 0 else ("j",)
            items.append(Item("back", node, ("x", node), above, factors.back[node], load=True))
        # heaviest child last, so the parent's slot is free before its largest subtree
        stack += children[node]
    return items


def list_order(items, window):
    writers = collections.Counter(item.target for item in items)
    last_issue = {}
    opened = set()
    pending = list(items)
    result = []
    cycle = 0
    while pending:
        best = None
        for index, item in enumerate(pending[:window]):
            operand = item.operand
            if operand is not None and operand != ("j",) and writers[operand] > 0:
                continue
            ready = last_issue.get(operand, -OPERAND_LATENCY) + OPERAND_LATENCY
            load = item.load or (item.kind == "forward" and item.target not in opened)
            start = cycle if item.kind == "leaf" else max(cycle, ready - load)
            if best is None or start < best[0]:
                best = (start, index, load, ready)
        start, index, load, ready = best
        item = pending.pop(index)
        if item.kind == "forward":
            item.load = load
        opened.add(item.target)
        last = start if item.rows == 0 else max(start + load, ready) + item.rows - 1
        last_issue[item.target] = max(last_issue.get(item.target, 0), last)
        writers[item.target] -= 1
        result.append(item)
        cycle = last + 1
    return result


# a few D^-1 blocks of nodes that the back sweep reaches late are moved behind
# the root's, so the first z fetches are six rows clear of their writes and
# still go out during the interface solve
def defer_inverses(forward, back, count):
    position = {item.node: index for index, item in enumerate(back)}
    tail = forward[-4 * count - 8:]
    candidates = [item for item in tail
                  if item.kind == "inverse" and item.node in position
                  and position[item.node] >= MAX_OUTSTANDING + 1]
    candidates.sort(key=lambda item: -position[item.node])
    chosen = candidates[:count]
    kept = [item for item in forward if not any(item is other for other in chosen)]
    chosen.sort(key=lambda item: position[item.node])
    return kept + chosen


def allocate(sequence, slots):
    last_use = {}
    for index, item in enumerate(sequence):
        for value in (item.target, item.operand):
            if value is not None and value != ("j",):
                last_use[value] = index
    free = collections.deque(range(slots))
    slot_of = {}
    peak = 0
    for index, item in enumerate(sequence):
        if item.target not in slot_of:
            if not free:
                raise SlotsError(f"the schedule needs more than {slots} slots")
            slot_of[item.target] = free.popleft()
        peak = max(peak, slots - len(free))
        for value in dict.fromkeys((item.operand, item.target)):
            if value is not None and value != ("j",) and last_use[value] == index:
                free.append(slot_of[value])
    return slot_of, peak


def place_fetches(loads, rows_before, written):
    hosts = []
    for index, (position, node, is_z) in enumerate(loads):
        lower = hosts[-1] + 1 if hosts else 0
        if index >= MAX_OUTSTANDING:
            lower = max(lower, loads[index - MAX_OUTSTANDING][0] + 1)
        if is_z:
            after = rows_before[written[node] + 1] + Z_FETCH_DISTANCE
            while lower < len(rows_before) and rows_before[lower] < after:
                lower += 1
        if lower > position:
            raise FetchError(f"no place for the fetch of node {node}: it would need more than "
                             f"{MAX_OUTSTANDING} outstanding fetches or break the z distance")
        hosts.append(lower)
    return hosts


def build_blocks(sequence, slot_of, trunk):
    writers = collections.defaultdict(list)
    for item in sequence:
        if item.kind in ("leaf", "forward"):
            writers[item.target].append(item)
    for items in writers.values():
        items[-1].last = True
    count = collections.Counter()
    blocks = []
    for item in sequence:
        block = Block(target=slot_of[item.target], aux=0 if trunk else NO_FETCH)
        if item.operand == ("j",):
            block.operand = JUNCTION
        elif item.operand is not None:
            block.operand = slot_of[item.operand]
        if item.kind == "leaf":
            block.load, block.close, block.norows = 1, 1, 1
            if trunk:
                block.aux = item.node
        elif item.kind == "forward":
            block.load = int(item.load)
            block.close = int(item.last)
            if trunk and item.load:
                block.aux = item.target[1]
            block.reverse = count[item.target] % 2
        elif item.kind == "equivalent":
            block.first, block.close, block.send, block.node = 1, 1, SEND_EQUIVALENT, item.node
        elif item.kind == "inverse":
            block.first, block.close = 1, 1
            if not trunk:
                block.send, block.node = SEND_Z, item.node
        elif item.kind == "back":
            block.load, block.close, block.send, block.node = 1, 1, SEND_VOLTAGE, item.node
            block.load_own = int(trunk)
        count[item.target] += 1
        if item.matrix is not None:
            order = [2, 1, 0] if block.reverse else [0, 1, 2]
            block.rows = [list(item.matrix[phase]) for phase in order]
        blocks.append(block)
    return blocks


def tile_program(factors, slots=DEFAULT_SLOTS, window=WINDOW):
    if factors.scale is None:
        raise ScheduleError("factors are not quantized")
    forward = list_order(forward_items(factors, trunk=False), window)
    back = list_order(back_items(factors, trunk=False), window)
    forward = defer_inverses(forward, back, DEFERRED_INVERSES)
    sequence = forward + back
    slot_of, peak = allocate(sequence, slots)
    blocks = build_blocks(sequence, slot_of, trunk=False)

    rows_before = [0]
    for item in sequence:
        rows_before.append(rows_before[-1] + item.rows)
    written = {item.node: index for index, item in enumerate(sequence) if item.kind == "inverse"}
    loads = []
    for index, item in enumerate(sequence):
        if item.kind == "leaf":
            loads.append((index, item.node, False))
        elif item.kind == "forward" and item.load:
            loads.append((index, item.target[1], False))
        elif item.kind == "back":
            loads.append((index, item.node, True))
    for host, (_, node, _) in zip(place_fetches(loads, rows_before, written), loads):
        blocks[host].aux = node

    words = encode_tile(blocks)
    used = len(words) + len(words) % 2
    if len(words) > TILE_WORDS:
        raise WordsError(f"the tile program needs {len(words)} words, more than {TILE_WORDS}")
    check_program(blocks, factors.scale, slots, trunk=False)
    return Program(blocks, words + [0] * (TILE_WORDS - len(words)), used, peak, factors.scale)


def trunk_program(factors, slots=DEFAULT_SLOTS, window=WINDOW):
    forward = list_order(forward_items(factors, trunk=True), window)
    back = list_order(back_items(factors, trunk=True), window)
    sequence = forward + back
    slot_of, peak = allocate(sequence, slots)
    blocks = build_blocks(sequence, slot_of, trunk=True)
    root = factors.order[-1]
    for block, item in zip(blocks, sequence):
        if item.kind == "inverse" and item.node == root:
            block.send, block.node = SEND_VOLTAGE, root
    words = encode_trunk(blocks)
    used = -(-len(words) // 4) * 4
    if len(words) > TRUNK_WORDS:
        raise WordsError(f"the trunk program needs {len(words)} words, more than {TRUNK_WORDS}")
    check_program(blocks, factors.scale, slots, trunk=True)
    return Program(blocks, words + [0] * (TRUNK_WORDS - len(words)), used, peak, factors.scale)


# the hardware stalls on a broken rule rather than compute a wrong value, except
# for the bound, so a bad program must be caught here
def check_program(blocks, scale, slots, trunk):
    h = FRACTION_BITS + scale
    bound = {}
    outstanding = 0
    rows = 0
    z_written = {}
    name = "trunk" if trunk else "tile"
    for index, block in enumerate(blocks):
        where = f"{name} block {index}"
        if block.target >= slots:
            raise SlotsError(f"{where}: target slot {block.target} is not below {slots}")
        if not block.norows and block.operand >= slots and (trunk or block.operand != JUNCTION):
            raise SlotsError(f"{where}: operand slot {block.operand} is not below {slots}")
        if not trunk and block.aux != NO_FETCH:
            outstanding += 1
            if outstanding > MAX_OUTSTANDING:
                raise FetchError(f"{where}: more than {MAX_OUTSTANDING} fetches outstanding")
            if block.aux in z_written and rows - z_written[block.aux] < Z_FETCH_DISTANCE:
                raise FetchError(f"{where}: z fetch of node {block.aux} within six rows of its write")
        if block.load:
            if not trunk and not block.load_own:
                outstanding -= 1
                if outstanding < 0:
                    raise FetchError(f"{where}: load without a fetch")
            for phase in range(PHASES):
                if (block.target, phase) in bound:
                    raise ScheduleError(f"{where}: load into an open slot")
                bound[block.target, phase] = 1 << h
            if block.norows and block.close:
                for phase in range(PHASES):
                    if bound.pop((block.target, phase)) >= BOUND_LIMIT:
                        raise BoundError(f"{where}: the load alone reaches 2^55 at scale {scale}")
        if not block.norows:
            for position, row in enumerate(block.rows):
                key = (block.target, block.row_phase(position))
                if block.first:
                    bound[key] = 0
                elif key not in bound:
                    raise ScheduleError(f"{where}: row into a closed phase")
                bound[key] += sum(abs(value) for value in row)
                if bound[key] >= BOUND_LIMIT:
                    raise BoundError(f"{where}: a phase sum can reach 2^31 x {bound[key]} >= 2^55 "
                                     f"at scale {scale}")
                if block.close:
                    del bound[key]
            rows += 3
        if block.send == SEND_Z:
            z_written[block.node] = rows
    if bound:
        raise ScheduleError(f"{name} program leaves a sum open")
    if not trunk and outstanding:
        raise FetchError("tile program ends with fetched words not loaded")


# cycle estimate

class Timeline:
    def __init__(self, blocks, tile=None, junction_time=None, equivalent_times=None):
        self.blocks = blocks
        self.tile = tile
        self.junction_time = junction_time
        self.equivalent_times = equivalent_times
        self.ready = collections.defaultdict(int)
        self.clear = collections.defaultdict(int)
        self.queue = []
        self.arrivals = []
        self.loads = 0
        self.equivalent = None
        self.finish = 0
        self.sends = {}

    def slot_buffer(self, cycle):
        if cycle < 4 or cycle % 4 != self.tile % 4:
            return None
        return 0 if (cycle // 4) % 2 == self.tile >> 2 else 1

    def transfer(self, cycle):
        buffer = self.slot_buffer(cycle)
        if buffer is None:
            return
        for entry in self.queue:
            if entry["ready"] <= cycle and entry["buffer"] in (None, buffer):
                self.queue.remove(entry)
                entry["done"](cycle)
                return

    def send(self, cycle, kind, block):
        if self.tile is None:
            self.sends[block.node] = cycle
            self.clear[block.target] = cycle + 1
            return

        def done(when, target=block.target, kind=kind):
            self.clear[target] = when + 1
            self.finish = max(self.finish, when)
            if kind == SEND_EQUIVALENT:
                self.equivalent = when
        buffer = block.node % 2 if kind == SEND_Z else None
        self.queue.append({"ready": cycle, "buffer": buffer, "done": done})

    def fetch(self, cycle, node):
        index = len(self.arrivals)
        self.arrivals.append(None)

        def done(when, index=index):
            self.arrivals[index] = when + FETCH_LATENCY
        self.queue.append({"ready": cycle + 1, "buffer": node % 2, "done": done})

    def run(self, limit=20000):
        result = self.advance(limit)
        if result is None:
            raise ScheduleError(f"the estimate of {'trunk' if self.tile is None else f'tile {self.tile}'} "
                                f"does not finish within {limit} cycles")
        return result

    def advance(self, limit):
        cycle = 0
        never = 1 << 30
        for block in self.blocks:
            if self.tile is not None and block.aux != NO_FETCH:
                self.fetch(cycle, block.aux)
            steps = (["load"] if block.load else []) + ([] if block.norows else [0, 1, 2])
            for step in steps:
                while True:
                    if self.tile is not None:
                        self.transfer(cycle)
                    if cycle > limit:
                        return None
                    if step == "load":
                        if block.load_own:
                            source = self.ready[block.target]
                        elif self.tile is None:
                            source = self.equivalent_times[block.aux & 7]
                        else:
                            source = self.arrivals[self.loads] if self.loads < len(self.arrivals) else None
                            source = never if source is None else source
                        possible = max(source, self.clear[block.target], self.ready[block.target])
                    else:
                        if block.operand == JUNCTION and self.tile is not None:
                            if self.junction_time is None and self.equivalent is not None:
                                return cycle
                            operand = never if self.junction_time is None else self.junction_time
                        else:
                            operand = self.ready[block.operand]
                        possible = operand
                        if block.first and step == 0:
                            possible = max(possible, self.clear[block.target], self.ready[block.target])
                    if possible <= cycle:
                        break
                    cycle += 1
                if step == "load":
                    self.loads += self.tile is not None and not block.load_own
                    self.ready[block.target] = never
                    if block.norows and block.close:
                        self.ready[block.target] = cycle + OPERAND_LATENCY
                else:
                    if block.first and step == 0:
                        self.ready[block.target] = never
                    if step == 2 and block.close:
                        self.ready[block.target] = cycle + OPERAND_LATENCY
                cycle += 1
            if block.send != SEND_NONE:
                self.send(self.ready[block.target], block.send, block)
        while self.queue and self.tile is not None:
            self.transfer(cycle)
            cycle += 1
        if self.tile is None:
            self.finish = max(self.sends.values())
        return cycle


def estimate(tile_blocks, trunk_blocks):
    equivalents = []
    for tile, blocks in enumerate(tile_blocks):
        timeline = Timeline(blocks, tile=tile)
        timeline.run()
        if timeline.equivalent is None:
            raise ScheduleError(f"tile {tile} never sends its equivalent")
        equivalents.append(timeline.equivalent)
    trunk = Timeline(trunk_blocks, equivalent_times=[time + EQUIVALENT_LATENCY for time in equivalents])
    trunk.run()
    junctions = [trunk.sends[tile] + JUNCTION_LATENCY for tile in range(TILES)]
    finishes = []
    for tile, blocks in enumerate(tile_blocks):
        timeline = Timeline(blocks, tile=tile, junction_time=junctions[tile])
        timeline.run()
        finishes.append(timeline.finish)
    total = STREAM_IN + START_LATENCY + max(finishes) + 1 + COLLECTOR_TAIL
    return {"equivalents": equivalents, "junctions": junctions, "finishes": finishes,
            "trunk_start": min(equivalents) + EQUIVALENT_LATENCY, "trunk_end": trunk.finish,
            "step": total}


def format_estimate(name, report, tile_programs=None, trunk=None):
    lines = [f"{name}: estimated step {report['step']} cycles "
             f"(stream-in {STREAM_IN}, start {START_LATENCY}, tail {COLLECTOR_TAIL}, "
             f"fetch latency {FETCH_LATENCY})"]
    header = "  tile  words  slots  scale  equivalent  junction  last voltage"
    lines.append(header)
    for tile in range(TILES):
        extra = ("%5d  %5d  %5d" % (tile_programs[tile].used, tile_programs[tile].slots,
                                     tile_programs[tile].scale)) if tile_programs else "    -      -      -"
        lines.append("  %4d  %s  %10d  %8d  %12d" % (tile, extra, report["equivalents"][tile],
                                                      report["junctions"][tile], report["finishes"][tile]))
    if trunk is not None:
        lines.append(f"  trunk: {trunk.used} words, {trunk.slots} slots, scale {trunk.scale}, "
                     f"solve from cycle {report['trunk_start']} to {report['trunk_end']}")
    return "\n".join(lines)


def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def main(arguments):
    if not arguments:
        print("usage: python3 model/schedule.py tests/cases/NAME ...")
        return 2
    for folder in arguments:
        folder = Path(folder)
        tiles = [decode_tile(read_hex(folder / f"tile_{tile}.hex")) for tile in range(TILES)]
        trunk = decode_trunk(read_hex(folder / "trunk.hex"))
        print(format_estimate(folder.name, estimate(tiles, trunk)))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
