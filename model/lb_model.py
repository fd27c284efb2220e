from dataclasses import dataclass, field

RAW12 = 0x2C
REGISTER_WRITE = 0x30

LINE_WORDS = 0x01
CONTROL = 0x02
CLEAR = 0x03

LINE_WORDS_RESET = 128
CONTROL_RESET = 0x0001
ENABLE = 0x1
BORDER_ZERO = 0x2

WORD_PIXELS = 10
MAX_WORDS = 128
MAX_PIXELS = WORD_PIXELS * MAX_WORDS
PIXEL_MASK = 0xFFF

GROUPS = 4
GROUP_LINES = 2
LINE_SLOTS = GROUPS * GROUP_LINES
WINDOW = 5


# WORD PACKING

def parity_bits(data):
    bits = 0
    for k in range(8):
        chunk = (data >> (15 * k)) & 0x7FFF
        bits |= (bin(chunk).count("1") & 1) << k
    return bits


def pack_word(pixels):
    if len(pixels) != WORD_PIXELS:
        raise ValueError("a word holds exactly ten pixels")
    data = 0
    for j, value in enumerate(pixels):
        data |= (value & PIXEL_MASK) << (12 * j)
    return data | (parity_bits(data) << 120)


def unpack_word(word):
    data = word & ((1 << 120) - 1)
    pixels = [(data >> (12 * j)) & PIXEL_MASK for j in range(WORD_PIXELS)]
    return pixels, (word >> 120) == parity_bits(data)


def pack_line(pixels):
    words = []
    for start in range(0, len(pixels), WORD_PIXELS):
        chunk = list(pixels[start:start + WORD_PIXELS])
        chunk += [0] * (WORD_PIXELS - len(chunk))
        words.append(pack_word(chunk))
    return words


# WINDOWS

@dataclass(frozen=True)
class Window:
    frame: int
    n: int
    x: int
    pixels: tuple  # index 5r+c, None where undefined
    frame_start: bool
    line_end: bool


def window_pixels(image, height, width, n, x, border_zero):
    pixels = []
    for r in range(WINDOW):
        line = n - 2 + r
        for c in range(WINDOW):
            column = x - 2 + c
            inside = 0 <= line < height and 0 <= column < width
            if border_zero and not inside:
                pixels.append(0)
                continue
            line = min(max(line, 0), height - 1)
            pixels.append(image[line][min(max(column, 0), width - 1)])
    return tuple(pixels)


def expected_windows(height, width, image, border_zero, frame=0, lines=None):
    # image[n][x] for n < height and x < width; lines limits the centre lines
    last = height if lines is None else min(lines, height)
    for n in range(last):
        for x in range(width):
            yield Window(frame, n, x,
                         window_pixels(image, height, width, n, x, border_zero),
                         n == 0 and x == 0, x == width - 1)


def window_data(pixels):
    # 300-bit value and the mask of its defined bits
    value = 0
    mask = 0
    for index, pixel in enumerate(pixels):
        if pixel is None:
            continue
        value |= (pixel & PIXEL_MASK) << (12 * index)
        mask |= PIXEL_MASK << (12 * index)
    return value, mask


def match_windows(expected, observed, prefix=False):
    # first difference as text, None when they agree; None pixels match anything
    expected = list(expected)
    observed = list(observed)
    if len(observed) > len(expected) or (not prefix and len(observed) < len(expected)):
        return f"{len(observed)} windows seen, {len(expected)} expected"
    for index, (want, got) in enumerate(zip(expected, observed)):
        same_place = (want.n, want.x, want.frame_start, want.line_end) == \
                     (got.n, got.x, got.frame_start, got.line_end)
        same_pixels = all(a is None or a == b for a, b in zip(want.pixels, got.pixels))
        if not (same_place and same_pixels):
            return f"window {index}: expected {want}, seen {got}"
    return None


# CAMERA BEATS

@dataclass(frozen=True)
class Beat:
    dtype: int
    data: int
    frame_start: bool = False
    frame_end: bool = False
    line_start: bool = False
    line_end: bool = False


def image_beat(first, second, **flags):
    return Beat(RAW12, (first & PIXEL_MASK) | ((second & PIXEL_MASK) << 12), **flags)


def register_write(address, value, **flags):
    return Beat(REGISTER_WRITE, ((address & 0xFF) << 16) | (value & 0xFFFF), **flags)


def line_beats(pixels, first_line=False, last_line=False, line_end=True, frame_end=True):
    if len(pixels) == 0 or len(pixels) % 2:
        raise ValueError("a line is a whole number of two-pixel beats")
    beats = []
    count = len(pixels) // 2
    for k in range(count):
        start = k == 0
        end = k == count - 1
        beats.append(image_beat(pixels[2 * k], pixels[2 * k + 1],
                                frame_start=start and first_line,
                                line_start=start,
                                line_end=end and line_end,
                                frame_end=end and last_line and frame_end))
    return beats


def frame_beats(image, frame_end=True):
    beats = []
    for n, pixels in enumerate(image):
        last = n == len(image) - 1
        beats += line_beats(pixels, n == 0, last, True, frame_end)
    return beats


# PORT

@dataclass
class Frame:
    index: int
    epoch: int
    words: int
    control: int
    lines: list = field(default_factory=list)  # packed words of each line
    closed_by: str = ""  # frame_end, frame_start or reset
    damaged: bool = False

    @property
    def enabled(self):
        return bool(self.control & ENABLE)

    @property
    def border_zero(self):
        return bool(self.control & BORDER_ZERO)

    @property
    def height(self):
        return len(self.lines)

    @property
    def width(self):
        return WORD_PIXELS * self.words

    def image(self):
        # words that the camera did not send in this frame read as None
        rows = []
        for words in self.lines:
            row = []
            for x in range(self.width):
                index = x // WORD_PIXELS
                if index < len(words):
                    pixels, _ = unpack_word(words[index])
                    row.append(pixels[x % WORD_PIXELS])
                else:
                    row.append(None)
            rows.append(row)
        return rows

    def windows(self, lines=None):
        return expected_windows(self.height, self.width, self.image(),
                                self.border_zero, self.index, lines)


class Port:
    def __init__(self):
        self.frames = []  # closed frames that reach the window stream
        self.cut_frames = []  # frames open at a reset
        self.epoch = -1
        self.next_index = 0
        self.refused = 0
        self.lost = 0
        self.reset()

    # RESET AND HOLD

    def reset(self, hold=False):
        # the line open at a reset never ends, so a cut frame keeps only its whole lines
        if self.epoch >= 0 and self.frame is not None:
            self.frame.closed_by = "reset"
            if self.frame.enabled:
                self.cut_frames.append(self.frame)
        self.epoch += 1
        self.line_words = LINE_WORDS_RESET
        self.control = CONTROL_RESET
        self.overrun = False
        self.parity = False
        self.frame = None
        self.line = None
        self.waiting = True
        self.held = hold

    def release(self):
        self.held = False

    # BEATS

    def feed(self, beat, dropped=False):
        if self.held:
            self.refused += 1
            return

        # a lost beat of any type starts the discard, because it may have been a frame end
        if dropped:
            self.lost += 1
            self.overrun = True
            self.waiting = True
            if self.frame is not None:
                self.frame.damaged = True
            return

        if beat.dtype == REGISTER_WRITE:
            self._write((beat.data >> 16) & 0xFF, beat.data & 0xFFFF)
            return
        if beat.dtype != RAW12:
            return

        if beat.frame_start:
            self._close("frame_start")
            self._open()
        elif self.waiting or self.frame is None:
            return
        elif beat.line_start:
            if self.line is not None:
                self._end_line()
            self.line = []
        elif self.line is None:
            return

        if len(self.line) < MAX_PIXELS:
            self.line += [beat.data & PIXEL_MASK, (beat.data >> 12) & PIXEL_MASK]
        if beat.line_end or beat.frame_end:
            self._end_line()
        if beat.frame_end:
            self._close("frame_end")

    def set_parity_flag(self):
        if not self.held:
            self.parity = True

    # REGISTERS

    def _write(self, address, value):
        if address == LINE_WORDS:
            if 1 <= value <= MAX_WORDS:
                self.line_words = value
        elif address == CONTROL:
            self.control = value & (ENABLE | BORDER_ZERO)
        elif address == CLEAR:
            if value & 0x1:
                self.overrun = False
            if value & 0x2:
                self.parity = False

    # WRITER

    def _open(self):
        self.waiting = False
        self.frame = Frame(self.next_index, self.epoch, self.line_words, self.control)
        if self.frame.enabled:
            self.next_index += 1
        self.line = []

    def _end_line(self):
        self.frame.lines.append(pack_line(self.line))
        self.line = None

    def _close(self, reason):
        if self.frame is None:
            return
        if self.line is not None:
            self._end_line()
        self.frame.closed_by = reason
        if self.frame.enabled:
            self.frames.append(self.frame)
        self.frame = None

    # WINDOW STREAM

    def windows(self, epoch=None):
        for frame in self.frames:
            if epoch is None or frame.epoch == epoch:
                yield from frame.windows()

    def epoch_windows(self, epoch):
        # a reset may cut this list anywhere; a frame cut by the reset shows at most
        # the lines whose five rows were written without waiting for its end
        yield from self.windows(epoch)
        for frame in self.cut_frames:
            if frame.epoch == epoch:
                yield from frame.windows(max(frame.height - 2, 0))

    def open_windows(self):
        # windows of the open frame that can leave before it closes
        if self.frame is None or not self.frame.enabled:
            return iter(())
        frame = Frame(self.frame.index, self.frame.epoch, self.frame.words,
                      self.frame.control, list(self.frame.lines))
        return frame.windows(max(frame.height - 2, 0))


# BUFFER MANAGER

class OwnershipError(AssertionError):
    pass


class Deadlock(AssertionError):
    pass


@dataclass
class Group:
    full: bool = False
    lines: int = 0
    last: bool = False
    width: int = 0
    control: int = 0


class BufferManager:
    def __init__(self):
        self.held = False
        self._clear()

    def _clear(self):
        self.groups = [Group() for _ in range(GROUPS)]
        self.writer = 0
        self.reader = 0
        self.width = 0
        self.control = 0

    def set_hold(self, held):
        self.held = held
        if held:
            self._clear()

    # EVENTS

    def open(self, width, control):
        if self.held:
            return
        self.width = width
        self.control = control

    def line_end(self):
        if self.held:
            return
        group = self.groups[self.writer]
        if group.full:
            raise OwnershipError(f"line end into full group {self.writer}")
        group.lines += 1
        group.width = self.width
        group.control = self.control
        if group.lines == GROUP_LINES:
            group.full = True
            self.writer = (self.writer + 1) % GROUPS

    def close(self):
        if self.held:
            return
        group = self.groups[self.writer]
        if group.lines == 1:
            group.full = True
            group.last = True
            self.writer = (self.writer + 1) % GROUPS
            return
        previous = self.groups[(self.writer - 1) % GROUPS]
        if not previous.full:
            raise OwnershipError("close with no line in the frame")
        previous.last = True

    def release(self):
        if self.held:
            return
        group = self.groups[self.reader]
        if not group.full:
            raise OwnershipError(f"release of group {self.reader}, which is not full")
        self.groups[self.reader] = Group()
        self.reader = (self.reader + 1) % GROUPS

    # ANSWERS

    def grant(self):
        return not self.groups[self.writer].full

    def lines(self):
        count = 0
        for step in range(GROUPS):
            group = self.groups[(self.reader + step) % GROUPS]
            if not group.full:
                return count, False
            count += group.lines
            if group.last:
                return count, True
        return count, False

    def read_values(self):
        group = self.groups[self.reader]
        return group.width, group.control


class LineBuffer:
    """Writer and reader of one port over the buffer manager, checked at every step."""

    def __init__(self, frames, end_of_frame_release=True):
        self.frames = list(frames)  # (height, width, control)
        self.manager = BufferManager()
        self.end_of_frame_release = end_of_frame_release
        self.slots = [None] * LINE_SLOTS
        self.events = []
        self.most_needed = 0
        self._start()

    def _start(self):
        self.write_frame = 0
        self.write_line = 0
        self.write_state = "open"
        self.write_group = 0
        self.read_frame = 0
        self.read_line = 0
        self.read_group = 0
        self.read_base = 0

    def hold(self, frames):
        self.manager.set_hold(True)
        self.manager.set_hold(False)
        self.frames = list(frames)
        self.slots = [None] * LINE_SLOTS
        self._start()

    @property
    def done(self):
        return self.read_frame == len(self.frames)

    # WRITER

    def writer_blocked(self):
        if self.write_frame == len(self.frames):
            return True
        return (self.write_state == "line" and self.write_line % 2 == 0
                and not self.manager.grant())

    def writer_step(self):
        if self.writer_blocked():
            return False
        height, width, control = self.frames[self.write_frame]

        if self.write_state == "open":
            self.manager.open(width, control)
            self.events.append(("open", self.write_frame))
            self.write_state = "line"
            return True

        if self.write_state == "line":
            group = self.write_group
            if group != self.manager.writer:
                raise OwnershipError("writer pointers disagree")
            if self.manager.groups[group].full:
                raise OwnershipError(f"writer writes full group {group}")
            self.slots[GROUP_LINES * group + self.write_line % 2] = \
                (self.write_frame, self.write_line)
            self.manager.line_end()
            self.events.append(("line_end", self.write_frame, self.write_line))
            if self.write_line % 2:
                self.write_group = (group + 1) % GROUPS
            self.write_line += 1
            if self.write_line == height:
                self.write_state = "close"
            return True

        self.manager.close()
        self.events.append(("close", self.write_frame))
        if self.write_line % 2:
            self.write_group = (self.write_group + 1) % GROUPS
        self.write_frame += 1
        self.write_line = 0
        self.write_state = "open"
        return True

    # READER

    def reader_ready(self):
        if self.done:
            return False
        count, eof = self.manager.lines()
        return eof or self.read_base + count - 1 >= self.read_line + 2

    def reader_step(self):
        if not self.reader_ready():
            return False
        height, width, control = self.frames[self.read_frame]
        n = self.read_line
        count, eof = self.manager.lines()
        if eof and self.read_base + count != height:
            raise OwnershipError("frame end answered at the wrong line")
        if self.manager.read_values() != (width, control):
            raise OwnershipError(f"frame {self.read_frame} read with another frame's values")

        # rows of the window
        needed = set()
        for line in range(max(n - 2, 0), min(n + 2, height - 1) + 1):
            if line < self.read_base:
                raise OwnershipError(f"line {line} released before line {n} was read")
            group = (self.read_group + (line - self.read_base) // GROUP_LINES) % GROUPS
            if not self.manager.groups[group].full:
                raise OwnershipError(f"reader reads group {group}, which is not full")
            if self.slots[GROUP_LINES * group + line % 2] != (self.read_frame, line):
                raise OwnershipError(f"line {line} of frame {self.read_frame} overwritten")
            needed.add(group)
        self.most_needed = max(self.most_needed, len(needed))
        if len(needed) > 3:
            raise OwnershipError(f"reader needs {len(needed)} groups")
        self.events.append(("read", self.read_frame, n))

        # releases
        if n == height - 1:
            if self.end_of_frame_release:
                while True:
                    last = self.manager.groups[self.read_group].last
                    self._release()
                    if last:
                        break
            elif self.read_base + 1 < n - 1:
                self._release()
            self.read_frame += 1
            self.read_line = 0
            self.read_base = 0
            return True

        if self.read_base + 1 < n - 1:
            self._release()
            self.read_base += GROUP_LINES
        self.read_line += 1
        lowest = max(self.read_line - 2, 0)
        if not self.read_base <= lowest <= self.read_base + 1:
            raise OwnershipError(f"reader holds line {self.read_base} it no longer needs")
        return True

    def _release(self):
        self.manager.release()
        self.events.append(("release", self.read_group))
        self.read_group = (self.read_group + 1) % GROUPS

    # CHECKS

    def check_groups(self):
        full = sum(group.full for group in self.manager.groups)
        writing = self.write_state == "line" and self.write_line % 2 == 1
        if writing and self.manager.groups[self.write_group].full:
            raise OwnershipError("writer holds a full group")
        if full + writing > GROUPS:
            raise OwnershipError("more groups held than exist")

    def run(self, rng, reader_stall=0.0, writer_idle=0.0, limit=100000):
        for _ in range(limit):
            if self.done:
                return
            if not self.reader_ready() and self.writer_blocked():
                raise Deadlock(f"writer at frame {self.write_frame} line {self.write_line}, "
                               f"reader at frame {self.read_frame} line {self.read_line}")
            if rng.random() >= writer_idle:
                self.writer_step()
                self.check_groups()
            if rng.random() >= reader_stall:
                self.reader_step()
                self.check_groups()
        raise Deadlock("no end within the step limit")
