import json
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model.lb_model import (  # noqa: E402
    RAW12, Beat, BufferManager, Deadlock, LineBuffer, OwnershipError, Port,
    expected_windows, frame_beats, line_beats, match_windows, pack_line,
    pack_word, register_write, unpack_word, window_data,
)

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def number(value):
    if isinstance(value, str):
        return int(value, 0)
    return value


def pattern(base, line, column):
    return (base + 0x100 * line + column) & 0xFFF


# SCENARIO RUNNER

def make_beat(options):
    flags = options.get("flags", "").split()
    return Beat(number(options["dtype"]), number(options.get("data", 0)),
                frame_start="fs" in flags, frame_end="fe" in flags,
                line_start="ls" in flags, line_end="le" in flags)


def frame_step(options):
    base = number(options.get("base", 0x800))
    first = options.get("first_line", 0)
    lengths = options["lines"]
    line_ends = options.get("line_end", [True] * len(lengths))
    drops = {tuple(item) for item in options.get("drop", [])}
    inserts = options.get("insert", [])
    beats = []
    for index, length in enumerate(lengths):
        pixels = [pattern(base, first + index, x) for x in range(length)]
        last = index == len(lengths) - 1
        line = line_beats(pixels,
                          first_line=index == 0 and options.get("start", True),
                          last_line=last,
                          line_end=line_ends[index],
                          frame_end=options.get("frame_end", True))
        line = [(beat, (index, k) in drops) for k, beat in enumerate(line)]
        for where_line, where_beat, extra in reversed(inserts):
            if where_line == index:
                line.insert(where_beat, (make_beat(extra), False))
        beats += line
    return beats


def run_case(case):
    port = Port()
    for step in case["steps"]:
        kind = step[0]
        if kind == "write":
            port.feed(register_write(number(step[1]), number(step[2])))
        elif kind == "beat":
            port.feed(make_beat(step[1]), dropped=step[1].get("drop", False))
        elif kind == "frame":
            for beat, dropped in frame_step(step[1]):
                port.feed(beat, dropped=dropped)
        elif kind == "reset":
            port.reset()
        elif kind == "hold":
            port.reset(hold=True)
        elif kind == "release":
            port.release()
        elif kind == "check":
            for name, value in step[1].items():
                assert getattr(port, name) == value, f"{name} at {step}"
        else:
            raise ValueError(f"unknown step {kind}")
    return port


def stored_image(options, height, width):
    # pixels past a line's last word are undefined, the rest of its last word is zero
    base = number(options.get("base", 0x800))
    rows = []
    for n, length in enumerate(options["lines"]):
        length = min(length, 1280)
        padded = -(-length // 10) * 10
        row = []
        for x in range(width):
            if x < length:
                row.append(pattern(base, n, x))
            elif x < padded:
                row.append(0)
            else:
                row.append(None)
        rows.append(row)
    assert len(rows) == height
    return rows


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
def test_case(path):
    case = json.loads(path.read_text())
    expect = case["expect"]
    port = run_case(case)

    # frames
    assert len(port.frames) == len(expect["frames"])
    for frame, want in zip(port.frames, expect["frames"]):
        assert frame.height == want["height"]
        assert frame.width == want["pixels"]
        assert frame.border_zero == want["border_zero"]
        if "words" in want:
            assert [len(line) for line in frame.lines] == want["words"]
        for name in ("epoch", "closed_by"):
            if name in want:
                assert getattr(frame, name) == want[name]
        image = stored_image(want["image"], frame.height, frame.width)
        assert frame.image() == image
        windows = list(frame.windows())
        wanted = list(expected_windows(frame.height, frame.width, image,
                                       frame.border_zero, frame.index))
        assert windows == wanted

    # flags of the window stream
    windows = list(port.windows())
    starts = [(w.frame, w.n, w.x) for w in windows if w.frame_start]
    assert starts == [(frame.index, 0, 0) for frame in port.frames]
    ends = [w for w in windows if w.line_end]
    assert len(ends) == sum(frame.height for frame in port.frames)
    widths = {frame.index: frame.width for frame in port.frames}
    assert all(w.x == widths[w.frame] - 1 for w in ends)
    if "window_count" in expect:
        assert len(windows) == expect["window_count"]

    # hand-written windows
    for want in expect.get("windows", []):
        frame = port.frames[want["frame"]]
        window = next(w for w in frame.windows() if (w.n, w.x) == (want["n"], want["x"]))
        rows = [tuple(window.pixels[5 * r:5 * r + 5]) for r in range(5)]
        assert rows == [tuple(number(v) for v in row) for row in want["rows"]], \
            f"window ({want['n']}, {want['x']}) of frame {want['frame']}"

    # flags, cut frames and counts
    for name in ("overrun", "refused", "lost"):
        if name in expect:
            assert getattr(port, name) == expect[name], name
    if "cut_frames" in expect:
        assert [(f.height, f.epoch) for f in port.cut_frames] == \
               [(w["height"], w["epoch"]) for w in expect["cut_frames"]]
    for epoch, count in expect.get("epoch_windows", {}).items():
        assert len(list(port.epoch_windows(int(epoch)))) == count


def test_case_files_present():
    names = {path.stem for path in CASES}
    assert {"border_replication", "border_zero", "width_1", "width_128",
            "heights_back_to_back", "width_change", "config_after_reset",
            "overrun_frame_end", "implicit_close", "long_lines", "short_lines",
            "other_data_types"} <= names


# WORD PACKING

def test_parity_known_words():
    assert pack_word([0] * 10) == 0
    assert pack_word([0xFFF] * 10) == (1 << 128) - 1
    assert pack_word([0x001] + [0] * 9) == (1 << 120) | 0x1
    assert pack_word([0, 0x007] + [0] * 8) == (1 << 120) | 0x7000
    assert pack_word([0, 0x008] + [0] * 8) == (1 << 121) | 0x8000
    assert pack_word([0] * 9 + [0x800]) == (1 << 127) | (1 << 119)
    pixels = [0x123, 0x456, 0x789, 0xABC, 0xDEF, 0x000, 0xFFF, 0x5A5, 0x3C3, 0x001]
    assert pack_word(pixels) == 0x160013C35A5FFF000DEFABC789456123


def test_parity_bit_positions():
    for j in range(10):
        word = pack_word([0] * j + [0xA5C] + [0] * (9 - j))
        assert (word >> (12 * j)) & 0xFFF == 0xA5C
        assert word & ((1 << 120) - 1) == 0xA5C << (12 * j)
    for bit in range(120):
        data = 1 << bit
        pixels = [(data >> (12 * j)) & 0xFFF for j in range(10)]
        assert pack_word(pixels) >> 120 == 1 << (bit // 15)


def test_unpack_checks_parity():
    pixels = [0x123, 0x456, 0x789, 0xABC, 0xDEF, 0x000, 0xFFF, 0x5A5, 0x3C3, 0x001]
    word = pack_word(pixels)
    assert unpack_word(word) == (pixels, True)
    for bit in (0, 37, 119, 120, 127):
        assert unpack_word(word ^ (1 << bit))[1] is False


def test_partial_word_padding():
    words = pack_line([0x111, 0x222, 0x333, 0x444, 0x555, 0x666, 0x777, 0x888,
                       0x999, 0xAAA, 0xBBB, 0xCCC])
    assert len(words) == 2
    assert unpack_word(words[1]) == ([0xBBB, 0xCCC] + [0] * 8, True)


def test_window_data_layout():
    pixels = tuple(range(1, 26))
    value, mask = window_data(pixels)
    assert mask == (1 << 300) - 1
    for r in range(5):
        for c in range(5):
            assert (value >> (12 * (5 * r + c))) & 0xFFF == 5 * r + c + 1
    value, mask = window_data((None,) + pixels[1:])
    assert mask & 0xFFF == 0 and value & 0xFFF == 0


# PORT

def test_clear_in_fifo_before_loss_keeps_flag():
    port = Port()
    port.feed(register_write(0x03, 0x1))
    port.feed(register_write(0x01, 1), dropped=True)
    assert port.overrun
    port.feed(register_write(0x03, 0x2))
    assert port.overrun
    port.feed(register_write(0x03, 0x1))
    assert not port.overrun


def test_dropped_during_hold_sets_no_flag():
    port = Port()
    port.reset(hold=True)
    port.feed(register_write(0x01, 1), dropped=True)
    port.release()
    assert not port.overrun and port.refused == 1 and port.lost == 0


def test_register_write_first_beat_after_reset():
    port = Port()
    port.feed(register_write(0x01, 1))
    port.feed(register_write(0x02, 3))
    port.reset()
    port.feed(register_write(0x01, 2))
    for beat in frame_beats([list(range(20))]):
        port.feed(beat)
    assert [(f.width, f.border_zero) for f in port.frames] == [(20, False)]


def test_frame_start_on_first_beat_after_release():
    port = Port()
    port.reset(hold=True)
    beats = frame_beats([[1] * 10, [2] * 10])
    port.feed(beats[0])
    port.release()
    for beat in beats:
        port.feed(beat)
    assert port.refused == 1
    assert [f.height for f in port.frames] == [2]


def test_one_beat_frame():
    port = Port()
    port.feed(register_write(0x01, 1))
    port.feed(Beat(RAW12, 0x002001, frame_start=True, line_start=True,
                   line_end=True, frame_end=True))
    frame, = port.frames
    assert frame.height == 1
    assert frame.image() == [[1, 2] + [0] * 8]


def test_epoch_windows_are_a_prefix_after_reset():
    port = Port()
    port.feed(register_write(0x01, 1))
    image = [[16 * n + x for x in range(10)] for n in range(6)]
    beats = frame_beats(image)
    for beat in beats[:-8]:
        port.feed(beat)
    port.reset()
    assert port.cut_frames[0].height == 4
    cut = list(port.epoch_windows(0))
    assert len(cut) == 20
    full = list(expected_windows(6, 10, image, False))
    assert match_windows(full, cut, prefix=True) is None
    assert match_windows(full, cut) is not None


def test_open_windows_before_close():
    port = Port()
    port.feed(register_write(0x01, 1))
    image = [[16 * n + x for x in range(10)] for n in range(5)]
    for beat in frame_beats(image)[:-5]:
        port.feed(beat)
    early = list(port.open_windows())
    assert len(early) == 20
    assert match_windows(list(expected_windows(5, 10, image, False)), early, prefix=True) is None


def test_match_windows_ignores_undefined():
    image = [[1, 2, 3, 4, 5, 6, 7, 8, 9, 10]]
    want = list(expected_windows(1, 10, [[None] * 10], False))
    got = list(expected_windows(1, 10, image, False))
    assert match_windows(want, got) is None
    assert match_windows(got, want) is not None


# BUFFER MANAGER

def test_group_answers_odd_frame():
    manager = BufferManager()
    manager.open(3, 1)
    for _ in range(3):
        assert manager.grant()
        manager.line_end()
    assert manager.lines() == (2, False)
    manager.close()
    assert manager.lines() == (3, True)
    assert manager.writer == 2 and manager.grant()
    assert manager.read_values() == (3, 1)


def test_group_answers_even_frame():
    manager = BufferManager()
    manager.open(5, 3)
    for _ in range(4):
        manager.line_end()
    assert manager.lines() == (4, False)
    manager.close()
    assert manager.lines() == (4, True)
    manager.open(7, 1)
    manager.line_end()
    manager.line_end()
    assert manager.lines() == (4, True)
    manager.release()
    manager.release()
    assert manager.lines() == (2, False)
    assert manager.read_values() == (7, 1)


def test_group_writer_stall_and_errors():
    manager = BufferManager()
    manager.open(1, 1)
    for _ in range(8):
        manager.line_end()
    assert not manager.grant()
    with pytest.raises(OwnershipError):
        manager.line_end()
    manager.release()
    assert manager.grant()
    fresh = BufferManager()
    with pytest.raises(OwnershipError):
        fresh.release()


def test_group_hold_clears_and_ignores_events():
    manager = BufferManager()
    manager.open(2, 1)
    manager.line_end()
    manager.line_end()
    manager.set_hold(True)
    manager.line_end()
    manager.close()
    manager.release()
    manager.set_hold(False)
    assert manager.writer == 0 and manager.reader == 0
    assert manager.lines() == (0, False) and manager.grant()


@pytest.mark.parametrize("height", range(1, 21))
def test_no_deadlock_any_height(height):
    rng = random.Random(height)
    for trial in range(12):
        stall = rng.choice([0.0, 0.3, 0.7, 0.95])
        idle = rng.choice([0.0, 0.5])
        frames = [(height, 1, 1), (height, 2, 3), (rng.randint(1, 20), 3, 1), (height, 4, 1)]
        buffer = LineBuffer(frames)
        buffer.run(rng, reader_stall=stall, writer_idle=idle)
        reads = [e for e in buffer.events if e[0] == "read"]
        assert len(reads) == sum(f[0] for f in frames)
        assert buffer.most_needed <= 3
        assert all(group.lines == 0 for group in buffer.manager.groups)


def test_reader_stalled_until_writer_waits():
    # the writer fills every group and stalls, then the reader drains it all
    buffer = LineBuffer([(12, 1, 1)])
    while buffer.writer_step():
        pass
    assert buffer.write_line == 8 and not buffer.manager.grant()
    rng = random.Random(7)
    buffer.run(rng, reader_stall=0.5)
    assert buffer.done


def test_three_groups_for_the_reader():
    buffer = LineBuffer([(9, 1, 1)])
    buffer.run(random.Random(3))
    assert buffer.most_needed == 3


def test_port_frames_through_group_model():
    port = Port()
    port.feed(register_write(0x01, 1))
    for height in (1, 2, 3, 5, 4, 6, 1):
        for beat in frame_beats([[height] * 10] * height):
            port.feed(beat)
    port.feed(register_write(0x01, 2))
    for beat in frame_beats([[7] * 20] * 3):
        port.feed(beat)
    frames = [(f.height, f.words, f.control) for f in port.frames]
    buffer = LineBuffer(frames)
    buffer.run(random.Random(11), reader_stall=0.6)
    assert buffer.done


def test_hold_mid_traffic_restarts_groups():
    rng = random.Random(5)
    buffer = LineBuffer([(7, 1, 1), (7, 1, 1)])
    for _ in range(9):
        buffer.writer_step()
    buffer.reader_step()
    buffer.hold([(5, 2, 1)])
    assert buffer.manager.writer == 0 and buffer.manager.lines() == (0, False)
    buffer.run(rng, reader_stall=0.5)
    assert [e for e in buffer.events if e[0] == "read"][-1] == ("read", 0, 4)


def test_release_at_frame_end_is_needed():
    # without the release of a finished frame's groups the second frame jams
    buffer = LineBuffer([(6, 1, 1), (6, 1, 1)], end_of_frame_release=False)
    with pytest.raises((Deadlock, OwnershipError)):
        buffer.run(random.Random(1))
