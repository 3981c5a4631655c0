#!/usr/bin/env python3
"""Rossland-ESR reference model."""

import argparse
import bisect
import collections
import dataclasses
import math

# Reference core period; every time in a case is in ps at this period
CORE_PS = 12500
RING_BITS = 344
CONFIG_BITS = 195

# Word kinds
EVENT, IDLE, MARKER, ERROR = range(4)
IDLE_DATA = 0xBCBCBCBC
IDLE_WORD = (0xF, IDLE_DATA)

# Case memory map, in 64-bit words
SCRIPT_BASE = 0x0000
OPTIONS = SCRIPT_BASE + 6
CONFIG_BASE = 0x1000
CHECK_BASE = 0x1100
CHECK_SIZE = 32
STREAM_BASE = 0x2000
STREAM_SIZE = 8
LANE_BASE = 0x4000
LANE_SIZE = 0x4000
HEADER_MAGIC = 0x45535231

# Lane program operations, in bits [39:36] of an entry; a word has ctrl in [35:32], data in [31:0] and the
# number of idles that follow it in [47:40]
LANE_WORD, LANE_IDLES, LANE_STOP, LANE_RESET, LANE_FLAG, LANE_PERIOD = range(6)
LANE_END = 0x0F
LANE_SHIFT = 36

# Script operations
(OP_NOP, OP_END, OP_PRINT, OP_WAIT_FLAG, OP_DELAY, OP_SYNC, OP_RESET, OP_RING_WRITE, OP_RING_UPDATE,
 OP_RING_READ, OP_RING_COMMAND, OP_RING_EXPECT, OP_READY, OP_WAIT_DONE, OP_WAIT_CYCLES, OP_FIGURE,
 OP_WAIT_RECORDS) = range(17)
# Cycles that a wait for a few records is taken to last, after the token that makes a shot readable
RECORD_WAIT_CYCLES = 80

# OP_RESET mask bits; lanes k take bit 2 + k
RESET_CORE, RESET_RING, RESET_CHECK_FIRST = 0x01, 0x02, 0x80

# OP_RING_COMMAND bits
RING_SHIFT, RING_CAPTURE, RING_UPDATE, RING_IN = 1, 2, 4, 8

# OP_READY modes; the order flag asks the bench to check the merge order after the release of a stall
READY_LOW, READY_HIGH, READY_RANDOM = range(3)
READY_ORDER = 1 << 16

# Case options: scan shift runs every domain on core_clk, at four times the period
OPTION_SCAN = 1

# Stream modes of the expected table
MODE_NONE, MODE_EXACT, MODE_ALTERNATIVE, MODE_COUNTED, MODE_FREE = range(5)
NO_CONFIG = 0xFF
# Segment contents after a ring reset
CLEARED = -1

# Status fields: name, lowest bit, width
STATUS_FIELDS = ([(f"code_errors{k}", 195 + 8 * k, 8) for k in range(4)]
                 + [(f"lane_overflows{k}", 227 + 8 * k, 8) for k in range(4)]
                 + [(f"align_drops{k}", 259 + 8 * k, 8) for k in range(4)]
                 + [("misalignments", 291, 8), ("tag_mismatches", 299, 8), ("bucket_overflows", 307, 8),
                    ("late_drops", 315, 8), ("order_faults", 323, 8), ("lost_shots", 331, 4),
                    ("ignored_updates", 335, 4), ("live_lanes", 339, 4), ("cfg_busy", 343, 1)])
STATUS_NAMES = [name for name, _, _ in STATUS_FIELDS]
STATUS_WIDTH = {name: width for name, _, width in STATUS_FIELDS}
CORE_COUNTERS = STATUS_NAMES[:18]
# Fields that the bench compares with its own sum over the summaries it received
SUMMED_FIELDS = ("late_drops", "order_faults")


def event_word(time, pixel, tag, flags=0):
    return (flags & 3) << 30 | (tag & 63) << 24 | (pixel & 1023) << 14 | (time & 0x3FFF)


def marker_word(tag):
    return (0x8, 0x1C << 24 | (tag & 63))


def word_kind(ctrl, data):
    if ctrl == 0:
        return EVENT
    if ctrl == 0xF and data == IDLE_DATA:
        return IDLE
    if ctrl == 0x8 and data >> 24 == 0x1C:
        return MARKER
    return ERROR


def word_time(word):
    return word & 0x3FFF


def word_pixel(word):
    return word >> 14 & 1023


def word_tag(word):
    return word >> 24 & 63


@dataclasses.dataclass
class Config:
    s1: int = 200
    s2: int = 320
    tolerance: int = 2
    separation: int = 16
    zone_map: list = dataclasses.field(default_factory=lambda: [group % 8 for group in range(32)])
    threshold: list = dataclasses.field(default_factory=lambda: [2] * 8)
    lane_enable: int = 0xF
    idle_level: int = 12

    def bits(self):
        value = self.s1 | self.s2 << 14 | self.tolerance << 28 | self.separation << 32
        for group, zone in enumerate(self.zone_map):
            value |= zone << (42 + 3 * group)
        for zone, level in enumerate(self.threshold):
            value |= level << (138 + 6 * zone)
        return value | self.lane_enable << 186 | self.idle_level << 190

    @classmethod
    def from_bits(cls, value):
        def field(low, width):
            return value >> low & ((1 << width) - 1)
        return cls(field(0, 14), field(14, 14), field(28, 4), field(32, 10),
                   [field(42 + 3 * group, 3) for group in range(32)],
                   [field(138 + 6 * zone, 6) for zone in range(8)], field(186, 4), field(190, 5))

    def zone_of(self, word):
        return self.zone_map[word_pixel(word) >> 5]


# Sorter, correlator and records

def sort_stream(words, hold=7):
    """Sorter output of one stream in read order, and its order faults."""
    kept, out, faults, last = [], [], 0, None
    for order, word in enumerate(words):
        time = word_time(word)
        if last is not None and time < last:
            out.append(word)
            faults += 1
            continue
        bisect.insort(kept, (time, order, word))
        if len(kept) > hold:
            _, _, first = kept.pop(0)
            out.append(first)
            last = word_time(first)
    out.extend(word for _, _, word in kept)
    return out, faults


def scoreless(words, config, zone):
    """True when no two events of a stream lie at a matching distance and the zone's threshold is above 0, so that
    no read order and no cut of the stream can give a return."""
    if config.threshold[zone] == 0:
        return False
    times = sorted(word_time(word) for word in words)
    for spacing in (config.s2, config.s1 + config.s2):
        for index, time in enumerate(times):
            low = bisect.bisect_left(times, time + spacing - config.tolerance)
            high = bisect.bisect_right(times, time + spacing + config.tolerance)
            if high - low > int(low <= index < high):
                return False
    return True


def correlate(words, config, zone, window):
    """Kept returns of one sorted stream, best first, as (score, hits2, hits12, word)."""
    recent = collections.deque(maxlen=window)
    kept = []
    for order, word in enumerate(words):
        time = word_time(word)
        hits2 = sum(1 for other in recent if abs(other - (time - config.s2)) <= config.tolerance)
        hits12 = sum(1 for other in recent if abs(other - (time - config.s1 - config.s2)) <= config.tolerance)
        recent.append(time)
        score = hits2 + hits12
        if score < config.threshold[zone]:
            continue
        candidate = (score, order, hits2, hits12, word)
        near = [entry for entry in kept if abs(word_time(entry[4]) - time) <= config.separation]
        if near:
            if score > max(entry[0] for entry in near):
                kept = [entry for entry in kept if entry not in near] + [candidate]
        elif len(kept) < 2:
            kept.append(candidate)
        elif score > kept[1][0]:
            kept[1] = candidate
        kept.sort(key=lambda entry: (-entry[0], entry[1]))
    return [(score, hits2, hits12, word) for score, _, hits2, hits12, word in kept]


def return_record(zone, tag, rank, score, hits2, hits12, word):
    return (1 << 62 | zone << 59 | tag << 53 | rank << 52 | (score & 63) << 46 | (hits2 & 31) << 41
            | (hits12 & 31) << 36 | word)


def summary_record(zone, tag, returns, events, late, faults, overflows):
    return (2 << 62 | zone << 59 | tag << 53 | returns << 51 | (events & 1023) << 41 | (late & 1023) << 31
            | (faults & 1023) << 21 | min(overflows, 4095) << 9)


def stream_records(zone, tag, words, overflows, config, window=16, hold=7):
    """Records of one fully read stream from its words in read order, and its order faults."""
    ordered, faults = sort_stream(words, hold)
    kept = correlate(ordered, config, zone, window)
    records = [return_record(zone, tag, rank, *entry) for rank, entry in enumerate(kept)]
    records.append(summary_record(zone, tag, len(kept), len(words), 0, faults, overflows))
    return records, faults


def describe(record):
    zone, tag = record >> 59 & 7, record >> 53 & 63
    if record >> 62 == 1:
        word = record & 0xFFFFFFFF
        return (f"return  zone {zone} tag {tag:2d} rank {record >> 52 & 1} score {record >> 46 & 63:2d} "
                f"hits2 {record >> 41 & 31:2d} hits12 {record >> 36 & 31:2d} time {word_time(word):5d} "
                f"pixel {word_pixel(word)}")
    if record >> 62 == 2:
        return (f"summary zone {zone} tag {tag:2d} returns {record >> 51 & 3} events {record >> 41 & 1023} "
                f"late {record >> 31 & 1023} faults {record >> 21 & 1023} overflows {record >> 9 & 4095}")
    return f"malformed {record:016x}"


# Case files

@dataclasses.dataclass
class Case:
    memory: dict
    name: str = ""

    def word(self, address):
        return self.memory.get(address, 0)

    def config(self, index):
        if index is None or index == NO_CONFIG:
            return Config()
        if index == CLEARED:
            return Config.from_bits(0)
        value = 0
        for part in range(4):
            value |= self.word(CONFIG_BASE + 4 * index + part) << (64 * part)
        return Config.from_bits(value & ((1 << CONFIG_BITS) - 1))

    def lane_clock(self, lane):
        header = self.word(SCRIPT_BASE + 1 + lane)
        return header >> 32, header & 0xFFFFFFFF

    def ring_clock(self):
        header = self.word(SCRIPT_BASE + 5)
        return header >> 32, header & 0xFFFFFFFF

    def lane_program(self, lane):
        items = []
        for address in range(LANE_BASE + lane * LANE_SIZE, LANE_BASE + (lane + 1) * LANE_SIZE):
            entry = self.word(address)
            items.append(entry)
            if entry >> LANE_SHIFT & 0xF == LANE_END:
                break
        return items

    def script(self):
        ops, address = [], SCRIPT_BASE + 8
        while address < CONFIG_BASE:
            entry = self.word(address)
            extra = entry & 0xFF if entry >> 56 == OP_PRINT else 0
            ops.append((entry, [self.word(address + 1 + index) for index in range(extra)]))
            address += 1 + extra
            if entry >> 56 == OP_END:
                break
        return ops


def read_case(path):
    memory, address = {}, 0
    with open(path) as handle:
        for line in handle:
            for token in line.split("//")[0].split():
                if token.startswith("@"):
                    address = int(token[1:], 16)
                else:
                    memory[address] = int(token, 16)
                    address += 1
    return Case(memory, path)


# Timing of a case

@dataclasses.dataclass
class Variant:
    """Timing that the specification leaves open; a checked result must hold under every variant."""
    capture_edges: int = 2      # lane edges from driving a word to its buffer write
    core_lag: int = 3           # core cycles from the buffer write until the core sees the word
    lane_lag: int = 2           # lane edges by which the lane side sees the read pointer late
    flush_edges: int = 8        # lane edges from a reset's release to the end of its flush
    config_cycles: int = 10     # core cycles from an update edge to the core copy
    window: int = 16
    hold: int = 7
    round_overlap: bool = False
    ring_reset_edges: int = 1   # ring edges after ring_rst_n falls at which commands still act
    reset_aborts: bool = False  # a ring reset cuts a transfer that has not reached the core copy
    idle_sync_edges: int = 3    # lane edges from the core copy to the idle level that the lane uses
    reset_edges: int = 2        # lane edge after rx_rst_nk falls at which the flush starts


VARIANTS = [
    Variant(),
    Variant(capture_edges=2, core_lag=8, lane_lag=3, flush_edges=12, config_cycles=26, window=12, hold=8,
            ring_reset_edges=0, reset_aborts=True),
    Variant(capture_edges=1, core_lag=2, lane_lag=2, flush_edges=3, config_cycles=2, window=24, hold=7,
            round_overlap=True, ring_reset_edges=2, idle_sync_edges=2),
    Variant(capture_edges=2, core_lag=5, lane_lag=3, flush_edges=12, config_cycles=6, window=16, hold=8),
]


@dataclasses.dataclass
class LaneTimeline:
    arrivals: list          # (write ps, ctrl, data, capture ps)
    resets: list            # (assert ps, release ps)
    edges: list             # rising edges in ps
    flags: list             # (ps, value)
    finished: float         # when the program reached its end


def lane_timeline(case, lane, variant, stop_ps):
    """Edges, flags, resets and buffer writes of one lane, driven as the bench drives it."""
    phase, period = case.lane_clock(lane)
    program = case.lane_program(lane)
    edges, driven, resets, flags = [], [], [], []
    time, index, idles = float(phase), 0, 0
    finished = None
    while time < stop_ps:
        at_end = index < len(program) and program[index] >> LANE_SHIFT & 0xF == LANE_END
        if finished is None and idles == 0 and at_end:
            finished = time
        edges.append(time)
        skip, word = 0, IDLE_WORD
        if idles:
            idles -= 1
        else:
            while index < len(program):
                entry = program[index]
                op, value = entry >> LANE_SHIFT & 0xF, entry & 0xFFFFFFFF
                if op == LANE_FLAG:
                    flags.append((time, value))
                elif op == LANE_PERIOD:
                    period = value
                elif op == LANE_RESET:
                    start = time + (value & 0xFFFF)
                    resets.append((start, start + 100 * (value >> 16)))
                elif op == LANE_WORD:
                    word = (entry >> 32 & 0xF, value)
                    idles = entry >> 40 & 0xFF
                    index += 1
                    break
                elif op == LANE_IDLES:
                    idles = max(value - 1, 0)
                    index += 1
                    if value:
                        break
                    continue
                elif op == LANE_STOP:
                    skip = value
                    index += 1
                    break
                else:
                    break
                index += 1
        driven.append((len(edges) - 1, word))
        time += period * (1 + skip)
    arrivals = []
    for edge, (ctrl, data) in driven:
        write = edge + variant.capture_edges
        if write < len(edges):
            arrivals.append((edges[write], ctrl, data, edges[edge + 1]))
    return LaneTimeline(arrivals, resets, edges, flags, finished if finished is not None else time)


@dataclasses.dataclass
class Timeline:
    """Actions of the main script, in ps."""
    core_resets: list = dataclasses.field(default_factory=list)     # (assert, release, with ring)
    ring_resets: list = dataclasses.field(default_factory=list)
    lane_resets: list = dataclasses.field(default_factory=lambda: [[] for _ in range(4)])
    updates: list = dataclasses.field(default_factory=list)         # (ring edge ps, config index)
    reads: list = dataclasses.field(default_factory=list)           # (capture ps, op word)
    ready: list = dataclasses.field(default_factory=list)           # (ps, mode)
    end: float = 0.0


def script_timeline(case, lanes, done_after):
    """Follow the script as the bench does; a wait on the design ends done_after(now) ps later."""
    ring_phase, ring_period = case.ring_clock()
    timeline = Timeline()
    flags = sorted(flag for lane in lanes for flag in lane.flags)
    # Configuration in the segment's lower part and in the ring register (None: power-up values)
    time, written, register = 0.0, None, None

    def ring_edge(after):
        count = math.floor((after - ring_phase) / ring_period) + 1
        return ring_phase + max(count, 0) * ring_period

    for entry, _ in case.script():
        op, value = entry >> 56, entry & ((1 << 56) - 1)
        if op == OP_END:
            break
        if op == OP_WAIT_FLAG:
            later = [flag_time for flag_time, flag in flags if flag == (value & 0xFFFFFFFF) and flag_time >= time]
            time = later[0] if later else time
        elif op == OP_DELAY:
            time += value & ((1 << 48) - 1)
        elif op == OP_SYNC:
            clock = value & 0xF
            if clock == 0:
                time = (math.floor(time / CORE_PS) + 1) * CORE_PS
            elif clock <= 4:
                edges = lanes[clock - 1].edges
                position = bisect.bisect_right(edges, time)
                time = edges[position] if position < len(edges) else time
            else:
                time = ring_edge(time)
        elif op == OP_RESET:
            mask, hold = value & 0xFF, value >> 16 & 0xFFFFFFFF
            if mask & RESET_CORE:
                timeline.core_resets.append((time, time + hold, bool(mask & RESET_RING)))
            if mask & RESET_RING:
                timeline.ring_resets.append((time, time + hold))
                written = CLEARED
                if mask & RESET_CORE:
                    register = None
            for lane in range(4):
                if mask >> (2 + lane) & 1:
                    timeline.lane_resets[lane].append((time, time + hold))
        elif op == OP_RING_WRITE:
            time = ring_edge(time) + RING_BITS * ring_period
            written = value & 0xFF
        elif op == OP_RING_UPDATE:
            time = ring_edge(time)
            timeline.updates.append((time, written))
            register = written
            time += ring_period
        elif op == OP_RING_READ:
            time = ring_edge(time) if value >> 32 & 1 == 0 else time - ring_period
            timeline.reads.append((time, entry))
            time += (RING_BITS + 2) * ring_period
            written = register if value >> 24 & 0xFF == 0xFF else value >> 24 & 0xFF
        elif op == OP_RING_COMMAND:
            time = ring_edge(time)
            if value & RING_UPDATE:
                timeline.updates.append((time, written))
                register = written
            if value & RING_CAPTURE:
                written = register
            time += ring_period
        elif op == OP_RING_EXPECT:
            time = ring_edge(time)
        elif op == OP_READY:
            timeline.ready.append((time, value & 0xFF))
        elif op == OP_WAIT_DONE:
            time = done_after(time, value & 0x3FF)
        elif op == OP_WAIT_CYCLES:
            time += (value & 0xFFFFFFFF) * CORE_PS
        elif op == OP_WAIT_RECORDS:
            time += RECORD_WAIT_CYCLES * CORE_PS
    timeline.end = time
    return timeline


# Deskew and filing

class Counters:
    """Counter steps with their core cycle, so that any moment can be read back."""

    def __init__(self):
        self.log = collections.defaultdict(list)

    def add(self, name, cycle, amount=1):
        self.log[name].append((cycle, amount))

    def clear(self, cycle, names):
        for name in names:
            self.log[name].append((cycle, None))

    def value(self, name, cycle):
        total = 0
        for when, amount in self.log[name]:
            if when > cycle:
                break
            total = 0 if amount is None else total + amount
        return min(total, (1 << STATUS_WIDTH[name]) - 1)


@dataclasses.dataclass
class Shot:
    tag: int
    index: int
    start: int                 # cycle of its own token
    config_index: object
    config: Config
    zones: list = dataclasses.field(default_factory=lambda: [[[] for _ in range(16)] for _ in range(8)])
    overflows: list = dataclasses.field(default_factory=lambda: [0] * 8)
    end: int = None            # token that makes it readable
    after: int = None          # token that hands its half back to the writer
    cut: int = None            # core reset that ended it

    def words(self, zone):
        return [word for bucket in self.zones[zone] for word in bucket]


class Lane:
    def __init__(self):
        self.state = "off"
        self.excused = False
        self.buffer = collections.deque()   # (visible cycle, ctrl, data, kind)
        self.writes = 0
        self.read_cycles = []
        self.base = 0
        self.flush_until = -1.0
        self.off_until = -1

    def flush(self, until_ps):
        self.state = "off"
        self.excused = False
        self.buffer.clear()
        self.base = len(self.read_cycles)
        self.writes = self.base
        self.flush_until = max(self.flush_until, until_ps)
        self.off_until = max(self.off_until, int(until_ps // CORE_PS) + 1)


def following_tag(tag, reference):
    """A marker tag 1 to 15 shots after the reference tag."""
    return 1 <= (tag - reference) % 64 <= 15


def behind_tag(tag, reference):
    """A marker tag of the reference shot or of the 16 shots before it."""
    return (tag - reference) % 64 == 0 or (tag - reference) % 64 >= 48


class Core:
    """Cycle model of the lanes, the deskew and the filing, under one timing variant."""

    def __init__(self, case, variant):
        self.case, self.variant = case, variant
        self.counters = Counters()
        self.shots = []
        self.reset_cycles = []
        self.live_log = []

    def run(self):
        """Simulate, then follow the script again with the design's own progress until its actions settle."""
        probe = [lane_timeline(self.case, lane, self.variant, 2e9) for lane in range(4)]
        busy_end = max(lane.finished for lane in probe)
        rough = script_timeline(self.case, probe, lambda now, limit: max(now, busy_end) + 3000 * CORE_PS)
        end_ps = max(rough.end, busy_end) + 6000 * CORE_PS
        self.lanes = [lane_timeline(self.case, lane, self.variant, end_ps) for lane in range(4)]
        self.timeline = script_timeline(self.case, self.lanes,
                                        lambda now, limit: max(now, busy_end) + 3000 * CORE_PS)
        for _ in range(4):
            self.reset_state()
            self.simulate(int(end_ps // CORE_PS) + 1)
            self.streams = readout(self)
            timeline = script_timeline(self.case, self.lanes, self.done_after)
            if actions(timeline) == actions(self.timeline):
                self.timeline = timeline
                break
            self.timeline = timeline
        return self

    def done_after(self, now, tag):
        """When every stream of the shots up to the one with this tag (1023: all) should have been sent."""
        limit = 1023 if tag == 1023 else next((shot.index for shot in self.shots if shot.tag == tag), 1023)
        finish = [stream.finish for stream in self.streams.values()
                  if stream.shot_index <= limit and not stream.risk]
        return max([now] + [cycle * CORE_PS + 100 * CORE_PS for cycle in finish])

    def reset_state(self):
        self.counters = Counters()
        self.shots = []
        self.reset_cycles = []
        self.live_log = []

    def sampled_reset(self, lane, start, end):
        """A lane reset as the lane's flush sees it: from the edge that samples its assertion to its release."""
        edges = self.lanes[lane].edges
        index = bisect.bisect_right(edges, start) + self.variant.reset_edges - 1
        begin = edges[index] if index < len(edges) else math.inf
        return begin, max(end, begin)

    def config_changes(self):
        """(ps at the core copy, config index) of every update that the ring takes."""
        ring_phase, ring_period = self.case.ring_clock()

        def edge_after(time, count):
            return ring_phase + (math.floor((time - ring_phase) / ring_period) + count) * ring_period

        busy_until, ignored, changes = -1.0, [], []
        for time, index in sorted(self.timeline.updates):
            in_reset = any(edge_after(start, self.variant.ring_reset_edges) < time + 1 < edge_after(end, 3)
                           for start, end in self.timeline.ring_resets)
            if in_reset:
                continue
            if time < busy_until:
                ignored.append(time)
                continue
            busy_until = time + 8 * ring_period
            lands = time + self.variant.config_cycles * CORE_PS
            cut = any(time < start < lands for start, _ in self.timeline.ring_resets)
            changes.append((time, lands, index, cut and self.variant.reset_aborts))
        self.ignored_updates = ignored
        return changes

    def simulate(self, cycles):
        variant, case = self.variant, self.case
        lanes = [Lane() for _ in range(4)]
        lane_period = [case.lane_clock(lane)[1] for lane in range(4)]
        changes = self.config_changes()
        registers = collections.deque(sorted((time, index) for time, _, index, _ in changes))
        copies = collections.deque(sorted((lands, index, time) for time, lands, index, cut in changes if not cut))
        register_index, copy_index = None, None
        copy = Config()
        rings = self.timeline.ring_resets
        core_resets = [(int(start // CORE_PS) + 1, int(end // CORE_PS) + 2,
                        together or any(low < end and start < high for low, high in rings))
                       for start, end, together in self.timeline.core_resets]
        queues = [collections.deque(timing.arrivals) for timing in self.lanes]
        lane_resets = [sorted(self.sampled_reset(number, start, end)
                              for start, end in timing.resets + self.timeline.lane_resets[number])
                       for number, timing in enumerate(self.lanes)]
        # Idle level as the core copy held it from each time on; each lane takes it through its synchronizer
        idle_levels = [(-1.0, copy.idle_level)]
        current = None              # shot being written, or None when no shot is current
        busy_until = 0
        merging = collections.deque()
        in_reset = False

        for cycle in range(cycles):
            now = cycle * CORE_PS

            # Configuration updates: the ring register at the update, the core copy a few cycles on
            while registers and registers[0][0] <= now:
                register_index = registers.popleft()[1]
            while copies and copies[0][0] <= now:
                copy_index = copies.popleft()[1]
                copy = case.config(copy_index)
            if copy.idle_level != idle_levels[-1][1]:
                idle_levels.append((now, copy.idle_level))

            # Core reset
            active = [entry for entry in core_resets if entry[0] <= cycle < entry[1]]
            if active:
                if not in_reset:
                    self.counters.clear(cycle, CORE_COUNTERS)
                    self.reset_cycles.append(cycle)
                    for shot in self.shots:
                        if shot.cut is None:
                            shot.cut = cycle
                    current, busy_until = None, 0
                    merging.clear()
                if any(entry[2] for entry in active):
                    register_index = None
                    copies = collections.deque(entry for entry in copies if entry[2] > now)
                copy_index, copy = register_index, case.config(register_index)
                in_reset = True
                for number, lane in enumerate(lanes):
                    lane.flush(now + variant.flush_edges * lane_period[number])
                self.live_log.append((cycle, 0))
                continue
            if in_reset:
                in_reset = False
                for number, lane in enumerate(lanes):
                    lane.flush(now + variant.flush_edges * lane_period[number])

            # Lane resets
            for number, lane in enumerate(lanes):
                for start, end in lane_resets[number]:
                    if start <= now < end + CORE_PS:
                        lane.flush(end + variant.flush_edges * lane_period[number])

            # Lane side writes
            for number, lane in enumerate(lanes):
                queue = queues[number]
                while queue and queue[0][0] <= now:
                    write_ps, ctrl, data, capture_ps = queue.popleft()
                    if capture_ps <= lane.flush_until:
                        continue
                    kind = word_kind(ctrl, data)
                    seen = write_ps - variant.lane_lag * lane_period[number]
                    reads_seen = max(bisect.bisect_right(lane.read_cycles, seen / CORE_PS), lane.base)
                    # The word in the head register has already left the 16-entry buffer
                    in_head = len(lane.read_cycles) > reads_seen
                    in_head = in_head or bool(lane.buffer) and lane.buffer[0][0] <= seen / CORE_PS
                    held = lane.writes - reads_seen - int(in_head)
                    if kind == IDLE:
                        synced = write_ps - variant.idle_sync_edges * lane_period[number]
                        level = idle_levels[bisect.bisect_right(idle_levels, (synced, 99)) - 1][1]
                        if held >= min(max(level, 12), 16):
                            continue
                    elif held >= 16:
                        self.counters.add(f"lane_overflows{number}", cycle)
                        continue
                    lane.writes += 1
                    lane.buffer.append((cycle + variant.core_lag, ctrl, data, kind))

            # Enables and flush ends
            for number, lane in enumerate(lanes):
                if not copy.lane_enable >> number & 1:
                    lane.state, lane.excused = "off", False
                elif lane.state == "off" and cycle >= lane.off_until:
                    lane.state, lane.excused = "waiting", False

            def pop(number):
                lanes[number].read_cycles.append(cycle)
                return lanes[number].buffer.popleft()

            held = []
            for lane in lanes:
                count = 0
                for entry in lane.buffer:
                    if entry[0] > cycle:
                        break
                    count += 1
                held.append(count)

            # Off lanes drop their words without a count
            for number, lane in enumerate(lanes):
                if lane.state == "off" and held[number]:
                    pop(number)
                    held[number] -= 1

            # Eight-word rule
            def shows_marker(number):
                return held[number] and lanes[number].buffer[0][3] == MARKER

            def head_tag(number):
                return lanes[number].buffer[0][2] & 63

            candidates = [number for number, lane in enumerate(lanes)
                          if lane.state == "live" or (lane.state == "waiting" and not lane.excused)]
            live = [number for number, lane in enumerate(lanes) if lane.state == "live"]
            excused = []
            if not all(shows_marker(number) for number in live):
                # In a shot only live lanes are judged, by the live lanes and the lanes at a following shot's marker
                following = [number for number, lane in enumerate(lanes) if lane.state == "waiting"
                             and shows_marker(number) and following_tag(head_tag(number), current.tag)]
                crowded = any(held[number] >= 9 for number in live + following)
                excused = [number for number in live if not held[number] and crowded]
            elif any(held[number] >= 9 for number in candidates):
                excused = [number for number in candidates if not held[number]]
            for number in excused:
                lanes[number].excused = True
                lanes[number].state = "waiting"
                self.counters.add("misalignments", cycle)
            candidates = [number for number in candidates if not lanes[number].excused]

            # Lift the older excuses when none of the lanes is left to form a boundary
            if not candidates:
                for number, lane in enumerate(lanes):
                    if lane.excused and number not in excused:
                        lane.excused = False
                        candidates.append(number)

            # Waiting lanes drop words up to a marker that is not behind the current shot
            for number, lane in enumerate(lanes):
                if lane.state != "waiting" or not held[number]:
                    continue
                _, ctrl, data, kind = lane.buffer[0]
                if kind == MARKER and (current is None or not behind_tag(data & 63, current.tag)):
                    continue
                pop(number)
                held[number] -= 1
                if kind == EVENT:
                    self.counters.add(f"align_drops{number}", cycle)
                elif kind == ERROR:
                    self.counters.add(f"code_errors{number}", cycle)

            # Merge one event a cycle
            if merging and merging[0][0] <= cycle:
                self.file_event(current, merging.popleft()[1], cycle)

            live = [number for number, lane in enumerate(lanes) if lane.state == "live"]
            if cycle >= busy_until and not merging:
                heads = {number: lanes[number].buffer[0] for number in candidates if held[number]}
                if candidates and all(number in heads and heads[number][3] == MARKER for number in candidates):
                    # A lane at a later shot's marker than another's keeps it and joins when the shots reach it
                    tags = {number: heads[number][2] & 63 for number in candidates}
                    ahead = [number for number in candidates
                             if any(following_tag(tags[number], tags[other]) for other in candidates)]
                    joining = [number for number in candidates if number not in ahead]
                    tag = tags[joining[0]]
                    for number in joining:
                        pop(number)
                        if tags[number] == tag:
                            lanes[number].state = "live"
                        else:
                            lanes[number].state = "waiting"
                            self.counters.add("misalignments", cycle)
                    for number in ahead:
                        lanes[number].state = "waiting"
                    for lane in lanes:
                        if lane.state == "waiting" and lane.excused:
                            lane.excused = False
                    shot = Shot(tag, len(self.shots), cycle, copy_index, copy)
                    if current is not None:
                        current.end = cycle
                        earlier = [old for old in self.shots if old.end is not None and old.after is None
                                   and old.cut is None and old is not current]
                        for old in earlier:
                            old.after = cycle
                    self.shots.append(shot)
                    current = shot
                    busy_until = cycle + 1
                elif current is not None and live and all(held[number] for number in live) and any(
                        lanes[number].buffer[0][3] != MARKER for number in live):
                    count = 0
                    for number in live:
                        if lanes[number].buffer[0][3] == MARKER:
                            continue
                        _, ctrl, data, kind = pop(number)
                        if kind == EVENT:
                            if word_tag(data) != current.tag:
                                self.counters.add("tag_mismatches", cycle)
                            else:
                                merging.append((cycle + count + 1, data))
                            count += 1
                        elif kind == ERROR:
                            self.counters.add(f"code_errors{number}", cycle)
                    length = max(1, count)
                    busy_until = cycle + length - (1 if variant.round_overlap and length > 1 else 0)
            mask = sum(1 << number for number, lane in enumerate(lanes) if lane.state == "live")
            if not self.live_log or self.live_log[-1][1] != mask:
                self.live_log.append((cycle, mask))

    def file_event(self, shot, word, cycle):
        zone = shot.config.zone_of(word)
        bucket = word_time(word) >> 10
        if len(shot.zones[zone][bucket]) >= 16:
            shot.overflows[zone] += 1
            self.counters.add("bucket_overflows", cycle)
            return
        shot.zones[zone][bucket].append(word)

    def live_lanes(self, cycle):
        index = bisect.bisect_right(self.live_log, (cycle, 99)) - 1
        return self.live_log[index][1] if index >= 0 else 0


# Readout

STREAM_OVERHEAD = 24
READ_LATENCY = 10
# A shot whose half is handed back within this many cycles of becoming readable is read by no pipe, so all of
# its events are late
HANDED_BACK = 2
# Cycles by which an idle pipe must have finished before such a shot
IDLE_MARGIN = 100


@dataclasses.dataclass
class Stream:
    zone: int
    tag: int
    shot_index: int
    config_index: object
    records: list
    filed: int
    overflows: int
    faults: int
    risk: str = ""        # why the outcome rests on timing: late, stall, reset
    finish: int = 0


def ready_low_spans(timeline):
    spans, start = [], None
    for time, mode in sorted(timeline.ready):
        cycle = int(time // CORE_PS)
        if mode == READY_LOW and start is None:
            start = cycle
        elif mode != READY_LOW and start is not None:
            spans.append((start, cycle))
            start = None
    if start is not None:
        spans.append((start, 10 ** 9))
    return spans


def readout(core):
    """Records of every readable shot, and an estimate of when its pipe is done with it."""
    streams, variant = {}, core.variant
    pipe_free = [0] * 4
    stalls = ready_low_spans(core.timeline)
    for shot in core.shots:
        if shot.end is None:
            continue
        handed_back = shot.after is not None and shot.after - shot.end <= HANDED_BACK
        for pipe in range(4):
            idle = pipe_free[pipe] + IDLE_MARGIN <= shot.end
            start = max(shot.end + READ_LATENCY, pipe_free[pipe])
            for zone in (pipe, pipe + 4):
                words = shot.words(zone)
                if handed_back and idle:
                    records, faults = [summary_record(zone, shot.tag, 0, 0, len(words), 0, shot.overflows[zone])], 0
                    finish = start + STREAM_OVERHEAD
                else:
                    records, faults = stream_records(zone, shot.tag, words, shot.overflows[zone], shot.config,
                                                     variant.window, variant.hold)
                    finish = start + len(words) + STREAM_OVERHEAD + len(records)
                stream = Stream(zone, shot.tag, shot.index, shot.config_index, records, len(words),
                                shot.overflows[zone], faults)
                blocked = [span for span in stalls if span[0] < finish + 300 and span[1] > shot.start]
                if blocked:
                    stream.risk = "stall"
                    finish = max(finish, max(span[1] for span in blocked) + len(words) + STREAM_OVERHEAD)
                if shot.after is not None and finish + 80 > shot.after and not (handed_back and idle):
                    stream.risk = stream.risk or "late"
                if shot.cut is not None and shot.cut < finish + 150:
                    stream.risk = "reset"
                stream.finish = finish
                streams[(zone, shot.tag)] = stream
                start = finish
            pipe_free[pipe] = start
    return streams


def actions(timeline):
    return (timeline.core_resets, timeline.ring_resets, timeline.lane_resets, timeline.updates, timeline.ready)


def simulate(case, variant=None):
    """Deskew, filing and records of a case under one timing variant."""
    return Core(case, variant or VARIANTS[0]).run()


# Expectations over every variant

@dataclasses.dataclass
class Expected:
    """What the bench checks for one stream."""
    mode: int
    optional: bool
    records: list
    alternative: list
    filed: int
    overflows: int
    shot_index: int
    config_index: int
    risks: set


def expectations(case, variants=None):
    """Per-stream expectations and the simulations behind them."""
    cores = [simulate(case, variant) for variant in variants or VARIANTS]
    tags = [[shot.tag for shot in core.shots] for core in cores]
    keys = sorted({key for core in cores for key in core.streams},
                  key=lambda key: (cores[0].streams[key].shot_index if key in cores[0].streams else 999, key[0]))
    table = {}
    for key in keys:
        found = [core.streams.get(key) for core in cores]
        present = [stream for stream in found if stream is not None]
        first = present[0]
        risks = {stream.risk for stream in present if stream.risk}
        results = collections.OrderedDict()
        for stream in present:
            results.setdefault(tuple(stream.records), stream.config_index)
        filed = {stream.filed for stream in present}
        overflows = {stream.overflows for stream in present}
        configs = {stream.config_index for stream in present}
        config_index = first.config_index if len(configs) == 1 and first.config_index is not None else NO_CONFIG
        shot_index = first.shot_index
        everywhere = len(present) == len(cores)
        optional = not everywhere or bool(risks)
        counted = everywhere and len(filed) == 1 and len(overflows) == 1
        if not risks and everywhere and len(results) == 1:
            mode = MODE_EXACT
        elif not risks and everywhere and len(results) == 2 and len(set(results.values())) == 2:
            mode = MODE_ALTERNATIVE
        elif risks == {"reset"} and everywhere and len(results) == 1:
            mode = MODE_EXACT
        elif counted and "reset" not in risks:
            mode = MODE_COUNTED
        else:
            mode = MODE_FREE
        outcomes = list(results)
        table[key] = Expected(mode, optional, list(outcomes[0]), list(outcomes[1]) if len(outcomes) > 1 else [],
                              filed.pop() if len(filed) == 1 else 0, overflows.pop() if len(overflows) == 1 else 0,
                              shot_index, config_index, risks)
    return table, cores, tags


def status_ranges(cores, capture_ps, before=200, after=800):
    """(minimum, maximum) of every status field a little before and after a capture, over every variant."""
    ranges = {}
    for name in STATUS_NAMES:
        values = []
        for core in cores:
            cycle = int(capture_ps // CORE_PS)
            for moment in (cycle - before, cycle, cycle + after):
                if name == "live_lanes":
                    values.append(core.live_lanes(moment))
                elif name == "cfg_busy":
                    values.append(0)
                elif name == "ignored_updates":
                    resets = [end for start, end in core.timeline.ring_resets if end <= moment * CORE_PS]
                    since = max(resets, default=-1.0)
                    values.append(min(15, sum(1 for time in core.ignored_updates
                                              if since < time <= moment * CORE_PS)))
                else:
                    values.append(core.counters.value(name, moment))
        ranges[name] = (min(values), max(values))
    return ranges


def main():
    parser = argparse.ArgumentParser(description="Print the records that a case file should give.")
    parser.add_argument("case", help="case file written by tests/gen_cases.py")
    parser.add_argument("--variant", type=int, default=0, help=f"timing variant, 0 to {len(VARIANTS) - 1}")
    arguments = parser.parse_args()
    case = read_case(arguments.case)
    core = simulate(case, VARIANTS[arguments.variant])
    for shot in core.shots:
        for zone in range(8):
            stream = core.streams.get((zone, shot.tag))
            if stream is None:
                continue
            note = f", depends on {stream.risk}" if stream.risk else ""
            print(f"shot {shot.index} tag {shot.tag} zone {zone}{note}")
            for record in stream.records:
                print(f"  {record:016x}  {describe(record)}")


if __name__ == "__main__":
    main()
