import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import gen_cases  # noqa: E402
from hsr_model import (  # noqa: E402
    EOT_RUN,
    NODE,
    SPAN,
    Lane,
    Node,
    Sorter,
    Span,
    crossing_pixel,
    depth_at,
    pack_eot,
    pack_run,
    pack_span,
    pixel_tags,
    run_tags,
    step_pieces,
    unpack_run,
)


def play(spans, tiles=1):
    sorter = Sorter()
    words = [pack_span(*span) for span in spans] + [pack_eot()] * tiles
    return sorter, sorter.run(words)


def line_runs(runs, line=0):
    return [unpack_run(word)[2:] + (unpack_run(word)[0],) for word in runs if word != EOT_RUN and unpack_run(word)[1] == line]


# depth arithmetic

def test_depth_rounds_half_up():
    assert depth_at(100, 128, 0, 1) == 101
    assert depth_at(100, 127, 0, 1) == 100
    assert depth_at(100, -128, 0, 1) == 100
    assert depth_at(100, -129, 0, 1) == 99
    assert depth_at(100, 384, 4, 5) == 102


def test_depth_clamps():
    assert depth_at(10, -32768, 0, 31) == 0
    assert depth_at(65530, 32767, 0, 31) == 65535
    assert depth_at(0, 0, 0, 0) == 0


def test_crossing_clamp():
    assert crossing_pixel(5, 20, 101, 100, 0, 0) == 20
    assert crossing_pixel(5, 20, 100, 101, 3, 0) == 20
    assert crossing_pixel(5, 20, 100, 100, 1, 0) == 6
    assert crossing_pixel(5, 20, 103, 100, 0, 256) == 9
    assert crossing_pixel(5, 8, 103, 100, 0, 256) == 8


# list model against the per-pixel view

@pytest.mark.parametrize("slope", [0, 256, -512, 1024])
def test_equal_exact_slopes_match_pixels(slope):
    generator = random.Random(slope)
    words = []
    for _ in range(6):
        for _ in range(400):
            line = generator.randrange(32)
            x_start = generator.randrange(32)
            x_end = generator.randrange(x_start, 32)
            depth = generator.randrange(20000, 40000)
            if generator.random() < 0.2:
                depth = 30000
            words.append(pack_span(generator.randrange(8192), line, x_start, x_end, depth, slope))
        words.append(pack_eot())
    runs = Sorter().run(words)
    assert run_tags(runs) == pixel_tags(words)


# walk reaches every overlapped node

@pytest.mark.parametrize("depth, expected", [
    (500, [(0, 4, 1), (5, 9, 3), (10, 15, 3), (16, 19, 2)]),
    (1500, [(0, 9, 1), (10, 19, 2)]),
])
def test_span_over_two_nodes(depth, expected):
    sorter, runs = play([(1, 0, 0, 9, 1000, 0), (2, 0, 10, 19, 1000, 0), (3, 0, 5, 15, depth, 0)])
    assert line_runs(runs) == expected
    assert sorter.counts()["steps"][0] == 1 + 2


@pytest.mark.parametrize("depth, expected", [
    (500, [(0, 1, 1), (2, 9, 4), (10, 19, 4), (20, 28, 4), (29, 31, 3)]),
    (1500, [(0, 9, 1), (10, 19, 2), (20, 31, 3)]),
])
def test_span_over_three_nodes(depth, expected):
    spans = [(1, 0, 0, 9, 1000, 0), (2, 0, 10, 19, 1000, 0), (3, 0, 20, 31, 1000, 0), (4, 0, 2, 28, depth, 0)]
    sorter, runs = play(spans)
    assert line_runs(runs) == expected
    assert sorter.counts()["steps"][0] == 1 + 2 + 3


def test_span_over_gaps_and_nodes():
    spans = [(1, 0, 4, 6, 1000, 0), (2, 0, 12, 14, 1000, 0), (3, 0, 0, 20, 2000, 0)]
    sorter, runs = play(spans)
    assert line_runs(runs) == [(0, 3, 3), (4, 6, 1), (7, 11, 3), (12, 14, 2), (15, 20, 3)]
    assert sorter.counts()["writes"][0] == 1 + 2 + 2 + 3


# self-pointing tail

def test_append_after_tail():
    lane = Lane()
    lane.insert(0, Span(1, 0, 0, 5, 1000, 0))
    lane.insert(0, Span(2, 0, 10, 15, 1000, 0))
    lane.insert(0, Span(3, 0, 20, 25, 1000, 0))
    tail = [address for address, node in lane.memory.items() if node.x_start == 20][0]
    assert lane.memory[tail].next == tail
    assert lane.stats.steps == 1 + 2
    assert lane.stats.writes == 1 + 2 + 2
    assert [(node.x_start, node.tag) for node in lane.resolve(0)] == [(0, 1), (10, 2), (20, 3)]


def test_split_of_tail():
    lane = Lane()
    lane.insert(0, Span(1, 0, 0, 31, 1000, 0))
    lane.insert(0, Span(2, 0, 10, 15, 500, 0))
    tail = [address for address, node in lane.memory.items() if node.x_start == 16][0]
    assert lane.memory[tail].next == tail
    assert lane.stats.writes == 1 + 3
    nodes = lane.resolve(0)
    assert [(node.x_start, node.x_end, node.tag) for node in nodes] == [(0, 9, 1), (10, 15, 2), (16, 31, 1)]
    assert lane.memory == {}


def test_head_address_is_kept():
    lane = Lane()
    lane.insert(0, Span(1, 0, 10, 20, 1000, 0))
    head = lane.heads[0]
    lane.insert(0, Span(2, 0, 0, 3, 1000, 0))
    assert lane.heads[0] == head
    assert lane.memory[head].tag == 2
    assert lane.stats.writes == 1 + 2


# crossing

def test_crossing_quotient_overflow():
    node = Node(1, 0, 31, 1000, 2, 0)
    span = Span(2, 0, 5, 31, 999, 5)
    assert depth_at(node.depth, node.slope, 0, 5) == 1000
    assert depth_at(span.depth, span.slope, 5, 31) == depth_at(node.depth, node.slope, 0, 31)
    assert 1 * 256 // 3 == 85
    pieces, outcome = step_pieces(node, span, -1, True)
    assert outcome == "crossed"
    assert pieces == [[0, 4, NODE], [5, 30, SPAN], [31, 31, NODE]]


def test_crossing_one_lsb_sweep():
    crossings = 0
    for node_slope in (-32768, -3000, -129, -1, 0, 1, 127, 255, 3000, 32766):
        for delta in (-3, -2, -1, 1, 2, 3):
            span_slope = node_slope + delta
            if not -32768 <= span_slope <= 32767:
                continue
            for offset in range(0, 12):
                for bias in (-1, 0, 1):
                    node = Node(1, 0, 31, 30000, node_slope, 0)
                    depth = depth_at(30000, node_slope, 0, offset) + bias
                    span = Span(2, 0, offset, 31, depth, span_slope)
                    pieces, outcome = step_pieces(node, span, -1, False)
                    if outcome != "crossed":
                        continue
                    crossings += 1
                    assert pieces[0][0] == 0 and pieces[-1][1] == 31
                    for left, right in zip(pieces, pieces[1:]):
                        assert left[1] + 1 == right[0]
                        assert left[2] != right[2]
                    for piece in pieces:
                        assert piece[0] <= piece[1]
    assert crossings > 20


def test_crossing_lists_stay_bounded():
    generator = random.Random(8)
    words = []
    for _ in range(4):
        for _ in range(3000):
            x_start = generator.randrange(32)
            slope = generator.choice([-1, 0, 1, 2, 3, 100, 101, -100, -97, 32767, -32768])
            words.append(pack_span(generator.randrange(8192), generator.randrange(32), x_start,
                                   generator.randrange(x_start, 32), generator.randrange(29700, 30300), slope))
        words.append(pack_eot())
    sorter = Sorter()
    runs = sorter.run(words)
    for tile in run_tags(runs):
        for line in tile:
            assert sum(tag is not None for tag in line) <= 32
    assert sum(lane.stats.outcomes.get("crossed", 0) for lane in sorter.lanes) > 100


@pytest.mark.parametrize("first, second, expected", [
    ((1, 0, 4, 10, 100, 0), (2, 0, 0, 7, 300, -10240), [(0, 3, 2), (4, 5, 1), (6, 7, 2), (8, 10, 1)]),
    ((1, 0, 21, 27, 100, 0), (2, 0, 24, 31, 20, 10240), [(21, 23, 1), (24, 26, 2), (27, 27, 1), (28, 31, 2)]),
])
def test_four_pieces_and_mirror(first, second, expected):
    sorter, runs = play([first, second])
    assert line_runs(runs) == expected
    assert sorter.counts()["writes"][0] == 1 + 4
    assert sorter.lanes[0].stats.allocations == 1 + 3


def test_ends_decide_overlap():
    words = [pack_span(1, 0, 0, 31, 65535, 0), pack_span(2, 0, 0, 31, 65535, -5), pack_eot()]
    runs = Sorter().run(words)
    assert line_runs(runs) == [(0, 0, 1), (1, 31, 2)]
    pixels = pixel_tags(words)[0][0]
    assert pixels[1] == 1 and pixels[31] == 2


def test_four_piece_step():
    node = Node(1, 5, 15, 1000, 0, 0)
    span = Span(2, 0, 0, 10, 1010, -512)
    pieces, outcome = step_pieces(node, span, -1, False)
    assert outcome == "crossed"
    assert [piece[2] for piece in pieces] == [SPAN, NODE, SPAN, NODE]
    assert pieces == [[0, 4, SPAN], [5, 5, NODE], [6, 10, SPAN], [11, 15, NODE]]


# trimmed head

def test_farther_span_after_trimmed_head():
    spans = [
        (1, 0, 0, 15, 1000, 0),
        (2, 0, 0, 7, 500, 0),
        (3, 0, 0, 5, 700, 0),
        (4, 0, 8, 12, 1200, 0),
    ]
    sorter, runs = play(spans)
    assert line_runs(runs) == [(0, 7, 2), (8, 15, 1)]
    assert sorter.counts()["writes"][0] == 1 + 2


# port 0 writes per outcome

@pytest.mark.parametrize("first, second, writes", [
    ((1, 0, 2, 20, 1000, 0), (2, 0, 4, 8, 2000, 0), 0),
    ((1, 0, 2, 20, 1000, 0), (2, 0, 0, 31, 500, 0), 1),
    ((1, 0, 0, 20, 1000, 0), (2, 0, 0, 31, 2000, 0), 2),
    ((1, 0, 2, 20, 1000, 0), (2, 0, 0, 4, 500, 0), 2),
    ((1, 0, 2, 20, 1000, 0), (2, 0, 12, 14, 500, 0), 3),
    ((1, 0, 2, 20, 1000, 0), (2, 0, 0, 1, 500, 0), 2),
])
def test_writes_per_outcome(first, second, writes):
    sorter, _ = play([first, second])
    assert sorter.counts()["writes"][0] == 1 + writes
    assert sorter.counts()["steps"][0] == 1


# tiles and beats

def test_malformed_and_empty_tiles():
    words = [
        pack_span(5, 3, 9, 4, 100, 0),
        pack_eot(),
        pack_eot(0x0FFF_FFFF_FFFF_FFFF),
        pack_span(6, 31, 0, 31, 100, 0, reserved=7),
        pack_eot(),
    ]
    sorter = Sorter()
    runs = sorter.run(words)
    assert runs == [EOT_RUN, EOT_RUN, pack_run(6, 31, 0, 31), EOT_RUN]
    counts = sorter.counts()
    assert (counts["spans"], counts["dropped"], counts["tiles"]) == (2, 1, 3)


def test_runs_in_line_order():
    spans = [(7, line, 31 - line, 31, 100, 0) for line in (31, 6, 0, 13)]
    _, runs = play(spans)
    assert [unpack_run(word)[1] for word in runs[:-1]] == [0, 6, 13, 31]


def test_equal_depth_keeps_node():
    _, runs = play([(1, 2, 0, 31, 700, 64), (2, 2, 0, 31, 700, 64)])
    assert line_runs(runs, 2) == [(0, 31, 1)]


def test_predicted_rate():
    sorter, _ = play([(1, 0, 0, 9, 1000, 0), (2, 0, 10, 19, 1000, 0), (3, 0, 5, 15, 500, 0)])
    assert sorter.counts()["rate"] == (3 * 3 << 16) // (4 * (7 + 4))


# case files


def read_hex(path):
    words = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    return words


@pytest.mark.parametrize("name", list(gen_cases.CASE_BUILDERS))
def test_case_files_current(name):
    folder = Path(__file__).resolve().parent / "cases" / name
    result = gen_cases.build(name, gen_cases.CASE_BUILDERS[name]())
    for file_name, text in gen_cases.render(result).items():
        assert (folder / file_name).read_text() == text

    beats = read_hex(folder / "spans.hex")
    assert beats[-1] == (1 << 80) - 1
    sorter = Sorter()
    runs = sorter.run([beat & ((1 << 64) - 1) for beat in beats[:-1]])
    assert read_hex(folder / "runs.hex") == runs + [0xFFFFFFFF]
    counts = sorter.counts()
    expected = counts["steps"] + [counts["spans"], counts["dropped"], counts["tiles"]]
    expected += counts["writes"] + counts["resolved"] + [counts["rate"], 0xFFFFFFFF]
    assert read_hex(folder / "counts.hex") == expected
