from collections import deque
from dataclasses import dataclass

LANES = 4
LINES = 32
LOCAL_LINES = LINES // LANES
WIDTH = 32
NODES = 512
LIST_LIMIT = 32
EOT_RUN = 1 << 28

SPAN = "span"
NODE = "node"


@dataclass(frozen=True)
class Span:
    tag: int
    line: int
    x_start: int
    x_end: int
    depth: int
    slope: int


@dataclass
class Node:
    tag: int
    x_start: int
    x_end: int
    depth: int
    slope: int
    next: int


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_span(tag, line, x_start, x_end, depth, slope, reserved=0):
    word = tag & 0x1FFF
    word |= (line & 0x1F) << 13
    word |= (x_start & 0x1F) << 18
    word |= (x_end & 0x1F) << 23
    word |= (depth & 0xFFFF) << 28
    word |= (slope & 0xFFFF) << 44
    word |= (reserved & 0x7) << 61
    return word


def pack_eot(other=0):
    return (other & ~(1 << 60) & (2 ** 64 - 1)) | (1 << 60)


def is_eot(word):
    return (word >> 60) & 1 == 1


def unpack_span(word):
    return Span(
        tag=word & 0x1FFF,
        line=(word >> 13) & 0x1F,
        x_start=(word >> 18) & 0x1F,
        x_end=(word >> 23) & 0x1F,
        depth=(word >> 28) & 0xFFFF,
        slope=signed16(word >> 44),
    )


def pack_run(tag, line, x_start, x_end):
    return (tag & 0x1FFF) | (line << 13) | (x_start << 18) | (x_end << 23)


def unpack_run(word):
    return (word & 0x1FFF, (word >> 13) & 0x1F, (word >> 18) & 0x1F, (word >> 23) & 0x1F)


# depth arithmetic

def depth_at(depth, slope, x_start, x):
    product = slope * (x - x_start)
    assert 0 <= x - x_start < WIDTH
    assert -(1 << 20) <= product < (1 << 20)
    value = depth + ((product + 128) >> 8)
    return min(max(value, 0), 0xFFFF)


def crossing_pixel(a, b, span_depth, node_depth, span_slope, node_slope):
    difference = abs(span_depth - node_depth)
    slope_difference = abs(span_slope - node_slope)
    if slope_difference == 0:
        return b
    quotient = difference * 256 // slope_difference
    if quotient >= 32 or a + quotient + 1 > b:
        return b
    return a + quotient + 1


def overlap_pieces(node, span, a, b):
    span_a = depth_at(span.depth, span.slope, span.x_start, a)
    node_a = depth_at(node.depth, node.slope, node.x_start, a)
    span_b = depth_at(span.depth, span.slope, span.x_start, b)
    node_b = depth_at(node.depth, node.slope, node.x_start, b)
    nearer_a = span_a < node_a
    nearer_b = span_b < node_b
    if not nearer_a and not nearer_b:
        return [[a, b, NODE]], "kept"
    if nearer_a and nearer_b:
        return [[a, b, SPAN]], "taken"
    crossing = crossing_pixel(a, b, span_a, node_a, span.slope, node.slope)
    if nearer_a:
        return [[a, crossing - 1, SPAN], [crossing, b, NODE]], "crossed"
    return [[a, crossing - 1, NODE], [crossing, b, SPAN]], "crossed"


def step_pieces(node, span, previous_end, last):
    """Pieces of one walk step in x order, each [x_start, x_end, owner]."""
    pieces = []

    # gap before the node
    gap_start = max(span.x_start, previous_end + 1)
    gap_end = min(span.x_end, node.x_start - 1)
    if gap_start <= gap_end:
        pieces.append([gap_start, gap_end, SPAN])

    # node and overlap
    a = max(span.x_start, node.x_start)
    b = min(span.x_end, node.x_end)
    outcome = "apart"
    if a > b:
        pieces.append([node.x_start, node.x_end, NODE])
    else:
        if node.x_start < span.x_start:
            pieces.append([node.x_start, span.x_start - 1, NODE])
        middle, outcome = overlap_pieces(node, span, a, b)
        pieces.extend(middle)
        if span.x_end < node.x_end:
            pieces.append([span.x_end + 1, node.x_end, NODE])

    # trailing gap after the tail
    if last:
        trail_start = max(span.x_start, node.x_end + 1)
        if trail_start <= span.x_end:
            pieces.append([trail_start, span.x_end, SPAN])

    merged = []
    for piece in pieces:
        if merged and merged[-1][2] == piece[2]:
            assert merged[-1][1] + 1 == piece[0]
            merged[-1][1] = piece[1]
        else:
            merged.append(list(piece))
    return merged, outcome


class LaneStatistics:
    def __init__(self):
        self.steps = 0
        self.writes = 0
        self.installs = 0
        self.resolved = 0
        self.allocations = 0
        self.pieces = [0, 0, 0, 0, 0]
        self.outcomes = {}

    def accesses(self):
        return self.writes + self.resolved


class Lane:
    def __init__(self):
        self.memory = {}
        self.heads = [None] * LOCAL_LINES
        self.high_water = 0
        self.free = deque()
        self.stats = LaneStatistics()

    def allocate(self):
        self.stats.allocations += 1
        if self.high_water < NODES:
            address = self.high_water
            self.high_water += 1
            return address
        return self.free.popleft()

    def piece_node(self, piece, node, span):
        start, end, owner = piece
        if owner == SPAN:
            depth = depth_at(span.depth, span.slope, span.x_start, start)
            return Node(span.tag, start, end, depth, span.slope, 0)
        depth = depth_at(node.depth, node.slope, node.x_start, start)
        return Node(node.tag, start, end, depth, node.slope, 0)

    def step(self, address, span, previous_end):
        node = self.memory[address]
        last = node.next == address
        pieces, outcome = step_pieces(node, span, previous_end, last)
        self.stats.steps += 1
        self.stats.pieces[len(pieces)] += 1
        self.stats.outcomes[outcome] = self.stats.outcomes.get(outcome, 0) + 1

        # unchanged node
        if len(pieces) == 1 and pieces[0][2] == NODE:
            assert pieces[0][:2] == [node.x_start, node.x_end]
            return node, last

        # first piece keeps the address
        addresses = [address] + [self.allocate() for _ in pieces[1:]]
        tail_next = addresses[-1] if last else node.next
        for index, piece in enumerate(pieces):
            written = self.piece_node(piece, node, span)
            written.next = addresses[index + 1] if index + 1 < len(pieces) else tail_next
            self.memory[addresses[index]] = written
            self.stats.writes += 1
        return node, last

    def insert(self, local_line, span):
        head = self.heads[local_line]

        # install into an empty list
        if head is None:
            address = self.allocate()
            self.memory[address] = Node(span.tag, span.x_start, span.x_end, span.depth, span.slope, address)
            self.heads[local_line] = address
            self.stats.writes += 1
            self.stats.installs += 1
            return

        address = head
        previous_end = -1
        while True:
            node, last = self.step(address, span, previous_end)
            if node.x_end < span.x_end and not last:
                previous_end = node.x_end
                address = node.next
            else:
                break

    def resolve(self, local_line):
        nodes = []
        address = self.heads[local_line]
        while address is not None:
            node = self.memory.pop(address)
            nodes.append(node)
            self.free.append(address)
            address = None if node.next == address else node.next
            assert len(nodes) <= LIST_LIMIT
        self.heads[local_line] = None
        self.stats.resolved += len(nodes)
        for left, right in zip(nodes, nodes[1:]):
            assert left.x_end < right.x_start
        for node in nodes:
            assert node.x_start <= node.x_end
        return nodes


class Sorter:
    def __init__(self):
        self.lanes = [Lane() for _ in range(LANES)]
        self.spans = 0
        self.dropped = 0
        self.tiles = 0

    def beat(self, word):
        """Takes one span beat and returns the run beats that it releases."""
        if is_eot(word):
            return self.end_tile()
        self.spans += 1
        span = unpack_span(word)
        if span.x_start > span.x_end:
            self.dropped += 1
            return []
        lane = self.lanes[span.line % LANES]
        lane.insert(span.line // LANES, span)
        return []

    def end_tile(self):
        runs = []
        for line in range(LINES):
            lane = self.lanes[line % LANES]
            for node in lane.resolve(line // LANES):
                runs.append(pack_run(node.tag, line, node.x_start, node.x_end))
        runs.append(EOT_RUN)
        self.tiles += 1
        return runs

    def run(self, words):
        runs = []
        for word in words:
            runs.extend(self.beat(word))
        return runs

    def counts(self):
        stats = [lane.stats for lane in self.lanes]
        return {
            "steps": [item.steps for item in stats],
            "spans": self.spans,
            "dropped": self.dropped,
            "tiles": self.tiles,
            "writes": [item.writes for item in stats],
            "resolved": [item.resolved for item in stats],
            "rate": predicted_rate(stats),
        }


def predicted_rate(stats):
    """Lowest port 0 bound of the lanes that step, 16 fraction bits."""
    rates = []
    for item in stats:
        if item.steps == 0:
            continue

        # the lane leaves port 0 to the node port one cycle in four
        rates.append(min(1 << 16, ((3 * item.steps) << 16) // (4 * item.accesses())))
    return min(rates) if rates else 1 << 16


# per-pixel view

def pixel_tags(words):
    """Tags by tile, line and pixel from nearest-wins per pixel, ties kept."""
    tiles = []
    tags = [[None] * WIDTH for _ in range(LINES)]
    depths = [[None] * WIDTH for _ in range(LINES)]
    for word in words:
        if is_eot(word):
            tiles.append(tags)
            tags = [[None] * WIDTH for _ in range(LINES)]
            depths = [[None] * WIDTH for _ in range(LINES)]
            continue
        span = unpack_span(word)
        for x in range(span.x_start, span.x_end + 1):
            depth = depth_at(span.depth, span.slope, span.x_start, x)
            if depths[span.line][x] is None or depth < depths[span.line][x]:
                depths[span.line][x] = depth
                tags[span.line][x] = span.tag
    return tiles


def run_tags(runs):
    """Tags by tile, line and pixel spelled out from run beats."""
    tiles = []
    tags = [[None] * WIDTH for _ in range(LINES)]
    for word in runs:
        if word == EOT_RUN:
            tiles.append(tags)
            tags = [[None] * WIDTH for _ in range(LINES)]
            continue
        tag, line, x_start, x_end = unpack_run(word)
        for x in range(x_start, x_end + 1):
            assert tags[line][x] is None
            tags[line][x] = tag
    return tiles
