#!/usr/bin/env python3
# =============================================================================
# gen_cases.py    Scenario generator for the top-level testbench
# =============================================================================

import argparse
import math
import random
import sys
from collections import namedtuple
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ical_model as model  # noqa: E402
from ical_model import (  # noqa: E402
    REG_BEATS_OUT, REG_BEATS_STORED, REG_BLOOM_WINDOW, REG_COLUMNS, REG_DROP_OVERFLOW,
    REG_DROP_PROTOCOL, REG_DROP_RESET, REG_EARLY_COLUMNS, REG_FLUSHES, REG_FLUSH_TIME,
    REG_GAIN, REG_ID, REG_KERNEL, REG_OUT_EXPONENT, REG_PAGE, REG_PULSE_WIDTH, REG_STATUS,
    REG_WBUF_PEAK, REG_XTALK_WINDOW, pack_beat, unpack_output,
)

# =============================================================================
# Timing
# =============================================================================

REACH        = 1
PASS         = 3 * (128 + REACH + 1)
LATENCY      = 3 * (REACH + 1) + 10
MIN_PERIOD   = model.MIN_PERIOD
FLUSH_PASSES = 3 * PASS
PASS_TAIL    = 3 + PASS + LATENCY
SCRUB_END    = 258
SETUP        = 260
MARGIN       = 100
SETTLE       = 400

# Edges between queued register accesses. An access through both
# synchronizers, with the testbench holding the request up to two cycles
# past the acknowledge, takes about 28 clk edges; the margin keeps the
# testbench's queue from falling behind the model's timing.
ACCESS       = 32

FULL         = 0xFFFFFFFF
COUNTER      = 0xFFFF
ID_VALUE     = 0x1CA10000 | REACH
COUNTER_REGISTERS = (REG_COLUMNS, REG_BEATS_STORED, REG_BEATS_OUT, REG_DROP_PROTOCOL,
                     REG_DROP_OVERFLOW, REG_DROP_RESET, REG_EARLY_COLUMNS, REG_FLUSHES)

Echo = namedtuple("Echo", "range intensity width saturated")


def kernel_address(page, channel, half):
    return REG_KERNEL + 256 * page + 2 * channel + half


def gain_address(page, channel):
    return REG_GAIN + 128 * page + channel


def pulse_address(page, index):
    return REG_PULSE_WIDTH + 32 * page + index


def gain_word(gain, offset):
    return (offset & 0xFFFF) << 16 | gain


def read_mask(address):
    if REG_KERNEL <= address < REG_KERNEL + 0x200:
        return 0x00FFFFFF
    if REG_PULSE_WIDTH <= address < REG_PULSE_WIDTH + 0x40:
        return 0xFFF
    if REG_COLUMNS <= address <= REG_FLUSHES:
        return COUNTER
    return {
        REG_PAGE: 0x3,
        REG_XTALK_WINDOW: 0xFFFF,
        REG_BLOOM_WINDOW: 0xFFFF,
        REG_FLUSH_TIME: 0xFFFFF,
        REG_OUT_EXPONENT: 0x3F,
        REG_STATUS: 0xF,
        REG_WBUF_PEAK: 0x1F,
    }.get(address, FULL)


def flush_end(last_beat, flush_time):
    return last_beat + max(flush_time, MIN_PERIOD) + FLUSH_PASSES


# =============================================================================
# Case
# =============================================================================

class Case:
    def __init__(self, name, seed, noise=True):
        self.name = name
        self.random = random.Random(seed)
        self.noise = noise
        self.events = []
        self.overrides = {}
        self.ends = None

    # -------------------------------------------------------------------------
    # Events
    # -------------------------------------------------------------------------

    def beat(self, edge, data):
        self.events.append(("B", edge, data))

    def write(self, edge, address, data):
        self.events.append(("W", edge, address, data & FULL))

    def read(self, edge, address, mask=None, expect=None):
        key = (edge, address)
        assert key not in self.overrides, f"{self.name}: two reads of {address:x} at edge {edge:x}"
        self.events.append(("R", edge, address, 0, read_mask(address) if mask is None else mask))
        self.overrides[key] = expect

    def core_reset(self, edge, length):
        assert length >= 4
        self.events.append(("C", edge, length))

    def config_reset(self, edge, length):
        assert length >= 12
        self.events.append(("F", edge, length))

    def end(self, edge):
        self.ends = edge
        self.events.append(("E", edge))

    def write_all(self, edge, writes, spacing=ACCESS):
        for address, data in writes:
            self.write(edge, address, data)
            edge += spacing
        return edge

    def read_all(self, edge, addresses, spacing=ACCESS):
        for address in addresses:
            self.read(edge, address)
            edge += spacing
        return edge

    def counters(self, edge, spacing=MARGIN):
        """Every counter and the write-buffer peak; returns the next free edge and the read edges."""
        edges = {}
        for address in COUNTER_REGISTERS:
            self.read(edge, address)
            edges[address] = edge
            edge += spacing
        self.read(edge, REG_WBUF_PEAK, FULL)
        edges[REG_WBUF_PEAK] = edge
        return edge + spacing, edges

    # -------------------------------------------------------------------------
    # Beats
    # -------------------------------------------------------------------------

    def words(self, returns, frame=False):
        """Beats of one azimuth column; reserved bits and a frame flag off the start carry noise."""
        rng = self.random
        channels = sorted(channel for channel, echoes in returns.items() if echoes)
        if not channels:
            data = pack_beat(0, 0, 0, 0, rng.randrange(128), 0, True, frame, True)
            if self.noise:
                data |= rng.getrandbits(36) | rng.getrandbits(15) << 49
            return [data]
        words = []
        for channel in channels:
            for echo, item in enumerate(returns[channel]):
                first = not words
                data = pack_beat(item.range, item.intensity, item.width, item.saturated,
                                 channel, echo, first, frame and first)
                if self.noise:
                    data |= rng.getrandbits(15) << 49
                    if not first:
                        data |= rng.getrandbits(1) << 47
                words.append(data)
        return words

    def send(self, edge, words, gaps=None):
        """Beats from edge on, gaps[i] idle cycles before beat i; returns the last beat's edge."""
        for index, data in enumerate(words):
            if gaps and index:
                edge += gaps[index]
            self.beat(edge, data)
            edge += 1
        return edge - 1

    def column(self, edge, returns, frame=False, gaps=None):
        return self.send(edge, self.words(returns, frame), gaps)

    # -------------------------------------------------------------------------
    # Expected results
    # -------------------------------------------------------------------------

    def save(self, folder):
        events = sorted(self.events, key=lambda event: event[1])
        reference = model.Model(reach=REACH)
        outputs, reads = reference.run(events)
        for warning in reference.warnings:
            raise SystemExit(f"{self.name}: the model warns: {warning}")

        results = {(result.edge, result.address): result for result in reads}
        lines = [model.GENERATED_HEADER]
        values = {}
        for event in events:
            kind = event[0]
            if kind == "B":
                lines.append(f"B {event[1]:x} {event[2]:016x}")
            elif kind == "W":
                lines.append(f"W {event[1]:x} {event[2]:03x} {event[3]:08x}")
            elif kind == "R":
                key = (event[1], event[2])
                value = results[key].value
                mask = event[4]
                override = self.overrides[key]
                if override is not None:
                    if value is not None and (value ^ override) & mask:
                        raise SystemExit(f"{self.name}: the model reads {value:x} at {event[2]:x}, "
                                         f"edge {event[1]:x}, where {override:x} is known")
                    value = override
                if value is None:
                    value, mask = 0, 0
                values[key] = value
                lines.append(f"R {event[1]:x} {event[2]:03x} {value & FULL:08x} {mask:08x}")
            elif kind in "CF":
                lines.append(f"{kind} {event[1]:x} {event[2]:x}")
            else:
                lines.append(f"E {event[1]:x}")

        assert self.ends is not None
        assert not outputs or outputs[-1][0] + 1 < self.ends, f"{self.name}: outputs after the end"
        (folder / f"{self.name}.stim").write_text("\n".join(lines) + "\n")
        model.write_exp(folder / f"{self.name}.exp", outputs)
        return outputs, values

    def changes(self, outputs, edit, values=None):
        """Output edges, and the keys of the given read values, that differ when every event passes
        through edit (None drops it)."""
        events = [changed for changed in map(edit, self.events) if changed is not None]
        others, results = model.Model(reach=REACH).run(sorted(events, key=lambda event: event[1]))
        before, after = dict(outputs), dict(others)
        changed = {edge for edge in before.keys() | after.keys() if before.get(edge) != after.get(edge)}
        if values:
            reads = {(result.edge, result.address): result.value for result in results}
            changed |= {key for key, value in values.items() if reads.get(key) != value}
        return changed


# =============================================================================
# Tables and scenes
# =============================================================================

def random_kernels(rng, scale=1.0):
    limits = (600, 200, 400, 150)
    return [tuple(min(0xFFF, int(rng.randint(0, limit) * scale)) for limit in limits) for _ in range(128)]


def random_gains(rng):
    return [(rng.randint(2800, 6400), rng.randint(-120, 120)) for _ in range(128)]


def random_pulses(rng):
    return [rng.randint(1500, 2700) for _ in range(32)]


def table_writes(page, kernels=None, gains=None, pulses=None, channels=range(128)):
    writes = []
    for channel in channels:
        if kernels is not None:
            first, second, third, fourth = kernels[channel]
            writes.append((kernel_address(page, channel, 0), second << 12 | first))
            writes.append((kernel_address(page, channel, 1), fourth << 12 | third))
        if gains is not None:
            writes.append((gain_address(page, channel), gain_word(*gains[channel])))
    if pulses is not None:
        writes += [(pulse_address(page, index), value) for index, value in enumerate(pulses)]
    return writes


def setup(case, edge, xtalk=None, bloom=None, exponent=None, flush=None,
          kernels=None, gains=None, pulses=None, page=0, channels=range(128)):
    writes = []
    for address, value in ((REG_XTALK_WINDOW, xtalk), (REG_BLOOM_WINDOW, bloom),
                           (REG_OUT_EXPONENT, exponent), (REG_FLUSH_TIME, flush)):
        if value is not None:
            writes.append((address, value))
    writes += table_writes(page, kernels, gains, pulses, channels)
    return case.write_all(edge, writes)


class Terrain:
    """Smooth range profile over channels and columns, so that neighbors often fall in a window."""

    def __init__(self, rng, base=2200, swing=1100):
        self.rng = rng
        self.base = base
        self.swing = swing
        self.phase = [rng.uniform(0, 6.3) for _ in range(3)]

    def range(self, column, channel):
        first, second, third = self.phase
        value = (self.base + self.swing * math.sin(0.09 * channel + 0.21 * column + first)
                 + 0.4 * self.swing * math.sin(0.31 * channel - 0.17 * column + second)
                 + 0.15 * self.swing * math.sin(1.7 * channel + third))
        return int(value)

    def echoes(self, column, channel, count, saturation=0.03, jitter=4):
        rng = self.rng
        position = self.range(column, channel) + rng.randint(-jitter, jitter)
        echoes = []
        for _ in range(count):
            saturated = rng.random() < saturation
            intensity = 4095 if saturated else int(4095 * rng.random() ** 1.6)
            echoes.append(Echo(max(0, min(0xFFFF, position)), intensity, rng.randrange(256), int(saturated)))
            position += rng.choice((rng.randint(8, 60), rng.randint(60, 900)))
        return echoes

    def column(self, column, counts):
        return {channel: self.echoes(column, channel, count) for channel, count in counts.items() if count}


def full_counts(channels=range(128)):
    return {channel: 3 for channel in channels}


def random_counts(rng, occupancy, weights=(1, 1, 1), channels=range(128)):
    counts = {}
    for channel in channels:
        if rng.random() < occupancy:
            counts[channel] = rng.choices((1, 2, 3), weights)[0]
    return counts


def beat_count(returns):
    return sum(len(echoes) for echoes in returns.values())


def spread(rng, count, budget):
    """Idle cycles before each beat, adding up to budget."""
    gaps = [0] * count
    if count > 1:
        for _ in range(budget):
            gaps[rng.randrange(1, count)] += 1
    return gaps


# =============================================================================
# Sustained workload
# =============================================================================

def case_workload(folder):
    case = Case("workload", 1101)
    rng = case.random
    flush_time = 5000
    edge = setup(case, SETUP, xtalk=0x30, bloom=0x18, exponent=30, flush=flush_time,
                 kernels=random_kernels(rng), gains=random_gains(rng), pulses=random_pulses(rng))

    # Fourteen full columns at the nominal period, with a long idle stretch
    # after the twelfth that stays short of the flush time
    terrain = Terrain(rng)
    start = edge + SETTLE
    last = None
    for number in range(14):
        last = case.column(start, terrain.column(number, full_counts()), frame=number % 7 == 0)
        start += 1911 + (3000 if number == 11 else 0)

    edge = flush_end(last, flush_time) + MARGIN
    edge, reads = case.counters(edge)
    case.read(edge, REG_STATUS)
    case.end(edge + 300)
    outputs, values = case.save(folder)
    assert len(outputs) == 14 * 384
    assert values[(reads[REG_FLUSHES], REG_FLUSHES)] == 1
    assert values[(edge, REG_STATUS)] == 0


# =============================================================================
# Worst legal column during a full pass
# =============================================================================

def crowded_counts(rng, bank, threshold, chance):
    """Echo 0 on every channel of one bank, and echoes 1 and 2 on some channels above the threshold."""
    counts = {}
    for channel in range(bank, 128, 3):
        extra = channel > threshold and rng.random() < chance
        counts[channel] = rng.choice((2, 2, 3)) if extra else 1
    return counts


# Shapes of columns that end as a pass ends: residue and depth of a backlog
# of echo 0 beats, period of the channels in it that add echo 1, the closing
# channels with their echo counts, and the edge of the last beat after the
# column start. The words of the closing channels wait in varied entries
# while the older ones sit in two other banks.
TAIL_SHAPES = (
    (2,  2, 0, ((125, 3),), 384),            (2,  7, 0, ((125, 3),), 384),
    (2,  7, 7, ((125, 3),), 384),            (2,  8, 7, ((122, 3), (125, 3)), 384),
    (2,  9, 0, ((125, 3),), 384),            (2,  9, 3, ((125, 3),), 384),
    (2, 11, 0, ((125, 3),), 384),            (2, 16, 0, ((125, 3),), 384),
    (2, 18, 0, ((125, 3),), 384),            (2, 20, 0, ((125, 3),), 384),
    (2, 25, 0, ((125, 3),), 384),            (2, 27, 0, ((125, 3),), 384),
    (2, 29, 0, ((125, 3),), 384),            (2, 34, 0, ((125, 3),), 384),
    (2, 36, 0, ((125, 3),), 384),            (2, 38, 0, ((125, 3),), 384),
    (1, 20, 0, ((118, 2), (119, 2), (122, 2), (125, 3)), 388),
    (1, 16, 0, ((116, 2), (119, 2), (122, 3), (125, 2)), 390),
    (1, 25, 0, ((120, 3), (121, 1), (123, 1), (125, 2)), 385),
    (1, 30, 0, ((122, 3), (124, 3), (125, 1), (126, 3)), 387),
    (1, 23, 0, ((120, 3), (123, 3), (124, 3), (125, 3)), 386),
    (2, 27, 0, ((125, 3), (126, 2)), 386),
    (1, 27, 3, ((123, 1), (124, 3), (125, 1)), 384),
    (1, 24, 3, ((122, 2), (125, 3)), 386),
    (1, 29, 0, ((121, 1), (123, 3), (124, 2), (125, 3)), 385),
)


def tail_counts(residue, depth, period, closing):
    counts = {0: 1}
    lowest = min(channel for channel, _ in closing)
    backlog = [channel for channel in range(1, lowest) if channel % 3 == residue][-depth:] if depth else []
    for index, channel in enumerate(backlog):
        counts[channel] = 2 if period and index % period == period - 1 else 1
    counts.update(closing)
    return counts


# Residue of the backlog's channels and the period to the next column
BACKLOG_SHAPES = [(residue, period) for residue in range(3) for period in (420, 421, 422)]


def backlog_counts(residue):
    """Column start on channel 0, then echo 0 of every channel of one residue."""
    counts = {0: 1}
    counts.update({channel: 1 for channel in range(residue or 3, 128, 3)})
    return counts


def case_sparse(folder):
    case = Case("sparse", 1202)
    rng = case.random
    flush_time = 2000
    edge = setup(case, SETUP, xtalk=0x30, bloom=0x18, flush=flush_time,
                 kernels=random_kernels(rng), gains=random_gains(rng), pulses=random_pulses(rng))

    # Every third column has one echo on every third channel, all aimed at
    # one bank of the group that the running pass reads; it starts the pass
    # of a full column. Banks 0 to 2 of both groups are taken in turn.
    terrain = Terrain(rng)
    start = edge + SETTLE
    banks = iter((0, 1, 2, 0, 1, 2))
    stored = 0
    last = None
    periods = [MIN_PERIOD] * 18
    periods[6] = periods[7] = 1911
    for number in range(18):
        if number % 3 == 2:
            bank = next(banks)
            counts = {channel: 1 for channel in range(bank, 128, 3)}
        else:
            counts = full_counts()
        returns = terrain.column(number, counts)
        stored += beat_count(returns)
        last = case.column(start, returns, frame=number == 0)
        start += periods[number]

    edge = flush_end(last, flush_time) + MARGIN
    edge, reads = case.counters(edge)

    # A core reset clears the peak; full columns then keep the buffer shallow
    case.core_reset(edge, 8)
    start = edge + 8 + SCRUB_END + MARGIN
    for number in range(3):
        last = case.column(start, terrain.column(20 + number, full_counts()), frame=number == 0)
        start += MIN_PERIOD
    shallow = flush_end(last, flush_time) + MARGIN
    case.read(shallow, REG_WBUF_PEAK, FULL)

    # Echo 0 of every third channel builds a backlog of up to fifteen words
    # in one bank. Extra echoes above a threshold aim at the other two
    # banks, so their words enter deep entries and leave second in their
    # cycle. Banks and thresholds rotate to give those words varied
    # addresses in every entry.
    start = shallow + MARGIN
    for number in range(96):
        bank = (number + number // 6) % 3
        threshold, chance = ((0, 0.1), (30, 0.15), (60, 0.2), (85, 0.3), (105, 0.4), (116, 0.5))[number % 6]
        counts = crowded_counts(rng, bank, threshold, chance)
        last = case.column(start, terrain.column(30 + number, counts), frame=number % 10 == 0)
        start += MIN_PERIOD

    # Columns whose last beats meet the end of the running pass's reads,
    # when the three banks of the group come free together with words of
    # all three waiting. The second round of shapes starts on the other
    # group, after a full column if the count is even.
    shapes = list(TAIL_SHAPES) + [None] * (1 - len(TAIL_SHAPES) % 2) + list(TAIL_SHAPES)
    for number, shape in enumerate(shapes):
        if shape is None:
            last = case.column(start, terrain.column(130 + number, full_counts()))
        else:
            *layout, finish = shape
            returns = terrain.column(130 + number, tail_counts(*layout))
            count = beat_count(returns)
            gaps = [0, finish - (count - 1)] + [0] * (count - 2)
            last = case.column(start, returns, gaps=gaps)
            assert last == start + finish
        start += MIN_PERIOD

    # A backlog in one bank that lasts until the next column starts. Its
    # last words wait beside that column's first two, which go to the other
    # group, and the first of them waits for the bank that the new pass reads
    # first. Each bank of the backlog meets them at three column periods,
    # which move the newer words through varied entries, and the second
    # round runs on the other group.
    for number, shape in enumerate(BACKLOG_SHAPES + [None] + BACKLOG_SHAPES):
        if shape is None:
            last = case.column(start, terrain.column(200 + 2 * number, full_counts()))
            start += MIN_PERIOD
            continue
        residue, period = shape
        returns = terrain.column(200 + 2 * number, backlog_counts(residue))
        count = beat_count(returns)
        gaps = [0, period - 1 - (count - 1)] + [0] * (count - 2)
        last = case.column(start, returns, gaps=gaps)
        start += period
        assert last == start - 1
        last = case.column(start, terrain.column(201 + 2 * number, {0: 1, 2: 1, **full_counts(range(3, 128))}))
        start += MIN_PERIOD

    edge = flush_end(last, flush_time) + MARGIN
    edge, deep = case.counters(edge)
    case.end(edge + 300)
    outputs, values = case.save(folder)
    assert values[(reads[REG_BEATS_STORED], REG_BEATS_STORED)] == stored
    assert values[(reads[REG_DROP_OVERFLOW], REG_DROP_OVERFLOW)] == 0
    assert values[(reads[REG_WBUF_PEAK], REG_WBUF_PEAK)] == 15
    assert values[(shallow, REG_WBUF_PEAK)] <= 4
    assert values[(deep[REG_WBUF_PEAK], REG_WBUF_PEAK)] == 15
    assert values[(deep[REG_DROP_OVERFLOW], REG_DROP_OVERFLOW)] == 0
    assert len(outputs) == stored + values[(deep[REG_BEATS_STORED], REG_BEATS_STORED)]


# =============================================================================
# Echoes that come and go
# =============================================================================

def case_echoes(folder):
    case = Case("echoes", 1303)
    rng = case.random
    edge = setup(case, SETUP, xtalk=0x40, bloom=0x20,
                 kernels=random_kernels(rng, 2.0), gains=random_gains(rng), pulses=random_pulses(rng))
    start = edge + SETTLE

    # Channel 40 has echo 1 in column 0 and only echo 0 in columns 4 and 8,
    # which reuse its slot. Its neighbors sit at about the same range, so a
    # stale word would leave as a return or be subtracted from them.
    plan = {40: [2, 3, 1, 2, 1, 0, 3, 1, 1, 2, 0]}
    for channel in range(34, 47):
        if channel != 40:
            plan[channel] = [rng.choice((0, 1, 2, 3, 3)) for _ in range(11)]
    plan[41][0], plan[41][4], plan[41][8] = 3, 0, 2
    plan[39][3], plan[39][7] = 3, 1
    for number in range(11):
        returns = {}
        for channel, counts in plan.items():
            if counts[number]:
                returns[channel] = [Echo(1000 + 37 * echo + rng.randint(-3, 3), rng.randint(800, 4000),
                                         rng.randrange(256), 0) for echo in range(counts[number])]
        returns[100] = [Echo(5000, 1500, 9, 0)]
        case.column(start, returns, frame=number == 0)
        start += 600

    # Long random sparse stream with columns of any shape and spacing
    terrain = Terrain(rng, base=1600, swing=700)
    last = None
    for number in range(44):
        occupancy = rng.choice((0.0, 0.03, 0.1, 0.25, 0.5, 0.8))
        returns = terrain.column(number, random_counts(rng, occupancy, (4, 2, 1)))
        period = rng.choice((MIN_PERIOD, rng.randint(MIN_PERIOD, 1200), rng.randint(1200, 2600)))
        count = max(1, beat_count(returns))
        gaps = spread(rng, count, rng.randint(0, max(0, min(period - count - 20, 900))))
        last = case.column(start, returns, frame=number % 9 == 4, gaps=gaps)
        assert last < start + period
        start += period

    edge = flush_end(last, 0x1000) + MARGIN
    edge, _ = case.counters(edge)
    case.end(edge + 300)
    case.save(folder)


# =============================================================================
# Quiet time and flush
# =============================================================================

def case_quiet(folder):
    case = Case("quiet", 1404)
    rng = case.random
    flush_time = 500
    edge = setup(case, SETUP, xtalk=0x40, bloom=0x20, flush=flush_time,
                 kernels=random_kernels(rng, 2.0), gains=random_gains(rng), pulses=random_pulses(rng))
    terrain = Terrain(rng, base=3000, swing=300)
    number = 0

    def stream(start, count, frame=False, period=450):
        nonlocal number
        last = None
        for index in range(count):
            returns = terrain.column(number, random_counts(rng, 0.9, (1, 1, 2)))
            last = case.column(start, returns, frame=frame and index == 0)
            number += 1
            start += period
        return last

    # Each stream ends in quiet time. The next one starts at an offset from
    # the timeout edge t and continues the same scene, so that a column
    # taken wrongly as a neighbor would change the results.
    offsets = (
        FLUSH_PASSES + 101,     # after the flush
        1,                      # during V1
        PASS - 1,               # last edge of V1
        PASS + 57,              # during V2
        2 * PASS - 1,           # last edge of V2
        2 * PASS + 140,         # during V3
        FLUSH_PASSES - 1,       # last edge of V3
        FLUSH_PASSES + 1,       # just after the flush
    )
    lengths = (4, 3, 2, 3, 1, 2, 3, 2, 3)
    flushes = len(offsets)
    last = stream(edge + SETTLE, lengths[0], frame=True)
    status = None
    for index, offset in enumerate(offsets):
        timeout = last + flush_time
        if index == 3:
            # Beats without column start are dropped once the flush has begun
            case.beat(timeout + 200, pack_beat(3000, 100, 0, 0, 5, 0))
        if index == 5:
            status = timeout + 170
            case.read(status, REG_STATUS)
        last = stream(timeout + offset, lengths[index + 1], frame=index % 2 == 1)

    # One edge short of the timeout: no flush, the columns stay neighbors
    last = stream(last + flush_time - 1, 2)

    # A single held column; then a flush time below the minimum column period
    edge = flush_end(last, flush_time) + MARGIN
    last = stream(edge, 1)
    edge = flush_end(last, flush_time) + MARGIN
    case.write(edge, REG_FLUSH_TIME, 0x10)
    last = stream(edge + MARGIN, 2)
    edge = flush_end(last, 0x10) + MARGIN
    flushes += 3
    edge, reads = case.counters(edge)
    case.end(edge + 300)
    _, values = case.save(folder)
    assert values[(reads[REG_FLUSHES], REG_FLUSHES)] == flushes
    assert values[(status, REG_STATUS)] == 0x6


# =============================================================================
# Core reset
# =============================================================================

def case_core_reset(folder):
    case = Case("core_reset", 1505)
    rng = case.random
    kernels = [random_kernels(rng, 2.0), random_kernels(rng, 2.0)]
    gains = [random_gains(rng), random_gains(rng)]
    edge = setup(case, SETUP, xtalk=0x40, bloom=0x20, exponent=31,
                 kernels=kernels[0], gains=gains[0], pulses=random_pulses(rng))
    low = range(32)
    edge = case.write_all(edge, table_writes(1, kernels[1], gains[1], channels=low))
    terrain = Terrain(rng)
    start = edge + SETTLE

    # Swap to page 1 at frame start, then a core reset inside that pass
    # while the next column arrives
    case.write(start - 300, REG_PAGE, 1)
    for number in range(5):
        counts = random_counts(rng, 0.6, channels=low) if number % 2 else full_counts(low)
        case.column(start, terrain.column(number, counts), frame=number == 2)
        start += 600
    assertion = start - 600 + 150
    case.core_reset(assertion, 6)
    release = assertion + 6

    # Beats at the release edge, in the two release cycles, during the
    # scrub and at the first edge that takes them; accesses from the
    # release edge on wait for the scrub
    case.beat(release, pack_beat(10, 10, 0, 0, 0, 0, True))
    case.beat(release + 1, pack_beat(10, 10, 0, 0, 1, 0, True))
    dropped = 0
    for offset in (2, 3, 100, 257):
        case.beat(release + offset, pack_beat(10, 10, 0, 0, 2, 0, offset == 2))
        dropped += 1
    case.read(release, kernel_address(0, 7, 1))
    case.write(release + 1, kernel_address(1, 9, 0), 0x00ABC123)
    case.read(release + 2, REG_XTALK_WINDOW)
    case.read(release + 3, REG_PAGE)
    start = release + SCRUB_END
    for number in range(4):
        counts = full_counts() if number == 1 else random_counts(rng, 0.6)
        case.column(start, terrain.column(number + 10, counts), frame=number == 0)
        start += 700
    drop_read = start - 700 + 500
    case.read(drop_read, REG_DROP_RESET)

    # Two core resets during a burst of page 1 table writes while columns
    # stream in
    start += 200
    burst = start - 100
    upper = range(32, 128)
    for channel in upper:
        kernels[1][channel] = tuple(rng.randrange(0x600) for _ in range(4))
        gains[1][channel] = (rng.randint(2000, 9000), rng.randint(-300, 300))
    writes = table_writes(1, kernels[1], gains[1], channels=upper)
    burst_end = case.write_all(burst, writes)
    for number in range(3):
        case.column(start, terrain.column(number + 20, full_counts()), frame=number == 0)
        start += 650
    hits = (40, 200)
    case.core_reset(burst + hits[0] * ACCESS + 5, 9)
    case.core_reset(burst + hits[1] * ACCESS + 11, 5)

    # Read back the writes around each reset and a sample of the rest;
    # then use every channel of page 1 after a swap
    edge = max(start, burst_end) + SETTLE
    around = set()
    for hit in hits:
        around |= set(range(hit - 12, hit + 12))
    around |= set(range(0, len(writes), 9))
    edge = case.read_all(edge, [writes[index][0] for index in sorted(around)])
    edge = case.read_all(edge, [kernel_address(0, channel, channel % 2) for channel in range(0, 128, 5)])
    edge += SETTLE
    case.write(edge, REG_PAGE, 1)
    start = edge + 300
    last = None
    for number in range(4):
        counts = full_counts() if number < 3 else random_counts(rng, 0.3)
        last = case.column(start, terrain.column(number + 30, counts), frame=number == 0)
        start += 700
    edge = flush_end(last, 0x1000) + MARGIN

    # Core reset at offsets into a kernel write, with a read queued right
    # behind it; the write must land and the read must return its word
    for offset in (0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 19, 22, 26, 31, 40):
        address = kernel_address(0, 11 + offset, offset % 2)
        case.write(edge, address, rng.randrange(1 << 24))
        case.read(edge + 1, kernel_address(0, 90 + offset % 30, 0))
        case.core_reset(edge + offset, 4 + offset % 5)
        edge += 340
        case.read(edge, address)
        case.read(edge + 1, gain_address(0, 11 + offset))
        edge += MARGIN

    # Core reset at offsets into a read, with another read right behind it
    for offset in (0, 2, 5, 9, 14, 20, 27):
        case.read(edge, kernel_address(1, 60 + offset, 1))
        case.read(edge + 1, gain_address(1, 60 + offset))
        case.core_reset(edge + offset, 4)
        edge += 420

    # Processing after all of that, with page 0 active again
    start = edge + MARGIN
    for number in range(3):
        last = case.column(start, terrain.column(number + 40, full_counts()), frame=number == 0)
        start += 700
    edge = flush_end(last, 0x1000) + MARGIN
    edge, _ = case.counters(edge)
    case.read(edge, REG_PAGE)
    case.end(edge + 300)
    _, values = case.save(folder)
    assert values[(release + 3, REG_PAGE)] == 0
    assert values[(drop_read, REG_DROP_RESET)] == dropped
    assert values[(edge, REG_PAGE)] == 0


# =============================================================================
# Configuration reset
# =============================================================================

def case_cfg_reset(folder):
    case = Case("cfg_reset", 1606)
    rng = case.random
    kernels = random_kernels(rng, 2.0)
    gains = random_gains(rng)
    spare = range(40, 72)
    edge = setup(case, SETUP, xtalk=0x30, bloom=0x08, exponent=30,
                 kernels=kernels, gains=gains, pulses=random_pulses(rng))
    edge = case.write_all(edge, table_writes(1, gains=gains, channels=spare))
    terrain = Terrain(rng)
    start = edge + SETTLE
    period = 1911

    # Beats spread over most of the period, so that input traffic runs
    # while no pass is in flight
    def column(start, number):
        returns = terrain.column(number, full_counts() if number % 2 == 0 else random_counts(rng, 0.7))
        gaps = spread(rng, beat_count(returns), 1300)
        return case.column(start, returns, frame=number == 0, gaps=gaps)

    starts = []
    for number in range(4):
        starts.append(start)
        column(start, number)
        start += period

    # Reset between passes while beats arrive: the passes after it use the
    # reset values, and an access comes in the first cycle after it
    reset = starts[-1] + 600
    case.config_reset(reset, 20)
    case.write(reset + 20, REG_OUT_EXPONENT, 29)
    for index, address in enumerate((REG_XTALK_WINDOW, REG_BLOOM_WINDOW, REG_FLUSH_TIME, REG_OUT_EXPONENT)):
        case.read(reset + 21 + index, address)
    case.read(reset + 200, pulse_address(0, 5))
    for number in range(4, 8):
        starts.append(start)
        column(start, number)
        start += period

    # Reset inside a pass, with every register back at its reset value
    case.write(starts[-1] + 600, REG_OUT_EXPONENT, 0x20)
    starts.append(start)
    column(start, 8)
    case.config_reset(start + 200, 14)
    start += period
    last = None
    for number in range(9, 11):
        starts.append(start)
        last = column(start, number)
        start += period

    # Resets at offsets into accesses once the stream has been flushed. ID
    # never changes and the gain words are rewritten with what they hold,
    # so every access that completes has one right answer.
    edge = flush_end(last, 0x1000) + MARGIN
    for offset in (0, 1, 2, 3, 4, 6, 8, 10, 13, 16, 20, 25, 30):
        channel = spare[offset]
        case.read(edge, REG_ID, FULL, ID_VALUE)
        case.write(edge + 1, gain_address(1, channel), gain_word(*gains[channel]))
        case.read(edge + 2, gain_address(1, channel + 1), FULL, gain_word(*gains[channel + 1]))
        length = 12 + offset % 4
        case.config_reset(edge + offset, length)
        release = edge + offset + length
        case.write(release, REG_XTALK_WINDOW, 0x100 + offset)
        case.read(release + 1, REG_XTALK_WINDOW)
        edge += 400
    edge = case.read_all(edge, [gain_address(1, channel) for channel in spare])

    # The core kept its counts through every configuration reset
    edge += MARGIN
    edge, reads = case.counters(edge)
    case.end(edge + 300)
    _, values = case.save(folder)
    assert values[(reset + 21, REG_XTALK_WINDOW)] == 0x10
    assert values[(reset + 24, REG_OUT_EXPONENT)] == 29
    assert values[(reads[REG_COLUMNS], REG_COLUMNS)] == 11


# =============================================================================
# Pages
# =============================================================================

def case_pages(folder):
    case = Case("pages", 1707)
    rng = case.random
    kernels = [random_kernels(rng, 2.0), random_kernels(rng, 2.0)]
    gains = [random_gains(rng), random_gains(rng)]
    pulses = [random_pulses(rng), random_pulses(rng)]
    edge = setup(case, SETUP, xtalk=0x40, bloom=0x20, exponent=31,
                 kernels=kernels[0], gains=gains[0], pulses=pulses[0])
    edge = setup(case, edge, kernels=kernels[1], gains=gains[1], pulses=pulses[1], page=1)
    terrain = Terrain(rng)
    start = edge + SETTLE
    period = 1400

    # Frames of three columns; column 12 is an empty frame start
    frames = {0, 3, 6, 9, 12, 15}
    starts = [start + period * number for number in range(19)]
    for number in range(19):
        if number == 12:
            returns = {}
        elif number in (4, 16):
            returns = terrain.column(number, random_counts(rng, 0.3))
        else:
            returns = terrain.column(number, full_counts())
        case.column(starts[number], returns, frame=number in frames)

    def trigger(number):
        return starts[number + 2]

    checks = []

    def page_read(edge, expect):
        case.read(edge, REG_PAGE)
        checks.append((edge, expect))

    # A request while frame 0 is processed takes effect at column 3
    page_read(trigger(0) + 150, 0)
    case.write(trigger(1) + 500, REG_PAGE, 1)
    page_read(trigger(1) + 700, 1)
    page_read(trigger(3) + 200, 2)

    # Writes to the inactive page 0 during the passes of frame 1 are never
    # seen there, and are used once page 0 is active again
    for number in (3, 4):
        writes = []
        for channel in rng.sample(range(128), 7):
            kernels[0][channel] = tuple(rng.randrange(0x400) for _ in range(4))
            gains[0][channel] = (rng.randint(2000, 7000), rng.randint(-100, 100))
            writes += table_writes(0, kernels[0], gains[0], channels=[channel])
        index = rng.randrange(32)
        pulses[0][index] = rng.randint(1000, 3000)
        writes.append((pulse_address(0, index), pulses[0][index]))
        case.write_all(trigger(number) + MARGIN, writes)

    # Two requests while one is pending give one swap, at column 6
    case.write(trigger(4) + 800, REG_PAGE, 1)
    case.write(trigger(5) + 600, REG_PAGE, 0x3)
    page_read(trigger(5) + 800, 3)
    page_read(trigger(6) + 300, 0)

    # A request during the pass of frame start 9 waits for column 12, which
    # has no returns; column 13 then uses page 1
    case.write(trigger(9) + 100, REG_PAGE, 1)
    page_read(trigger(9) + 300, 1)
    page_read(trigger(12) + 300, 2)

    # A write to the active page during a pass, well ahead of its channel
    channel = 110
    kernels[1][channel] = (0xFFF, 0x800, 0xFFF, 0x800)
    gains[1][channel] = (0xFFFF, 0)
    first = len(case.events)
    case.write_all(trigger(13) + 20, table_writes(1, kernels[1], gains[1], channels=[channel]))
    written = case.events[first:]

    # A request while frame start 15 arrives, before its pass
    case.write(starts[15] + 100, REG_PAGE, 1)
    page_read(trigger(15) + 300, 0)

    edge = flush_end(starts[-1] + 383, 0x1000) + MARGIN
    edge, _ = case.counters(edge)
    page_read(edge, 0)

    # Swap requests that meet the start of a pass, at offsets around it.
    # Every column starts a frame and both pages hold the same entries for
    # the one channel in use, so each request gives exactly one swap by the
    # next pass and no result depends on which pass takes it.
    lone, entry = 5, 3
    copies = table_writes(1, kernels[0], gains[0], channels=[lone])
    copies.append((pulse_address(1, entry), pulses[0][entry]))
    edge = case.write_all(edge + MARGIN, copies)
    start = edge + SETTLE
    offsets = range(-28, 4)
    for number in range(2 * len(offsets) + 2):
        returns = {lone: [Echo(2000 + 7 * number, 1500 + number, 8 * entry + number % 8, 0)]}
        case.column(start + MIN_PERIOD * number, returns, frame=True)
    requests = []
    active = 0
    for trial, offset in enumerate(offsets):
        begin = start + MIN_PERIOD * (2 * trial + 2) + 3
        case.write(begin + offset, REG_PAGE, 1)
        requests.append(case.events[-1])
        active ^= 1
        page_read(begin + MIN_PERIOD + 207, 2 * active)
    last = start + MIN_PERIOD * (2 * len(offsets) + 1)

    edge = flush_end(last, 0x1000) + MARGIN
    page_read(edge, 2 * active)
    case.end(edge + 300)
    outputs, values = case.save(folder)
    for at, expect in checks:
        assert values[(at, REG_PAGE)] == expect, (at, values[(at, REG_PAGE)], expect)

    # Moving those requests to the other side of the pass start changes
    # nothing
    pages = {key: value for key, value in values.items() if key[1] == REG_PAGE}
    for shift in (-12, 12):
        moved = case.changes(outputs, lambda event: (event[0], event[1] + shift) + event[2:]
                             if event in requests else event, pages)
        assert not moved, sorted(moved)

    # Without that write only channel 110 of columns 13 and 14 would change,
    # and column 13 has changes of its own
    beats = dict(outputs)
    first_beat = trigger(13) + 3 + LATENCY
    changed = case.changes(outputs, lambda event: None if event in written else event)
    assert any(edge < first_beat + PASS for edge in changed), sorted(changed)
    for edge in changed:
        assert first_beat <= edge < trigger(14) + 3 + LATENCY + PASS, edge
        assert unpack_output(beats[edge])["channel"] == channel, edge

    # Kernels that no lane uses are written throughout; clearing them
    # changes nothing
    def clear_unused(event):
        if event[0] != "W" or not REG_KERNEL <= event[2] < REG_KERNEL + 0x200:
            return event
        data = event[3]
        for kind in UNUSED:
            if kind // 2 == event[2] % 2:
                data &= ~(0xFFF << 12 * (kind % 2))
        return event[:3] + (data,)

    if UNUSED:
        assert not case.changes(outputs, clear_unused)


# =============================================================================
# Arithmetic limits
# =============================================================================

def spec_binary16(q, exponent):
    """Rounding as the specification lists its steps, kept apart from the model's code."""
    if q == 0:
        return 0
    p = q.bit_length() - 1
    if p <= 10:
        m = q << (10 - p)
    else:
        m = q >> (p - 10)
        rest = q - (m << (p - 10))
        half = 1 << (p - 11)
        if rest > half or (rest == half and m % 2 == 1):
            m += 1
        if m == 2048:
            m = 1024
            p += 1
    b = p - exponent + 15
    if b >= 31:
        return 0x7BFF
    if b <= 0:
        return 0
    return b * 1024 + m - 1024


def spec_reflectivity(intensity, corrected, gain, pulse, exponent):
    r2 = corrected * corrected
    gp = gain * pulse // 2048
    f = r2 * gp // 4096
    return spec_binary16(intensity * f, exponent)


def scale_item(rng, p, kind):
    """(intensity, gain, k) with Q = intensity x gain x 4^k, rc = 64 x 2^k, P = 1.0.

    Ties take an odd 12-bit intensity and a power-of-two gain, so the one
    discarded bit of the intensity decides; a carry takes 4095."""
    for _ in range(4000):
        k = rng.randrange(10)
        rest = p - 2 * k
        if rest < 0:
            continue
        if kind in ("tie_even", "tie_odd", "carry"):
            power = rest - 11
            if not 0 <= power <= 15:
                continue
            if kind == "carry":
                intensity = 4095
            else:
                intensity = 2049 + 4 * rng.randrange(511) + (2 if kind == "tie_odd" else 0)
            return intensity, 1 << power, k
        intensity = rng.randint(1, 4095)
        low = -(-(1 << rest) // intensity)
        high = min(((2 << rest) - 1) // intensity, 0xFFFF)
        if low <= high:
            return intensity, rng.randint(low, high), k
    return None


def scale_items(rng, exponent):
    bias = exponent - 15
    targets = {12, 20, 30, 40} | {p for p in (bias - 1, bias, bias + 1, bias + 2, bias + 29, bias + 30, bias + 31)
                                 if 0 <= p <= 44}
    items = []
    for p in sorted(targets):
        for kind in ("tie_even", "tie_odd", "carry", "other", "other"):
            item = scale_item(rng, p, kind)
            if item:
                items.append(item)
    for p in range(11):
        items.append(scale_item(rng, p, "other"))
    return [item for item in items if item]


class Experiments:
    """Returns of one column whose results are checked one by one against the rounding rules."""

    def __init__(self):
        self.gains = {}
        self.returns = {}

    def add(self, channel, intensity, raw, pulse_index, gain=None, offset=0):
        if channel not in self.gains:
            self.gains[channel] = (gain, offset)
        width = 8 * pulse_index + channel % 8
        self.returns.setdefault(channel, []).append(Echo(raw, intensity, width, 0))


def scale_column(rng, exponent):
    experiments = Experiments()
    channel = 0
    for intensity, gain, k in scale_items(rng, exponent)[:96]:
        experiments.add(channel, intensity, 64 << k, 0, gain)
        channel += 1

    # Largest product, offset clamps, zero factors
    limits = (
        (4095, 0xFFFF, 31, 0xFFFF, 0),
        (4095, 0xFFFF, 31, 0xFFFF, 0x7FFF),
        (4095, 0xC000, 31, 0xFFFF, 0x7FFF),
        (4095, 0xFFF0, 31, 0xFFFF, 0x000F),
        (4095, 0x7000, 31, 0xFFFF, -0x8000),
        (3000, 0x0100, 0, 4096, -0x0100),
        (3000, 0x0000, 0, 4096, 0),
        (1, 0xFFFF, 1, 0xFFFF, 0),
        (0, 5000, 0, 4096, 0),
        (4095, 0xFFFF, 0, 0xFFFF, 0),
        (2047, 0xFFFF, 31, 0x8000, 0),
    )
    for intensity, raw, pulse_index, gain, offset in limits:
        experiments.add(channel, intensity, raw, pulse_index, gain, offset)
        channel += 1

    # Three echoes of one channel share its gain and offset but not the
    # pulse-width entry
    while channel < 128:
        gain = rng.randint(1, 0xFFFF)
        offset = rng.randint(-2000, 2000)
        for _ in range(3):
            experiments.add(channel, rng.randint(0, 4095), rng.randint(0, 0xFFFF), rng.randrange(32), gain, offset)
        channel += 1
    return experiments


# Lanes as (column offset, channel offset, kernel index), from the general
# rule of the neighbor table, and the positions one step past the reach,
# which never count
LANES = tuple([(0, side * distance, 0 if distance == 1 else 1)
               for distance in range(1, REACH + 1) for side in (-1, 1)]
              + [(column, offset, 2 if offset == 0 else 3)
                 for column in (-1, 1) for offset in range(1 - REACH, REACH)])
LANE_KERNEL = {(column, offset): kernel for column, offset, kernel in LANES}
BEYOND      = ((0, -REACH - 1), (0, REACH + 1), (-1, -REACH), (-1, REACH), (1, -REACH), (1, REACH))
UNUSED      = tuple(sorted({0, 1, 2, 3} - set(LANE_KERNEL.values())))
SAME        = tuple(offset for column, offset, _ in LANES if column == 0)
SIDE        = tuple(range(1 - REACH, REACH))
SPACING     = 2 * REACH + 3
LANE_SUM    = 3 * 4095

Target = namedtuple("Target", "recipe echo correction kind")


class Cluster:
    """Columns k - 1, k and k + 1, with the correction and class that each target of column k must get."""

    def __init__(self):
        self.columns = ({}, {}, {})
        self.kernels = {}
        self.targets = {}

    def put(self, column, channel, *echoes):
        if not 0 <= channel < 128:
            return False
        slot = self.columns[column + 1].setdefault(channel, [])
        slot.extend(echoes)
        assert len(slot) <= 3, (column, channel)
        return True

    def target(self, recipe, centre, own, kernel, counted, blooms):
        """counted: (column, offset, intensity) in the crosstalk window; blooms: positions of blooming echoes."""
        self.put(0, centre, own)
        self.kernels[centre] = tuple(kernel)
        total = sum(intensity * kernel[LANE_KERNEL[column, offset]]
                    for column, offset, intensity in counted if (column, offset) in LANE_KERNEL)
        correction = total // 4096
        if own.saturated:
            kind = 3
        elif any(position in LANE_KERNEL for position in blooms):
            kind = 2
        else:
            kind = int(correction > 0)
        self.targets[centre] = Target(recipe, own, correction, kind)

    def layout(self):
        return [{channel: column[channel] for channel in sorted(column)} for column in self.columns]


def crosstalk_columns(rng, xtalk, bloom):
    """Clusters of neighbor echoes around targets of column k, one recipe each."""
    cluster = Cluster()
    recipes = ("zero", "single_truncation", "below_one", "bloom_only", "bloom_and_correction",
               "saturated_target", "window_edges", "own_channel", "adjacent", "multi_echo",
               "full", "kernel_zero", "beyond_reach", "plain")
    centres = list(range(0, 128 - SPACING, SPACING)) + [127]
    wide = xtalk >= 0xFFFF

    for index, centre in enumerate(centres):
        recipe = recipes[index % len(recipes)]
        base = 1000 + 400 * index
        kernel = [rng.randrange(1, 0x800) for _ in range(4)]
        inside = rng.randint(0, 300) if wide else rng.randint(0, xtalk)
        counted = []
        blooms = []

        def echo(delta, intensity, saturated=0):
            return Echo(max(0, base + delta), intensity, rng.randrange(256), saturated)

        def near(column, offset, delta, intensity, saturated=0, window=True, blooming=False):
            if cluster.put(column, centre + offset, echo(delta, intensity, saturated)):
                if window:
                    counted.append((column, offset, intensity))
                if blooming:
                    blooms.append((column, offset))

        own = echo(0, rng.randint(1500, 4000))
        if recipe == "zero":
            kernel = [0xFFF] * 4
            own = echo(0, 300)
            for offset in SAME:
                near(0, offset, inside, 4095)
        elif recipe == "single_truncation":
            kernel = [1, 0, 0, 0]
            near(0, -1, inside, 4095)
            near(0, 1, -inside, 4095)
        elif recipe == "below_one":
            kernel = [1, 0, 0, 0]
            near(0, -1, inside, 4095)
        elif recipe == "bloom_only":
            delta = 50 if wide else bloom
            near(0, REACH, delta, 4095, 1, window=delta <= xtalk, blooming=True)
        elif recipe == "bloom_and_correction":
            delta = 40 if wide else bloom
            near(0, 1, inside, 2000)
            near(1, 0, -delta, 4095, 1, window=delta <= xtalk, blooming=True)
        elif recipe == "saturated_target":
            own = Echo(base, 4095, 7, 1)
            near(0, -1, inside, 3000, 1, blooming=inside <= bloom)
        elif recipe == "window_edges":
            near(0, -1, 9 if wide else xtalk, 1000)
            near(0, 1, 3 if wide else -(xtalk + 1), 1000, window=wide)
            delta = 7 if wide else bloom + 1
            near(-1, 0, delta, 4095, 1, window=delta <= xtalk, blooming=wide)
        elif recipe == "own_channel":
            cluster.put(0, centre, own, Echo(base, 4095, 3, 1))
        elif recipe == "adjacent":
            for offset in SIDE:
                near(-1, offset, -inside, 1500 - 100 * offset)
                near(1, offset, inside, 2500 + 100 * offset)
        elif recipe == "multi_echo":
            near(0, REACH, -inside, 1200)
            near(0, REACH, inside, 800)
            near(0, REACH, 5000, 4000, window=wide)
        elif recipe == "full":
            kernel = [0xFFF] * 4
            for column, offset, _ in LANES:
                for _ in range(3):
                    near(column, offset, 0, 4095)
        elif recipe == "kernel_zero":
            kernel = [0, 0, 0, 0]
            near(0, -REACH, inside, 4095)
            near(1, 0, inside, 4095)
        elif recipe == "beyond_reach":
            kernel = [0xFFF] * 4
            for column, offset in BEYOND:
                near(column, offset, 0, 4095, 1, blooming=True)

        if recipe == "own_channel":
            cluster.kernels[centre] = tuple(kernel)
            cluster.targets[centre] = Target(recipe, own, 0, 0)
        else:
            cluster.target(recipe, centre, own, kernel, counted, blooms)
    return cluster


def lane_edge_kernel(bit):
    """Smallest kernel whose product with a full lane sum reaches 2^bit."""
    return -(-(1 << bit) // LANE_SUM)


def lane_recipes():
    """Echo sums by position with their saturated flag, and the four kernels."""
    recipes = []

    # Every lane full at the largest kernel, and at kernels that take its
    # product just below and just past 2^23, 2^24 and 2^25
    for column, offset, kind in LANES:
        for value in [0xFFF] + [lane_edge_kernel(bit) + step for bit in (23, 24, 25) for step in (-1, 0)]:
            kernel = [0] * 4
            kernel[kind] = value
            recipes.append(({(column, offset): (LANE_SUM, 0)}, tuple(kernel)))

    # Lane sums that take the total of all products just past each power of
    # two from 2^26 up with every kernel at its maximum, then every lane full
    top = len(LANES) * LANE_SUM * 0xFFF
    for bit in range(26, top.bit_length()):
        total = -(-(1 << bit) // 0xFFF)
        sums = {}
        for column, offset, _ in LANES:
            sums[column, offset] = (min(LANE_SUM, total), 0)
            total -= sums[column, offset][0]
            if not total:
                break
        recipes.append((sums, (0xFFF,) * 4))
    recipes.append(({(column, offset): (LANE_SUM, 0) for column, offset, _ in LANES}, (0xFFF,) * 4))

    # Saturated echoes one step past the reach with every kernel at its
    # maximum; then, where some kernels have no lane, every lane full with
    # small kernels and the unused ones at their maximum
    beyond = {position: (LANE_SUM, 1) for position in BEYOND}
    recipes.append((beyond, (0xFFF,) * 4))
    if UNUSED:
        kernel = [100, 61, 37, 23]
        for kind in UNUSED:
            kernel[kind] = 0xFFF
        sums = dict(beyond)
        sums.update({(column, offset): (LANE_SUM, 0) for column, offset, _ in LANES})
        recipes.append((sums, tuple(kernel)))
    return recipes


def lane_columns(rng, recipes):
    """Columns k - 1, k and k + 1 with one target of full intensity per recipe."""
    cluster = Cluster()
    for index, (sums, kernel) in enumerate(recipes):
        centre = REACH + 1 + SPACING * index
        assert centre + REACH + 1 < 128
        base = 1500 + 300 * index
        counted = []
        blooms = []
        for (column, offset), (total, saturated) in sums.items():
            intensities = []
            while total:
                intensities.append(min(4095, total))
                total -= intensities[-1]
            delta = 0 if saturated else rng.randint(-40, 40)
            cluster.put(column, centre + offset,
                        *[Echo(base + delta, value, rng.randrange(256), saturated) for value in intensities])
            counted += [(column, offset, value) for value in intensities]
            if saturated:
                blooms.append((column, offset))
        cluster.target("lane", centre, Echo(base, 4095, rng.randrange(8), 0), kernel, counted, blooms)
    return cluster


def lane_groups(recipes):
    size = (128 - 2 * (REACH + 1)) // SPACING + 1
    return [recipes[first:first + size] for first in range(0, len(recipes), size)]


def case_arith(folder):
    case = Case("arith", 1808, noise=False)
    rng = case.random
    pulses = random_pulses(rng)
    pulses[0] = 2048
    pulses[1] = 1
    pulses[31] = 0xFFF
    base_kernels = [(0, 0, 0, 0)] * 128
    base_gains = [(4096, 0)] * 128
    # The flush time outlasts the register phases between columns; it is
    # cut to the minimum once the last column is in
    edge = setup(case, SETUP, xtalk=0, bloom=0, exponent=32, flush=60000,
                 kernels=base_kernels, gains=base_gains, pulses=pulses)

    # Scale columns, each between two empty columns, so that with zero
    # kernels no return has a neighbor; then crosstalk clusters at four
    # pairs of windows, and the lanes one by one. Each entry: kind,
    # register writes for its pass, its returns.
    plan = [("empty", [], {})]
    for exponent in (32, 0, 20, 47, 62, 63):
        experiments = scale_column(rng, exponent)
        writes = [(REG_OUT_EXPONENT, exponent)]
        writes += [(gain_address(0, channel), gain_word(*value)) for channel, value in sorted(experiments.gains.items())]
        plan.append(("scale", writes, experiments))
        plan.append(("empty", [], {}))

    # Cluster targets use a unit gain and offset, so that their results
    # follow from the correction alone. Cluster writes also change the
    # windows for the two neighbor passes.
    clusters = {}
    groups = [(crosstalk_columns(rng, xtalk, bloom), xtalk, bloom)
              for xtalk, bloom in ((40, 20), (20, 60), (0, 0), (0xFFFF, 0xFFFF))]
    groups += [(lane_columns(rng, recipes), 64, 0) for recipes in lane_groups(lane_recipes())]
    for cluster, xtalk, bloom in groups:
        columns = cluster.layout()
        unit = {centre: (4096, 0) for centre in cluster.kernels}
        writes = [(REG_XTALK_WINDOW, xtalk), (REG_BLOOM_WINDOW, bloom), (REG_OUT_EXPONENT, 24)]
        writes += table_writes(0, cluster.kernels, unit, channels=sorted(cluster.kernels))
        plan.append(("neighbor", [], columns[0]))
        clusters[len(plan)] = cluster
        plan.append(("cluster", writes, columns[1]))
        plan.append(("neighbor", [], columns[2]))
        plan.append(("empty", [], {}))
    plan += [("empty", [], {}), ("empty", [], {})]

    # Column n + 2 starts the pass of column n, so column n's writes go in
    # before that start and after the pass that the previous start began
    starts = []
    previous = edge + SETTLE - 800
    for number, (kind, _, content) in enumerate(plan):
        writes = plan[number - 2][1] if number >= 2 else []
        begin = previous + PASS_TAIL + MARGIN
        finish = case.write_all(begin, writes)
        here = max(previous + 800, finish + 2 * MARGIN)
        starts.append(here)
        case.column(here, content.returns if kind == "scale" else content)
        previous = here

    case.write(starts[-1] + MARGIN, REG_FLUSH_TIME, 0x10)
    edge = flush_end(starts[-1], MIN_PERIOD) + MARGIN
    edge, _ = case.counters(edge)
    case.end(edge + 300)
    outputs, _ = case.save(folder)

    # The model has to agree with the rounding written out above
    passes = {starts[number + 2] + 3: number for number in range(len(plan) - 2)}
    produced = {}
    for at, data in outputs:
        fields = unpack_output(data)
        number = passes[at - LATENCY - 3 * fields["channel"] - fields["echo"]]
        produced[(number, fields["channel"], fields["echo"])] = fields
    checked = 0
    for number, (kind, writes, experiments) in enumerate(plan):
        if kind != "scale":
            continue
        exponent = writes[0][1]
        for channel, echoes in experiments.returns.items():
            gain, offset = experiments.gains[channel]
            for echo, item in enumerate(echoes):
                corrected = max(0, min(0xFFFF, item.range + offset))
                expected = spec_reflectivity(item.intensity, corrected, gain, pulses[item.width >> 3], exponent)
                fields = produced[(number, channel, echo)]
                assert fields["range"] == corrected, (number, channel, echo)
                assert fields["reflectivity"] == expected, (number, channel, echo, fields, hex(expected))
                assert fields["class"] == 0
                checked += 1
    assert checked > 600, checked

    # Every cluster target gets the correction and class of its recipe
    recipes = set()
    for number, cluster in clusters.items():
        for channel, target in cluster.targets.items():
            own = target.echo
            corrected = max(0, own.intensity - target.correction)
            expected = spec_reflectivity(corrected, own.range, 4096, pulses[own.width >> 3], 24)
            fields = produced[(number, channel, 0)]
            assert fields["class"] == target.kind, (number, channel, target, fields)
            assert fields["reflectivity"] == expected, (number, channel, target, fields, hex(expected))
            recipes.add((target.recipe, target.kind))

    # Each recipe shows its effect at least once
    for recipe, kind in (("zero", 1), ("single_truncation", 1), ("below_one", 0), ("bloom_only", 2),
                         ("bloom_and_correction", 2), ("saturated_target", 3), ("window_edges", 1),
                         ("window_edges", 2), ("own_channel", 0), ("adjacent", 1), ("multi_echo", 1),
                         ("full", 1), ("kernel_zero", 0), ("beyond_reach", 0), ("lane", 1), ("lane", 0)):
        assert (recipe, kind) in recipes, (recipe, kind)
    lanes_at_max = [target for cluster in clusters.values() for target in cluster.targets.values()
                    if target.recipe == "lane" and target.correction >= 4095]
    lanes_partial = [target for cluster in clusters.values() for target in cluster.targets.values()
                     if target.recipe == "lane" and 0 < target.correction < 4095]
    assert lanes_at_max and len(lanes_partial) >= 3 * len(LANES), (len(lanes_at_max), len(lanes_partial))


# =============================================================================
# Beat checks, counters and the register map
# =============================================================================

def case_protocol(folder):
    case = Case("protocol", 1909)
    rng = case.random
    edge = setup(case, SETUP, kernels=random_kernels(rng), gains=random_gains(rng), flush=3000)
    edge = case.write_all(edge, [(kernel_address(1, 127, 1), 0x00555AAA), (gain_address(1, 127), 0x7FFF8000)])
    terrain = Terrain(rng)
    start = edge + SETTLE
    dropped = 0
    early = 0

    def beat(channel, echo, start_flag=False, frame=False, no_return=False):
        return pack_beat(terrain.range(0, channel) + 20 * echo, rng.randint(100, 4000), rng.randrange(256),
                         0, channel, echo, start_flag, frame, no_return) | rng.getrandbits(15) << 49

    # Nothing open yet
    case.beat(start, beat(3, 0))
    dropped += 1

    # One column with every kind of broken order inside it; 1 marks a drop
    first = start + 10
    edge = first
    for data, bad in (
        (beat(0, 0, True, True), 0), (beat(0, 1), 0), (beat(0, 3), 1), (beat(0, 2), 0),
        (beat(1, 1), 1), (beat(1, 0), 0), (beat(1, 0), 1), (beat(1, 2), 1), (beat(1, 1), 0),
        (beat(0, 0), 1), (beat(2, 0) | 1 << 48, 1), (beat(2, 0), 0), (beat(4, 0), 0),
        (beat(4, 2), 1), (beat(3, 0), 1), (beat(6, 1), 1), (beat(6, 0), 0), (beat(6, 1), 0),
        (beat(6, 2), 0), (beat(6, 3), 1), (beat(7, 0), 0), (beat(127, 0), 0), (beat(127, 1), 0),
        (beat(126, 0), 1), (beat(127, 0), 1),
    ):
        case.beat(edge, data)
        dropped += bad
        edge += rng.choice((1, 1, 2, 5))

    # A column start with echo 1 is dropped and leaves the column open, so a
    # lower channel after it breaks the order
    case.beat(first + 200, beat(9, 1, True))
    case.beat(first + 210, beat(11, 0))
    dropped += 2

    # A no-return start with echo 3 is dropped; with echo 2 it opens a
    # column, whose next beat must be echo 0
    case.beat(first + 420, beat(50, 3, True, no_return=True))
    dropped += 1
    second = first + 421
    case.beat(second, beat(50, 2, True, no_return=True))
    case.beat(second + 1, beat(12, 1))
    case.beat(second + 2, beat(12, 0))
    case.beat(second + 3, beat(12, 1))
    case.beat(second + 4, beat(13, 0) | 1 << 48)
    dropped += 2

    # Early starts close the open column and count once each; beats up to
    # the next accepted start are dropped. A start exactly at the minimum
    # period is accepted.
    case.beat(second + 100, beat(20, 0, True))
    case.beat(second + 101, beat(21, 0))
    case.beat(second + MIN_PERIOD - 1, beat(22, 0, True))
    early += 2
    dropped += 1
    third = second + MIN_PERIOD
    case.column(third, terrain.column(2, full_counts()))
    fourth = third + MIN_PERIOD
    case.column(fourth, terrain.column(3, random_counts(rng, 0.5)), frame=True)
    fifth = fourth + 900
    case.column(fifth, terrain.column(4, full_counts()))
    case.beat(fifth + 400, beat(30, 0, True))
    case.beat(fifth + 401, beat(31, 0))
    early += 1
    dropped += 1
    sixth = fifth + 1000
    last = case.column(sixth, terrain.column(5, random_counts(rng, 0.2)))

    # Counters, then a clear of each one
    edge, reads = case.counters(flush_end(last, 3000) + MARGIN)
    for address in COUNTER_REGISTERS:
        case.write(edge, address, rng.getrandbits(32))
        case.read(edge + 1, address, COUNTER, 0)
        edge += MARGIN

    # Register map: read-only words, unmapped addresses, field widths and
    # no aliasing into the tables
    case.read(edge, REG_ID, FULL, ID_VALUE)
    case.write(edge + 1, REG_ID, 0)
    case.read(edge + 2, REG_ID, FULL, ID_VALUE)
    case.write(edge + 3, REG_STATUS, FULL)
    case.read(edge + 4, REG_STATUS, 0xF, 0)
    case.write(edge + 5, REG_WBUF_PEAK, FULL)
    case.read(edge + 6, REG_WBUF_PEAK, FULL)
    edge += 8 * ACCESS
    for address in (0x007, 0x00F, 0x019, 0x01F, 0x020, 0x0FF, 0x140, 0x1FF, 0x300, 0x3FF,
                    0x600, 0x7FF, 0x800, 0xA00, 0xC00, 0xFFF):
        case.write(edge, address, rng.getrandbits(32))
        case.read(edge + 1, address, FULL, 0)
        edge += 2 * ACCESS
    edge = case.read_all(edge, [kernel_address(0, 0, 0), kernel_address(1, 127, 1), gain_address(0, 0),
                                gain_address(1, 127), pulse_address(0, 0), pulse_address(1, 31)])
    for address, value in ((REG_XTALK_WINDOW, FULL), (REG_BLOOM_WINDOW, 0xFFFF0000), (REG_FLUSH_TIME, FULL),
                           (REG_OUT_EXPONENT, FULL), (REG_XTALK_WINDOW, 0x1234), (REG_BLOOM_WINDOW, 0xA5A5),
                           (REG_FLUSH_TIME, 0xABCDE), (REG_OUT_EXPONENT, 0x15), (REG_FLUSH_TIME, 3000),
                           (pulse_address(0, 7), FULL), (pulse_address(1, 8), 0x5A5)):
        case.write(edge, address, value)
        case.read(edge + 1, address)
        edge += 2 * ACCESS
    case.write(edge, kernel_address(1, 64, 1), 0xFF123456)
    case.read(edge + 1, kernel_address(1, 64, 1))
    case.write(edge + 2, gain_address(1, 5), 0x8001FFFF)
    case.read(edge + 3, gain_address(1, 5))
    edge += 4 * ACCESS + MARGIN

    # Column-open flag, then traffic counted from zero again
    start = edge + MARGIN
    case.beat(start, beat(0, 0, True, True))
    status = start + 50
    case.read(status, REG_STATUS)
    case.column(start + 500, terrain.column(6, full_counts()))
    last = case.column(start + 500 + MIN_PERIOD, terrain.column(7, full_counts()))
    edge, final = case.counters(flush_end(last, 3000) + MARGIN)
    case.end(edge + 300)
    _, values = case.save(folder)
    assert values[(reads[REG_DROP_PROTOCOL], REG_DROP_PROTOCOL)] == dropped
    assert values[(reads[REG_EARLY_COLUMNS], REG_EARLY_COLUMNS)] == early
    assert values[(status, REG_STATUS)] == 0x8
    assert values[(final[REG_COLUMNS], REG_COLUMNS)] == 3


# =============================================================================
# Long random runs
# =============================================================================

class PageTracker:
    """Active page and pending swap, following the passes as columns arrive."""

    def __init__(self):
        self.held = []
        self.active = 0
        self.pending = False

    def start(self, frame):
        if len(self.held) == 2:
            self.process(self.held.pop(0))
        self.held.append(frame)

    def process(self, frame):
        if frame and self.pending:
            self.active ^= 1
            self.pending = False

    def flush(self):
        for frame in self.held:
            self.process(frame)
        self.held = []

    def reset(self):
        self.__init__()


def case_random(folder, name, seed, hostile):
    case = Case(name, seed)
    rng = case.random
    kernels = [random_kernels(rng, 3.0), random_kernels(rng, 3.0)]
    gains = [random_gains(rng), random_gains(rng)]
    flush_time = 2600
    edge = setup(case, SETUP, xtalk=rng.randint(8, 90), bloom=rng.randint(4, 60), exponent=rng.randint(26, 34),
                 flush=flush_time, kernels=kernels[0], gains=gains[0], pulses=random_pulses(rng))
    edge = setup(case, edge, kernels=kernels[1], gains=gains[1], pulses=random_pulses(rng), page=1)
    terrain = Terrain(rng, base=rng.randint(800, 3000), swing=rng.randint(200, 1500))
    pages = PageTracker()
    start = edge + SETTLE
    last = None

    for number in range(56):
        period = rng.choice((MIN_PERIOD, MIN_PERIOD, rng.randint(MIN_PERIOD, 900), rng.randint(900, 2300)))
        occupancy = rng.choice((0.0, 0.05, 0.3, 0.7, 1.0, 1.0))
        counts = full_counts() if occupancy == 1.0 else random_counts(rng, occupancy, (3, 2, 2))
        returns = terrain.column(number, counts)
        frame = rng.random() < 0.25
        words = case.words(returns, frame)

        # Illegal beats inside the column: echo 3, a no-return flag without
        # column start, or a repeat of an earlier beat
        if hostile and len(words) > 4 and rng.random() < 0.3:
            position = rng.randrange(2, len(words))
            words.insert(position, rng.choice((words[position] | 3 << 44, words[position] | 1 << 48,
                                               words[position - 2])))
        budget = max(0, min(period - len(words) - 30, rng.choice((0, 50, 400))))
        last = case.send(start, words, spread(rng, len(words), budget))
        assert last < start + period
        pages.start(frame)
        next_start = start + period

        # Register traffic between passes: the inactive page's tables, the
        # windows and exponent, or a swap request
        quiet = start + PASS_TAIL + MARGIN
        room = (next_start - 2 * MARGIN - quiet) // ACCESS
        choice = rng.random()
        wrote = False
        if choice < 0.3 and room > 3 and not pages.pending:
            spare = 1 - pages.active
            writes = []
            for channel in rng.sample(range(128), 4):
                kernels[spare][channel] = tuple(rng.randrange(0x600) for _ in range(4))
                gains[spare][channel] = (rng.randint(2000, 8000), rng.randint(-200, 200))
                writes += table_writes(spare, kernels[spare], gains[spare], channels=[channel])
            writes.append((rng.choice((REG_XTALK_WINDOW, REG_BLOOM_WINDOW)), rng.randint(0, 120)))
            writes.append((REG_OUT_EXPONENT, rng.randint(25, 35)))
            case.write_all(quiet, writes[-room:])
            wrote = True
        elif choice < 0.45 and room > 1 and not pages.pending:
            case.write(quiet, REG_PAGE, 1)
            pages.pending = True
            wrote = True

        # Quiet time that flushes, with counters read in it, and in the
        # hostile run a core reset there or in mid-traffic
        if rng.random() < 0.1:
            edge = flush_end(last, flush_time) + MARGIN
            pages.flush()
            for address in rng.sample(COUNTER_REGISTERS, 3):
                case.read(edge, address)
                edge += MARGIN
            if hostile and rng.random() < 0.5:
                case.core_reset(edge, rng.randint(4, 40))
                pages.reset()
                edge += SCRUB_END + 50
            next_start = max(next_start, edge + MARGIN)
        elif hostile and not wrote and rng.random() < 0.12:
            at = start + rng.randint(0, period - 10)
            case.core_reset(at, rng.randint(4, 12))
            pages.reset()
            next_start = max(next_start, at + 12 + SCRUB_END + 30)
        start = next_start

    edge = flush_end(last, flush_time) + MARGIN
    edge, _ = case.counters(edge)
    case.end(edge + 300)
    case.save(folder)


# =============================================================================
# Long idle behind the input clock gate
# =============================================================================

# Edges with nothing left to do before the column that ends an idle stretch.
# The gate check wants the enable low for 1000 edges before that beat, or
# before the swap request that comes just ahead of it.
IDLE_CLOSED = 3000
SWAP_CLOSED = 2000
SHORT_CLOSED = 300

# Stim edges from each swap request to the first beat of its column. The
# write reaches the core 6 to 9 edges after its stim edge, with the phase of
# cfg_clk, so these leads put the beat from a few edges before the write to a
# few after it. The gate check reports which trial has the beat in the cycle
# after the write.
SWAP_LEADS = (6, 7, 8, 9, 10, 11, 12)


def settled(last, flush_time):
    """Edge by which the flush of the held columns and its last pass have ended."""
    return flush_end(last, flush_time) + 3 + LATENCY


class ResetWatch(model.Model):
    """The model, noting its write buffer and held columns at each core reset."""

    def _power_up(self):
        super()._power_up()
        self.at_resets = []

    def _reset_core(self, release):
        if hasattr(self, "at_resets") and hasattr(self, "buffer"):
            self.at_resets.append((len(self.buffer) + (self.pending_store is not None), len(self.columns)))
        super()._reset_core(release)


def case_long_idle(folder, name="long_idle", closed=IDLE_CLOSED):
    case = Case(name, 1808)
    rng = case.random
    flush_time = MIN_PERIOD
    kernels = [random_kernels(rng, 2.0), random_kernels(rng, 2.0)]
    gains = [random_gains(rng), random_gains(rng)]
    low = range(32)
    edge = setup(case, SETUP, flush=flush_time, kernels=kernels[0], gains=gains[0])
    edge = case.write_all(edge, table_writes(1, kernels[1], gains[1], channels=low))
    terrain = Terrain(rng)
    number = 0

    def column(start, counts, frame=False, gaps=None):
        nonlocal number
        returns = terrain.column(number, counts)
        number += 1
        return case.column(start, returns, frame=frame, gaps=gaps)

    # One column, then idle until its flush and the flush's last pass have
    # ended, and IDLE_CLOSED edges more. The next column's first beat comes
    # in the first cycle after, with a gap behind it so that a stale quiet
    # count would flush at once, and the column after it comes at exactly
    # the minimum period.
    last = column(edge + SETTLE, full_counts(), frame=True)
    first = settled(last, flush_time) + closed
    gaps = [0, 2] + [0] * 382
    column(first, full_counts(), frame=True, gaps=gaps)
    last = column(first + MIN_PERIOD, full_counts())
    idle_columns = [first]

    # Swap requests after idle, each followed by a column whose first beat
    # falls near the edge at which the request is written. The frame-start
    # flag goes on that column, or on the one after it.
    page_checks = []
    active = 0
    for trial, lead in enumerate(SWAP_LEADS):
        first = settled(last, flush_time) + SWAP_CLOSED
        case.write(first - lead, REG_PAGE, 1)
        on_first = trial % 2 == 0
        column(first, full_counts(low), frame=on_first, gaps=[0, 2] + [0] * 94)
        column(first + MIN_PERIOD, full_counts(low), frame=not on_first)
        last = column(first + 2 * MIN_PERIOD, random_counts(rng, 0.7, channels=low))
        case.read(first + 150, REG_PAGE)
        page_checks.append((first + 150, 1 | active << 1))
        active ^= 1
        idle_columns.append(first)
        done = settled(last, flush_time) + MARGIN
        case.read(done, REG_PAGE)
        page_checks.append((done, active << 1))
    assert active == 1
    idle = settled(last, flush_time)
    _, before = case.counters(idle + 2 * MARGIN)

    # Core reset while a pass runs and a one-bank column fills the write
    # buffer, with three columns held. Page 1 is active, so the column
    # processed before the reset keeps to its channels; the two after it are
    # lost. The next column comes at the first edge that takes beats.
    start = idle + SWAP_CLOSED
    column(start, full_counts(low), frame=True)
    column(start + MIN_PERIOD, full_counts())
    crowded = start + 2 * MIN_PERIOD
    column(crowded, crowded_counts(rng, 1, 200, 0))
    assertion = crowded + 30
    case.core_reset(assertion, 6)
    release = assertion + 6
    case.read(release, REG_PAGE)
    page_checks.append((release, 0))
    start = release + SCRUB_END
    column(start, full_counts(), frame=True)
    column(start + MIN_PERIOD, full_counts())

    # Configuration reset from inside the next one-bank column to the
    # minimum period, while that column's pass runs; the column after it
    # comes in the first cycle after the reset ends. The configuration
    # registers already hold their reset values but for the flush time.
    crowded = start + 2 * MIN_PERIOD
    column(crowded, crowded_counts(rng, 2, 200, 0))
    cfg_start = crowded + 30
    cfg_length = MIN_PERIOD - 1 - 30
    case.config_reset(cfg_start, cfg_length)
    after = cfg_start + cfg_length + 1
    assert after == crowded + MIN_PERIOD
    case.read(after, REG_FLUSH_TIME)
    column(after, full_counts())
    last = column(after + MIN_PERIOD, full_counts())

    edge = settled(last, model.RESET_FLUSH_TIME) + MARGIN
    edge, reads = case.counters(edge)
    case.end(edge + 300)
    outputs, values = case.save(folder)
    for at, expect in page_checks:
        assert values[(at, REG_PAGE)] == expect, (at, values[(at, REG_PAGE)], expect)
    assert values[(after, REG_FLUSH_TIME)] == model.RESET_FLUSH_TIME
    for counts in (before, reads):
        assert values[(counts[REG_DROP_PROTOCOL], REG_DROP_PROTOCOL)] == 0
        assert values[(counts[REG_EARLY_COLUMNS], REG_EARLY_COLUMNS)] == 0
    scrubbed = sum(1 for event in case.events if event[0] == "B" and release + 2 <= event[1] < start)
    assert scrubbed and values[(reads[REG_DROP_RESET], REG_DROP_RESET)] == scrubbed

    # Every column after idle leaves whole
    starts = [at for at, data in outputs if unpack_output(data)["column_start"]]
    for begin in idle_columns:
        first_out = min(at for at in starts if at > begin)
        count = sum(1 for at, _ in outputs if first_out <= at < min([at for at in starts if at > first_out] + [1 << 40]))
        assert count in (384, 96), (begin, count)

    # The buffer holds words and three columns are held when the core reset comes
    watch = ResetWatch(reach=REACH)
    watch.run(sorted(case.events, key=lambda event: event[1]))
    words, held = watch.at_resets[-1]
    assert words >= 8 and held >= 3, (words, held)


# =============================================================================
# Main
# =============================================================================

CASES = {
    "workload":   case_workload,
    "sparse":     case_sparse,
    "echoes":     case_echoes,
    "quiet":      case_quiet,
    "core_reset": case_core_reset,
    "cfg_reset":  case_cfg_reset,
    "pages":      case_pages,
    "arith":      case_arith,
    "protocol":   case_protocol,
    "random_a":   lambda folder: case_random(folder, "random_a", 2101, False),
    "random_b":   lambda folder: case_random(folder, "random_b", 2202, True),
    "long_idle":  case_long_idle,
    "short_idle": lambda folder: case_long_idle(folder, "short_idle", SHORT_CLOSED),
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write tests/cases/NAME.stim and NAME.exp from the model.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--folder", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args(argv)
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for name in arguments.names or CASES:
        CASES[name](folder)
        print(f"{name}: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
