# ============================================================================
# tre_model.py    Reference model of the release engine
# ============================================================================

"""Transaction-level model of Celestine-TRE.

Line positions are in byte-times relative to the line time at which ENABLE
rose, so the capture start T0 equals START_DELAY. The model assumes that the
line time at ENABLE is a multiple of 64, which holds when LINE_TIME is not
loaded, so word boundaries fall at multiples of 64 in these coordinates.

Frame bytes are a function of the frame's address, computed the same way by
the testbench's fetch model: byte i of the frame at address A is the low byte
of the sum of the six bytes of A, 37 i and i >> 8 (see frame_byte).
"""

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

FRACTION_BITS = 16
TIME_MASK = (1 << (48 + FRACTION_BITS)) - 1
COMPARE_MASK = (1 << 32) - 1
STALE_LIMIT = 1 << 30

MIN_LENGTH = 64
MAX_LENGTH = 9216
STORE_ENTRIES = 256
RECORD_QUEUE = 128
BUFFER_WORDS = 512

IDLE = 0x07
START = 0xFB
PREAMBLE = 0x55
SFD = 0xD5
TERMINATE = 0xFD

# Register addresses
CONTROL = 0x00
STATUS = 0x04
STREAMS = 0x08
WINDOW = 0x0C
START_DELAY = 0x10
LINE_TIME_LOW = 0x14
LINE_TIME_HIGH = 0x18
DESC_ACCEPTED = 0x20
DESC_REJECTED = 0x24
FRAMES_RELEASED = 0x28
FRAMES_STARTED = 0x2C
FRAMES_LATE = 0x30
FRAMES_DROPPED = 0x34
STREAMS_STALE = 0x38
STORE_FREE = 0x3C

COUNTER_ORDER = (DESC_ACCEPTED, DESC_REJECTED, FRAMES_RELEASED, FRAMES_STARTED,
                 FRAMES_LATE, FRAMES_DROPPED, STREAMS_STALE, STORE_FREE)

RESET_VALUES = {
    CONTROL: 0x0000_0000,
    STATUS: 0x0000_0002,
    WINDOW: 0x0000_4000,
    START_DELAY: 0x0001_0000,
    LINE_TIME_HIGH: 0,
    DESC_ACCEPTED: 0,
    DESC_REJECTED: 0,
    FRAMES_RELEASED: 0,
    FRAMES_STARTED: 0,
    FRAMES_LATE: 0,
    FRAMES_DROPPED: 0,
    STREAMS_STALE: 0,
    STORE_FREE: STORE_ENTRIES,
}


# ----------------------------------------------------------------------------
# Frame bytes
# ----------------------------------------------------------------------------

def frame_byte(address, index):
    total = 37 * index + (index >> 8)
    for shift in range(0, 48, 8):
        total += (address >> shift) & 0xFF
    return total & 0xFF


def frame_bytes(address, length):
    return bytes(frame_byte(address, i) for i in range(length))


def words_of(length):
    return (length + 63) // 64


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    address: int
    length: int
    stream: int
    first: bool = False
    gap_ns: int = 0
    gap_frac: int = 0
    offer_cycle: int = 0

    def encode(self):
        value = self.address & ((1 << 48) - 1)
        value |= (self.length & 0xFFFF) << 48
        value |= (self.stream & 0x7F) << 64
        value |= int(bool(self.first)) << 71
        value |= (self.gap_frac & 0xFFFF) << 72
        value |= (self.gap_ns & ((1 << 40) - 1)) << 88
        return value

    @classmethod
    def decode(cls, value, offer_cycle=0):
        return cls(address=value & ((1 << 48) - 1),
                   length=(value >> 48) & 0xFFFF,
                   stream=(value >> 64) & 0x7F,
                   first=bool((value >> 71) & 1),
                   gap_frac=(value >> 72) & 0xFFFF,
                   gap_ns=(value >> 88) & ((1 << 40) - 1),
                   offer_cycle=offer_cycle)

    def gap_units(self):
        """Gap in byte-times with 16 fraction bits (gap x 50, exact)."""
        return ((self.gap_ns << FRACTION_BITS) | self.gap_frac) * 50


def gap_fields(units_ns):
    """Split a gap given in 2^-16 ns into (gap_ns, gap_frac)."""
    return units_ns >> FRACTION_BITS, units_ns & 0xFFFF


def cumulative_gap_units(byte_times):
    """Smallest gap in 2^-16 ns whose byte-time value is at least byte_times.

    Taking the ceiling keeps the integer part of every stream time at the
    exact byte-time, so a periodic stream built from differences of these
    values never drifts.
    """
    return -((-byte_times * (1 << FRACTION_BITS)) // 50)


def periodic_gaps(offset, period, count):
    """Gaps (in 2^-16 ns) for frames at offset + k * period byte-times."""
    gaps = []
    previous = 0
    for k in range(count):
        current = cumulative_gap_units(offset + k * period)
        gaps.append(current - previous)
        previous = current
    return gaps


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

@dataclass
class Release:
    sequence: int
    descriptor: Descriptor
    time: int
    planned: int

    @property
    def time_int(self):
        return (self.time >> FRACTION_BITS) & ((1 << 48) - 1)


@dataclass
class Start:
    release: Release
    start: int
    end: int
    deficit: int
    late: bool


@dataclass
class Result:
    accepted: list = field(default_factory=list)
    rejected: list = field(default_factory=list)
    releases: list = field(default_factory=list)
    starts: list = field(default_factory=list)
    counters: dict = field(default_factory=dict)


# ----------------------------------------------------------------------------
# Time helpers
# ----------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def planned_block(time_units):
    time_int = (time_units >> FRACTION_BITS) & ((1 << 48) - 1)
    return ((time_int + 4) // 8) & COMPARE_MASK


def before(time_a, stream_a, time_b, stream_b):
    """Release order of two stream heads (low 32 integer bits, modulo 2^32)."""
    difference = signed((time_a >> FRACTION_BITS) - (time_b >> FRACTION_BITS), 32)
    if difference != 0:
        return difference < 0
    return stream_a < stream_b


def ceil_block(value):
    return -((-value) // 8) * 8


def ceil_word(value):
    return -((-value) // 64) * 64


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Engine:
    """The engine from one core reset, with ENABLE set once."""

    def __init__(self, num_streams=32, window=0x4000, start_delay=0x10000):
        self.num_streams = num_streams
        self.window = window & 0x3FFF_FFFF
        self.start_delay = start_delay & 0xFFFF_FFFF
        self.capture_start = self.start_delay << FRACTION_BITS
        self.stream_time = [0] * num_streams
        self.stream_known = [False] * num_streams
        self.stale_moves = 0

    def valid(self, descriptor):
        return (descriptor.stream < self.num_streams
                and MIN_LENGTH <= descriptor.length <= MAX_LENGTH)

    def stream_times(self, accepted):
        """Release time of every accepted descriptor, in order taken."""
        times = []
        for descriptor in accepted:
            stream = descriptor.stream
            if descriptor.first:
                base = self.capture_start
            else:
                if not self.stream_known[stream]:
                    raise ValueError(
                        f"stream {stream}: first descriptor after reset must set first")
                base = self.stream_time[stream]
            time = (base + descriptor.gap_units()) & TIME_MASK
            self.stream_time[stream] = time
            self.stream_known[stream] = True
            times.append(time)
        return times

    def apply_stale(self, line_time):
        """Move every stream time 2^30 or more behind line_time to it."""
        moved = []
        for stream in range(self.num_streams):
            behind = signed(line_time - (self.stream_time[stream] >> FRACTION_BITS), 48)
            if behind >= STALE_LIMIT:
                self.stream_time[stream] = (line_time << FRACTION_BITS) & TIME_MASK
                self.stream_known[stream] = True
                moved.append(stream)
        self.stale_moves += len(moved)
        return moved

    def release_order(self, accepted, times):
        queues = [[] for _ in range(self.num_streams)]
        for descriptor, time in zip(accepted, times):
            queues[descriptor.stream].append((descriptor, time))
        heads = [0] * self.num_streams
        releases = []
        while True:
            best = None
            for stream in range(self.num_streams):
                if heads[stream] >= len(queues[stream]):
                    continue
                time = queues[stream][heads[stream]][1]
                if best is None or before(time, stream, best[1], best[0]):
                    best = (stream, time)
            if best is None:
                return releases
            stream, time = best
            descriptor = queues[stream][heads[stream]][0]
            heads[stream] += 1
            releases.append(Release(len(releases), descriptor, time, planned_block(time)))

    def line_starts(self, releases, ready=None):
        """Start of every frame by the rule of the Interface Datasheet, 5.5.

        ready maps a release sequence number to the line time at which the
        frame's last word is in the buffer. Frames without an entry are in
        time. The first frame after a reset has no previous end.
        """
        ready = ready or {}
        starts = []
        end = None
        deficit = 0
        for release in releases:
            planned_start = 8 * release.planned
            start = planned_start
            if end is not None:
                start = max(start, ceil_block(end + 5 + deficit))
            if release.sequence in ready:
                start = max(start, ceil_word(ready[release.sequence]))
            if end is not None:
                deficit = max(0, deficit + 12 - (start - end))
            end = start + 8 + release.descriptor.length
            starts.append(Start(release, start, end, deficit, start > planned_start))
        return starts

    def check_order(self, descriptors, times):
        """Refuse an offer sequence whose release order would depend on timing.

        Descriptors are offered after ENABLE in list order, the k-th no
        earlier than offer_cycle core cycles after it. The k-th is taken
        within 2k + 64 cycles unless the store is full, at a line time of
        37 byte-times a cycle from 0. A descriptor released ahead of one
        offered before it must be taken while that one is outside the window.
        """
        earlier = []
        for index, (descriptor, time) in enumerate(zip(descriptors, times)):
            arrival = int(37.04 * (max(descriptor.offer_cycle, 2 * index) + 64))
            for other, other_time in earlier:
                if other.stream == descriptor.stream:
                    continue
                if not before(other_time, other.stream, time, descriptor.stream):
                    opens = (other_time >> FRACTION_BITS) - self.window
                    if opens <= arrival:
                        raise ValueError(
                            f"descriptor at {descriptor.address:#x} is offered after "
                            f"{other.address:#x} but released before it")
            earlier.append((descriptor, time))

    def run(self, descriptors, ready=None):
        result = Result()
        for descriptor in descriptors:
            (result.accepted if self.valid(descriptor) else result.rejected).append(descriptor)
        times = self.stream_times(result.accepted)
        self.check_order(result.accepted, times)
        result.releases = self.release_order(result.accepted, times)
        result.starts = self.line_starts(result.releases, ready)
        result.counters = {
            DESC_ACCEPTED: len(result.accepted),
            DESC_REJECTED: len(result.rejected),
            FRAMES_RELEASED: len(result.releases),
            FRAMES_STARTED: len(result.starts),
            FRAMES_LATE: sum(1 for item in result.starts if item.late),
            FRAMES_DROPPED: 0,
            STREAMS_STALE: self.stale_moves,
            STORE_FREE: STORE_ENTRIES,
        }
        return result


# ----------------------------------------------------------------------------
# Line words
# ----------------------------------------------------------------------------

def line_words(starts, first_word=None, last_word=None):
    """Line words as lists of (byte, control) covering the given starts."""
    if first_word is None:
        first_word = starts[0].start // 64
    if last_word is None:
        last_word = (starts[-1].end + 64) // 64
    count = last_word - first_word + 1
    line = [(IDLE, 1)] * (64 * count)
    base = 64 * first_word
    for item in starts:
        position = item.start - base
        line[position] = (START, 1)
        for offset in range(1, 7):
            line[position + offset] = (PREAMBLE, 0)
        line[position + 7] = (SFD, 0)
        address = item.release.descriptor.address
        for index in range(item.release.descriptor.length):
            line[position + 8 + index] = (frame_byte(address, index), 0)
        line[item.end - base] = (TERMINATE, 1)
    return [line[64 * k:64 * k + 64] for k in range(count)], base


def decode_line(words, base):
    """Decode line words into frames, enforcing the line format rules."""
    frames = []
    state = "idle"
    current = None
    for number, word in enumerate(words):
        starts_in_word = 0
        terminates_in_word = 0
        for index, (value, control) in enumerate(word):
            position = base + 64 * number + index
            if state == "idle":
                if (value, control) == (START, 1):
                    if position % 8:
                        raise ValueError(f"start at {position} is off a block boundary")
                    starts_in_word += 1
                    current = {"start": position, "data": bytearray()}
                    state = "preamble"
                elif (value, control) != (IDLE, 1):
                    raise ValueError(f"byte {position}: {value:#04x}/{control} between frames")
            elif state == "preamble":
                offset = position - current["start"]
                expected = (SFD, 0) if offset == 7 else (PREAMBLE, 0)
                if (value, control) != expected:
                    raise ValueError(f"byte {position}: bad preamble or SFD")
                if offset == 7:
                    state = "data"
            else:
                if control:
                    if value != TERMINATE:
                        raise ValueError(f"byte {position}: control {value:#04x} inside a frame")
                    terminates_in_word += 1
                    current["end"] = position
                    frames.append(current)
                    state = "idle"
                else:
                    current["data"].append(value)
        if starts_in_word > 1 or terminates_in_word > 1:
            raise ValueError(f"word {number}: more than one start or terminate")
    if state != "idle":
        raise ValueError("line ends inside a frame")
    return frames
