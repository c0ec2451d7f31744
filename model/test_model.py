#!/usr/bin/env python3
# =============================================================================
# test_model.py    Unit tests of the Cuillin-ICAL reference model
# =============================================================================

import os
import random
import struct
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ical_model import (  # noqa: E402
    REG_BEATS_OUT, REG_BEATS_STORED, REG_BLOOM_WINDOW, REG_COLUMNS, REG_DROP_OVERFLOW,
    REG_DROP_PROTOCOL, REG_DROP_RESET, REG_EARLY_COLUMNS, REG_FLUSHES, REG_FLUSH_TIME,
    REG_GAIN, REG_ID, REG_KERNEL, REG_OUT_EXPONENT, REG_PAGE, REG_PULSE_WIDTH, REG_STATUS,
    REG_WBUF_PEAK, REG_XTALK_WINDOW, Model, ModelError, check_reads, corrected_range,
    crosstalk, lane_plan, output_edge, pack_beat, pack_output, parse_stim, reflectivity,
    scale_factor, to_binary16, unpack_output,
)

# =============================================================================
# Helpers
# =============================================================================

STATUS_FLUSH = 0x2
STATUS_PASS  = 0x4
STATUS_OPEN  = 0x8


def tables(kernels=(0, 0, 0, 0), gain=4096, offset=0, page=0, channels=range(128)):
    events = []
    for channel in channels:
        base = REG_KERNEL + 256 * page + 2 * channel
        events.append(("W", 0, base, kernels[0] | kernels[1] << 12))
        events.append(("W", 0, base + 1, kernels[2] | kernels[3] << 12))
        events.append(("W", 0, REG_GAIN + 128 * page + channel, gain | (offset & 0xFFFF) << 16))
    return events


def full_column(edge, echo_range=1000, intensity=100, frame=False):
    events = []
    for index in range(384):
        channel, echo = divmod(index, 3)
        data = pack_beat(echo_range, intensity, 0, 0, channel, echo, index == 0, frame and index == 0)
        events.append(("B", edge + index, data))
    return events


def single(edge, channel=10, echo_range=1000, intensity=1000, frame=False):
    return ("B", edge, pack_beat(echo_range, intensity, 0, 0, channel, 0, True, frame))


def read(edge, address):
    return ("R", edge, address, 0, 0)


def run(events, reach=2):
    model = Model(reach=reach)
    outputs, reads = model.run(events)
    return outputs, [result.value for result in reads], model


def intensity_of(data):
    # with unit gain and width, range 1000 and E = 32, reflectivity tells Ic apart
    return {0x3373: 1000, 0x2F73: 500, 0x0000: 0}[unpack_output(data)["reflectivity"]]


# =============================================================================
# Binary16
# =============================================================================

def test_binary16_ties_to_even():
    # 2049 = 1024.5 x 2: tie, even significand kept
    assert to_binary16(2049, 0) == 0x6800
    # 2051 = 1025.5 x 2: tie, odd significand rounds up to 1026
    assert to_binary16(2051, 0) == 0x6802
    assert to_binary16(2050, 0) == 0x6801
    # 4098 = 1024.5 x 4 and 4102 = 1025.5 x 4
    assert to_binary16(4098, 0) == 0x6C00
    assert to_binary16(4102, 0) == 0x6C02
    # 4099 = 1024.75 x 4: above half
    assert to_binary16(4099, 0) == 0x6C01
    assert to_binary16(4097, 0) == 0x6C00


def test_binary16_carry_into_exponent():
    # 4095 = 2047.5 x 2 rounds to 2048 x 2 = 1024 x 4
    assert to_binary16(4095, 0) == 0x6C00
    # 8191 = 2047.75 x 4 rounds to 8192
    assert to_binary16(8191, 0) == 0x7000
    # 65520 x 2^-1 = 2047.5 x 16 rounds to 32768
    assert to_binary16(65520, 1) == 0x7800


def test_binary16_exact_and_small():
    assert to_binary16(0, 0) == 0
    assert to_binary16(0, 63) == 0
    assert to_binary16(1, 0) == 0x3C00
    assert to_binary16(3, 1) == 0x3E00
    assert to_binary16(1023, 0) == 0x63FE
    assert to_binary16(2047, 0) == 0x67FF


def test_binary16_overflow():
    assert to_binary16(65504, 0) == 0x7BFF
    # 65519 rounds down to 65504 and stays in range
    assert to_binary16(65519, 0) == 0x7BFF
    assert to_binary16(65519, 1) == 0x77FF
    # 65520 rounds up to 65536, so the exponent overflows
    assert to_binary16(65520, 0) == 0x7BFF
    assert to_binary16(65536, 0) == 0x7BFF
    assert to_binary16((1 << 49) - 1, 0) == 0x7BFF
    assert to_binary16((1 << 49) - 1, 33) == 0x7BFF
    # 2^49 - 1 rounds to 2^49, which is 2^15 at E = 34
    assert to_binary16((1 << 49) - 1, 34) == 0x7800
    assert to_binary16((1 << 49) - 1, 35) == 0x7400


def test_binary16_flush_to_zero():
    # 1 x 2^-14 is the smallest normal, 2^-15 flushes
    assert to_binary16(1, 14) == 0x0400
    assert to_binary16(1, 15) == 0
    # 2047 x 2^-25 is just below 2^-14 and exact
    assert to_binary16(2047, 25) == 0
    # 4094 x 2^-26 is the same value, exact, flushes
    assert to_binary16(4094, 26) == 0
    # 4095 x 2^-26 is below 2^-14 but rounds up to it
    assert to_binary16(4095, 26) == 0x0400
    assert to_binary16(1 << 48, 62) == 0x0400
    assert to_binary16(1 << 48, 63) == 0


def test_binary16_against_struct():
    rng = random.Random(11)
    checked = 0
    for _ in range(20000):
        q = rng.getrandbits(rng.randrange(1, 50))
        exponent = rng.randrange(64)
        value = q * 2.0 ** -exponent
        if not 2.0 ** -14 <= value < 65504:
            continue
        reference = struct.unpack("<H", struct.pack("<e", value))[0]
        assert to_binary16(q, exponent) == reference, (q, exponent)
        checked += 1
    assert checked > 5000


# =============================================================================
# Crosstalk and recalibration
# =============================================================================

def test_intensity_saturates_at_zero():
    target = (1000, 100, 0, 0)
    correction, ic, kind = crosstalk(target, [(4095, [(1000, 200, 0, 0)])], 16, 16)
    # 200 x 4095 / 4096 = 199.95
    assert (correction, ic, kind) == (199, 0, 1)
    correction, ic, kind = crosstalk((1000, 300, 0, 0), [(4095, [(1000, 200, 0, 0)])], 16, 16)
    assert (correction, ic, kind) == (199, 101, 1)


def test_single_truncation():
    target = (500, 10, 0, 0)
    halves = [(2048, [(500, 1, 0, 0)]), (2048, [(500, 1, 0, 0)])]
    # two halves make one; truncating each lane would give zero
    assert crosstalk(target, halves, 16, 16) == (1, 9, 1)
    short = [(2048, [(500, 1, 0, 0)]), (2047, [(500, 1, 0, 0)])]
    assert crosstalk(target, short, 16, 16) == (0, 10, 0)
    # the three echoes of one lane add before the multiply
    three = [(1365, [(500, 1, 0, 0), (501, 1, 0, 0), (499, 1, 0, 0)])]
    assert crosstalk(target, three, 16, 16) == (0, 10, 0)
    three = [(1366, [(500, 1, 0, 0), (501, 1, 0, 0), (499, 1, 0, 0)])]
    assert crosstalk(target, three, 16, 16) == (1, 9, 1)


def test_windows_inclusive():
    target = (1000, 500, 0, 0)
    assert crosstalk(target, [(4096 - 1, [(1016, 4096 - 1, 0, 0)])], 16, 16)[0] == 4094
    assert crosstalk(target, [(4095, [(1017, 4095, 0, 0)])], 16, 16)[0] == 0
    assert crosstalk(target, [(4095, [(984, 4095, 0, 0)])], 16, 16)[0] == 4094
    assert crosstalk(target, [(4095, [(983, 4095, 0, 0)])], 16, 16)[0] == 0


def test_class_priority():
    bloom = (1005, 50, 0, 1)
    plain = (1005, 50, 0, 0)
    far_bloom = (1030, 50, 0, 1)
    assert crosstalk((1000, 90, 0, 1), [(4095, [bloom])], 16, 16)[2] == 3
    assert crosstalk((1000, 90, 0, 1), [(0, [plain])], 16, 16)[2] == 3
    assert crosstalk((1000, 90, 0, 0), [(4095, [bloom])], 16, 16)[2] == 2
    assert crosstalk((1000, 90, 0, 0), [(4095, [plain])], 16, 16)[2] == 1
    assert crosstalk((1000, 90, 0, 0), [(0, [plain])], 16, 16)[2] == 0
    assert crosstalk((1000, 90, 0, 0), [(4095, [far_bloom])], 16, 16)[2] == 0
    # blooming and crosstalk use their own windows
    assert crosstalk((1000, 90, 0, 0), [(4095, [far_bloom])], 16, 40) == (0, 90, 2)
    assert crosstalk((1000, 90, 0, 0), [(4095, [bloom])], 16, 4) == (49, 41, 1)


def test_range_offset_clamp():
    assert corrected_range(10, -20) == 0
    assert corrected_range(10, -10) == 0
    assert corrected_range(65530, 10) == 65535
    assert corrected_range(65535, 32767) == 65535
    assert corrected_range(1000, -8) == 992
    assert reflectivity(4095, corrected_range(10, -20), 4096, 2048, 0) == 0


def test_scale_truncations():
    # G x P = 4097 x 2047 = 8386559, / 2048 = 4094.9995
    # R2 x GP = 9 x 4094 = 36846, / 4096 = 8.996
    assert scale_factor(3, 4097, 2047) == 8
    assert reflectivity(5, 3, 4097, 2047, 0) == to_binary16(40, 0) == 0x5100
    # full scale: 65535^2 x (65535 x 4095 >> 11) >> 12 fits 37 bits
    assert scale_factor(65535, 65535, 4095).bit_length() <= 37


def test_lane_plan():
    assert len(lane_plan(1)) == 4
    assert len(lane_plan(2)) == 10
    assert len(lane_plan(3)) == 16
    assert sorted(lane_plan(2)) == sorted([
        (0, -1, 0), (0, 1, 0), (0, -2, 1), (0, 2, 1),
        (-1, -1, 3), (-1, 0, 2), (-1, 1, 3), (1, -1, 3), (1, 0, 2), (1, 1, 3)])


# =============================================================================
# Neighbors, timing and flush
# =============================================================================

def test_two_column_neighbors():
    events = [("W", 0, REG_FLUSH_TIME, 0)]
    events += [("W", 0, REG_KERNEL + 20, 256 | 128 << 12), ("W", 0, REG_KERNEL + 21, 1024 | 512 << 12)]
    events += [("W", 0, REG_KERNEL + 22, 0), ("W", 0, REG_KERNEL + 23, 410 << 12)]
    events += [("W", 0, REG_GAIN + 10, 4096), ("W", 0, REG_GAIN + 11, 8192 | 0xFFF8 << 16)]
    events += [("W", 0, REG_PULSE_WIDTH + 8, 0x400)]
    events += [("B", 300, pack_beat(1000, 1000, 0, 0, 10, 0, True, True))]
    events += [("B", 720, pack_beat(1002, 400, 0, 0, 10, 0, True))]
    events += [("B", 721, pack_beat(998, 800, 64, 1, 11, 0))]
    events += [read(2000, REG_FLUSHES), read(2100, REG_BEATS_OUT), read(2200, REG_COLUMNS)]
    events += [("E", 3000)]
    outputs, values, _ = run(events)

    # timeout t = 721 + 420; pass of column 0 at t + 3, of column 1 at t + 396
    # column 0, ch 10: C = (400 x 1024 + 800 x 512) / 4096 = 200, Ic 800, blooms
    #   Q = 800 x 1000^2 = 8e8, m = 1525.88 -> 1526, p 29, b 12
    # column 1, ch 10: C = (800 x 256 + 1000 x 1024) / 4096 = 300, Ic 100, blooms
    #   Q = 100 x 1002^2 = 100400400, m = 1531.99 -> 1532, p 26, b 9
    # column 1, ch 11: C = 1000 x 410 / 4096 = 100.1 -> 100, Ic 700, saturated
    #   rc 990, GP = 8192 x 1024 / 2048 = 4096, Q = 700 x 980100, m 1309, p 29, b 12
    assert outputs == [
        (1193, pack_output(1000, 0x31F6, 2, 10, 0, True, True)),
        (1586, pack_output(1002, 0x25FC, 2, 10, 0, True, False)),
        (1589, pack_output(990, 0x311D, 3, 11, 0, False, False)),
    ]
    assert values == [1, 3, 2]


def test_output_edge_formula():
    events = tables() + full_column(300) + full_column(720) + full_column(1140, frame=True)
    events.append(("E", 1600))
    outputs, _, _ = run(events)
    expected = [1140 + 3 + 3 * channel + echo + 19 for channel in range(128) for echo in range(3)]
    assert [edge for edge, _ in outputs] == expected
    assert expected[0] == output_edge(1140, 0, 0) == 1162
    assert expected[-1] == 1545
    starts = [unpack_output(data)["column_start"] for _, data in outputs]
    assert starts == [1] + [0] * 383
    assert all(unpack_output(data)["frame_start"] == 0 for _, data in outputs)

    for reach, delay in ((1, 16), (3, 22)):
        events = tables() + full_column(300) + full_column(720) + full_column(1140) + [("E", 1600)]
        outputs, _, _ = run(events, reach)
        assert outputs[0][0] == 1140 + 3 + delay
        assert outputs[-1][0] == 1140 + 3 + 383 + delay


def test_reach_lanes():
    events = tables(kernels=(0, 1024, 0, 2048))
    events += [single(300), ("B", 301, pack_beat(1000, 800, 0, 0, 13, 0))]
    events += [single(720, channel=12, intensity=400), single(1140), ("E", 1300)]
    # REACH 3 sees channel 13 of its own column (K1) and channel 12 of column k + 1 (K3):
    # C = (800 x 1024 + 400 x 2048) / 4096 = 400, Ic 600, Q = 6e8, m 1144, b 12
    outputs, _, _ = run(events, reach=3)
    assert outputs[0] == (1140 + 3 + 30 + 22, pack_output(1000, 0x3078, 1, 10, 0, True))
    for reach, delay in ((2, 19), (1, 16)):
        outputs, _, _ = run(events, reach=reach)
        assert outputs[0] == (1140 + 3 + 30 + delay, pack_output(1000, 0x3373, 0, 10, 0, True))


def test_column_start_on_first_valid_return():
    events = tables(kernels=(0, 0, 2048, 0))
    events += [("B", 300, pack_beat(0, 0, 0, 0, 0, 0, True, True, True))]
    events += [("B", 301, pack_beat(1000, 1000, 0, 0, 37, 0)), ("B", 302, pack_beat(1000, 1000, 0, 0, 37, 1))]
    events += [single(720, frame=False), single(1140)]
    events += [("E", 2000)]
    outputs, _, _ = run(events)
    assert [edge for edge, _ in outputs] == [1143 + 111 + 19, 1143 + 112 + 19]
    first, second = (unpack_output(data) for _, data in outputs)
    assert (first["channel"], first["echo"], first["column_start"], first["frame_start"]) == (37, 0, 1, 1)
    assert (second["column_start"], second["frame_start"]) == (0, 0)


def test_early_column():
    events = tables(kernels=(0, 0, 2048, 0))
    events += [single(300), single(720)]
    events += [("B", 721, pack_beat(1000, 1000, 0, 0, 20, 0))]
    events += [single(900), ("B", 901, pack_beat(1000, 1000, 0, 0, 11, 0))]
    events += [("B", 902, pack_beat(1000, 1000, 0, 0, 12, 0))]
    events += [single(1139)]
    events += [single(1140)]
    events += [read(1300, REG_EARLY_COLUMNS), read(1400, REG_DROP_PROTOCOL), read(1500, REG_COLUMNS)]
    events += [read(1600, REG_BEATS_STORED), ("E", 1700)]
    outputs, values, _ = run(events)
    # 1139 is 419 cycles after 720; 900 never counts as a start
    assert values == [2, 2, 3, 4]
    assert [edge for edge, _ in outputs] == [1140 + 52]
    assert intensity_of(outputs[0][1]) == 500


def flush_case(offset, status_edges):
    # columns A and B, a flush at t = 1140, then C at t + offset, D and E
    events = tables(kernels=(0, 0, 2048, 0))
    events.append(("W", 0, REG_FLUSH_TIME, 0))
    start = 1140 + offset
    events += [single(300), single(720), single(start), single(start + 420), single(start + 840)]
    events += [read(edge - 30, REG_STATUS) for edge in status_edges]
    events += [read(start + 3500, REG_FLUSHES), read(start + 3600, REG_COLUMNS)]
    outputs, values, _ = run(events)
    return start, [(edge, intensity_of(data)) for edge, data in outputs], values


def test_flush_without_resume():
    events = tables(kernels=(0, 0, 2048, 0)) + [("W", 0, REG_FLUSH_TIME, 0)]
    events += [single(300)]
    timeout = 300 + 420
    status_edges = (timeout, timeout + 80, timeout + 1179, timeout + 1180)
    events += [read(edge - 30, REG_STATUS) for edge in status_edges]
    events += [read(3000, REG_FLUSHES)]
    outputs, values, _ = run(events)
    # one held column: V1 triggers nothing, V2 triggers its pass with both neighbors empty
    assert [(edge, intensity_of(data)) for edge, data in outputs] == [(timeout + 393 + 52, 1000)]
    # V1's pass from t + 789 to t + 1181, the flush ends at t + 1179
    assert values == [STATUS_OPEN, STATUS_FLUSH, STATUS_FLUSH | STATUS_PASS, STATUS_PASS, 1]


def test_flush_replaces_v1():
    for offset in (1, 100, 392):
        start, outputs, values = flush_case(offset, [1140 + offset + 520])
        resume = start + 840 + 420
        # C is no neighbor of B, so B and C lose only half their intensity
        assert outputs == [(1192, 500), (start + 420 + 52, 500), (start + 840 + 52, 500),
                           (resume + 52, 0), (resume + 393 + 52, 500)], (offset, outputs)
        assert values == [STATUS_PASS | STATUS_OPEN, 2, 5], (offset, values)


def test_flush_replaces_v2():
    expected_status = {
        393: [STATUS_PASS | STATUS_OPEN, STATUS_PASS | STATUS_OPEN, STATUS_PASS | STATUS_OPEN],
        500: [STATUS_PASS | STATUS_FLUSH, STATUS_OPEN, STATUS_PASS | STATUS_OPEN],
        785: [STATUS_PASS | STATUS_FLUSH, STATUS_OPEN, STATUS_PASS | STATUS_OPEN],
    }
    for offset, status in expected_status.items():
        # STATUS at t + 493, at t + 886 (V3 would be in its pass) and at D + 100
        start, outputs, values = flush_case(offset, [1633, 2026, 1140 + offset + 520])
        resume = start + 840 + 420
        assert outputs == [(1192, 500), (1585, 500), (start + 840 + 52, 500),
                           (resume + 52, 0), (resume + 393 + 52, 500)], (offset, outputs)
        # D triggers the empty pass of V1, and no V3 is made
        assert values == status + [2, 5], (offset, values)


def test_flush_replaces_v3():
    expected_status = {
        786: [STATUS_PASS | STATUS_OPEN, STATUS_PASS | STATUS_OPEN],
        800: [STATUS_PASS | STATUS_OPEN, STATUS_PASS | STATUS_OPEN],
        1178: [STATUS_PASS | STATUS_FLUSH, STATUS_PASS | STATUS_OPEN],
    }
    for offset, status in expected_status.items():
        start, outputs, values = flush_case(offset, [2026, 1140 + offset + 520])
        resume = start + 840 + 420
        assert outputs == [(1192, 500), (1585, 500), (start + 840 + 52, 500),
                           (resume + 52, 0), (resume + 393 + 52, 500)], (offset, outputs)
        # V1's pass runs from t + 789, and D triggers the empty pass of V2
        assert values == status + [2, 5], (offset, values)


def test_flush_then_fresh_column():
    for offset in (1179, 1500):
        start, outputs, values = flush_case(offset, [1140 + offset + 520])
        resume = start + 840 + 420
        assert outputs == [(1192, 500), (1585, 500), (start + 840 + 52, 500),
                           (resume + 52, 0), (resume + 393 + 52, 500)], (offset, outputs)
        # C starts a fresh run, so D triggers nothing
        assert values == [STATUS_OPEN, 2, 5], (offset, values)


def test_page_swap_at_frame_start():
    events = tables(gain=4096, page=0) + tables(gain=8192, page=1)
    events += [("W", 1200, REG_PAGE, 1), ("W", 1300, REG_PAGE, 1)]
    events += [single(300, frame=True), single(720), single(1140), single(1560)]
    events += [("B", 1980, pack_beat(0, 0, 0, 0, 0, 0, True, True, True))]
    events += [single(2400), single(2820), single(3240)]
    events += [read(1500, REG_PAGE), read(2600, REG_PAGE), read(4000, REG_PAGE), ("E", 4600)]
    outputs, values, _ = run(events)
    # the request comes after the pass of the frame-start column A began, so the
    # empty frame-start column at 1980 applies it; gain 2 gives Q = 2e9, m 1907, b 13
    reflectivities = [unpack_output(data)["reflectivity"] for _, data in outputs]
    assert reflectivities == [0x3373, 0x3373, 0x3373, 0x3373, 0x3773]
    assert [edge for edge, _ in outputs] == [1192, 1612, 2032, 2452, 3292]
    assert values == [1, 1, 2]


def test_core_reset_drop_window():
    events = tables()
    events += full_column(300) + full_column(720) + [single(1140)]
    events += [("B", 1200, pack_beat(0, 0, 0, 0, 0, 3, False))]
    events += [("W", 1000, REG_XTALK_WINDOW, 0x40), ("W", 1050, REG_PAGE, 1)]
    events += [("C", 1300, 10)]
    release = 1310
    for edge in (1305, release + 1, release + 2, release + 257):
        events.append(("B", edge, pack_beat(1, 1, 0, 0, 5, 0, True)))
    events += [("B", release + 258, pack_beat(1000, 1, 0, 0, 5, 0, True))]
    events += [read(release + 2, REG_DROP_RESET), read(release + 400, REG_COLUMNS)]
    events += [read(release + 500, REG_DROP_PROTOCOL), read(release + 600, REG_XTALK_WINDOW)]
    events += [read(release + 700, REG_PAGE), read(release + 800, REG_BEATS_OUT)]
    events += full_column(release + 678) + full_column(release + 1098)
    events += [("E", release + 3000)]
    outputs, values, _ = run(events)

    # nothing after the edge at which rst_n is first sampled low
    before = [edge for edge, _ in outputs if edge <= 1300]
    assert before == [1143 + index + 19 for index in range(1300 - 1162 + 1)]
    # the column at r + 258 is the first of a fresh run
    after = [edge for edge, _ in outputs if edge > 1300]
    assert after == [release + 1098 + 3 + 15 + 19]
    # the read in the first cycle after the reset waits for the scrub to end
    assert values == [2, 1, 0, 0x40, 0, 0]


def test_config_reset():
    events = tables()
    events += [("W", 0, REG_XTALK_WINDOW, 5), ("W", 0, REG_PULSE_WIDTH + 3, 0x123)]
    events += [("W", 0, REG_OUT_EXPONENT, 7), ("W", 0, REG_FLUSH_TIME, 0x600)]
    events += [single(300), read(600, REG_COLUMNS)]
    # accesses acting while the reset is synchronized are abandoned
    events += [("F", 700, 12), ("W", 675, REG_BLOOM_WINDOW, 9), read(680, REG_COLUMNS)]
    events += [("W", 713, REG_OUT_EXPONENT, 9)]
    events += [read(800, REG_XTALK_WINDOW), read(900, REG_PULSE_WIDTH + 3), read(1000, REG_OUT_EXPONENT)]
    events += [read(1100, REG_FLUSH_TIME), read(1200, REG_COLUMNS), read(1300, REG_GAIN + 3)]
    events += [read(1400, REG_BLOOM_WINDOW), ("E", 1500)]
    _, values, _ = run(events)
    assert values == [1, None, 0x10, 0x800, 9, 0x1000, 1, 4096, 0x10]


def test_register_map():
    events = [read(300, REG_ID), read(400, 0x007), read(500, REG_KERNEL + 5)]
    events += [("W", 600, REG_KERNEL + 5, 0xFFABCDEF), read(700, REG_KERNEL + 5), read(800, REG_KERNEL + 4)]
    events += [("W", 900, REG_ID, 5), read(1000, REG_ID), ("W", 1100, REG_GAIN + 130, 0x8001_1234)]
    events += [read(1200, REG_GAIN + 130), ("W", 1300, REG_OUT_EXPONENT, 0xFF), read(1400, REG_OUT_EXPONENT)]
    events += [("W", 1500, REG_PAGE, 2), read(1600, REG_PAGE), ("W", 1700, REG_PAGE, 3), read(1800, REG_PAGE)]
    _, values, _ = run(events)
    assert values == [0x1CA10002, 0, None, 0xABCDEF, None, 0x1CA10002, 0x80011234, 0x3F, 0, 1]
    _, values, _ = run([read(300, REG_ID)], reach=3)
    assert values == [0x1CA10003]


def test_counters_saturate_and_clear():
    stray = pack_beat(1, 1, 0, 0, 1, 0)
    events = [("B", 300 + index, stray) for index in range(65540)]
    last = 300 + 65540
    events += [read(last + 100, REG_DROP_PROTOCOL), ("W", last + 200, REG_DROP_PROTOCOL, 0)]
    events += [read(last + 300, REG_DROP_PROTOCOL)]
    # a clear in the cycle of an event loses the event; a read sees the count before it
    events += [("B", last + 430, stray), ("W", last + 400, REG_DROP_PROTOCOL, 0)]
    events += [("B", last + 530, stray), read(last + 500, REG_DROP_PROTOCOL)]
    events += [read(last + 600, REG_DROP_PROTOCOL)]
    _, values, _ = run(events)
    assert values == [0xFFFF, 0, 0, 1]


def test_beat_checks():
    events = tables()
    events += [("B", 300, pack_beat(0, 0, 0, 0, 0, 0, False, False, True))]
    events += [("B", 301, pack_beat(1, 1, 0, 0, 4, 0))]
    events += [("B", 302, pack_beat(1, 1, 0, 0, 4, 1, True))]
    events += [("B", 303, pack_beat(1, 1, 0, 0, 4, 3, True, False, True))]
    events += [("B", 304, pack_beat(1, 1, 0, 0, 4, 2, True, False, True))]
    events += [("B", 305, pack_beat(1, 1, 0, 0, 6, 1))]
    events += [("B", 306, pack_beat(1, 1, 0, 0, 6, 0)), ("B", 307, pack_beat(1, 1, 0, 0, 6, 2))]
    events += [("B", 308, pack_beat(1, 1, 0, 0, 6, 1)), ("B", 309, pack_beat(1, 1, 0, 0, 6, 0))]
    events += [("B", 310, pack_beat(1, 1, 0, 0, 5, 0)), ("B", 311, pack_beat(1, 1, 0, 0, 6, 2))]
    events += [("B", 312, pack_beat(1, 1, 0, 0, 7, 0))]
    events += [read(400, REG_DROP_PROTOCOL), read(500, REG_BEATS_STORED), read(600, REG_COLUMNS)]
    _, values, _ = run(events)
    # stored: 6.0, 6.1, 6.2, 7.0
    assert values == [8, 4, 1]


def test_write_buffer_peak():
    worst = 0
    for first in (0, 1):
        for gap in range(0, 10):
            events = tables() + full_column(300) + full_column(720)
            events.append(("B", 1140, pack_beat(0, 0, 0, 0, 0, 0, True, False, True)))
            for index, channel in enumerate(range(first, 128, 3)):
                events.append(("B", 1141 + gap + index, pack_beat(5, 5, 0, 0, channel, 0)))
            events += [read(1800, REG_WBUF_PEAK), read(1900, REG_DROP_OVERFLOW)]
            _, values, _ = run(events)
            assert values[1] == 0
            worst = max(worst, values[0])
    # 43 beats on one bank in 43 cycles, 15 of them busy, plus the entering beat
    assert worst == 16
    _, values, _ = run(tables() + full_column(300) + full_column(720) + full_column(1140)
                       + [read(1700, REG_WBUF_PEAK)])
    # a full column waits at most one cycle for a bank that the pass reads
    assert values == [2]


def test_unwritten_entry_raises():
    events = tables(channels=[c for c in range(128) if c != 9])
    events += [single(300, channel=9), single(720), single(1140)]
    try:
        run(events)
    except ModelError:
        return
    raise AssertionError("an unwritten gain entry was used")


def test_stim_parsing():
    events = parse_stim(["# comment", "", "B 12c 4000000003e8", "R 200 18 10 1f", "E 3e8"])
    assert events == [("B", 0x12C, 0x4000000003E8), ("R", 0x200, 0x18, 0x10, 0x1F), ("E", 0x3E8)]
    outputs, reads = Model().run(events + [("R", 0x300, REG_ID, 0x1CA10002, 0xFFFFFFFF)])
    assert outputs == []
    assert check_reads(reads) == ["R 200 018: model reads 1, expected 10 mask 1f"]


# =============================================================================
# Runner
# =============================================================================

def main():
    tests = [(name, test) for name, test in globals().items()
             if name.startswith("test_") and callable(test)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
