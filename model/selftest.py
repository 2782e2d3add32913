import sys
import time
import traceback

import numpy as np

from . import gfp_demap, otn_demap
from .bits import crc16, crc24, crc24_bitwise
from .cases import CASE_ORDER, CASES, build_case
from .gfp_map import TYPE_CODE, BlockSource, core_header, scramble_x43, transcode
from .otn_map import scrambler_mask

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# PRIMITIVES

@check
def crc16_check_value():
    assert crc16(b"123456789") == 0x31C3
    assert core_header(0) == bytes([0xB6, 0xAB, 0x31, 0xE0])


@check
def crc24_table_against_bitwise():
    data = np.random.default_rng(1).integers(0, 256, 513, dtype=np.uint8)
    assert crc24(bytes(data)) == crc24_bitwise(np.unpackbits(data))


@check
def scrambler_period_and_start():
    state = 0xFFFF
    for step in range(1, 65536):
        feedback = ((state >> 15) ^ (state >> 11) ^ (state >> 2) ^ state) & 1
        state = ((state << 1) & 0xFFFF) | feedback
        if state == 0xFFFF:
            break
    assert step == 65535
    mask = scrambler_mask()
    assert not mask[:6].any() and mask[6] == 0xFF and mask[7] == 0xFF
    assert np.array_equal(mask, otn_demap.descrambler_sequence())


@check
def transcoding_round_trip():
    source = BlockSource(np.random.default_rng(2))
    control, payload = source.take(8 * 4000)
    rng = np.random.default_rng(3)
    forced = np.flatnonzero(rng.random(8 * 64) < 0.4)
    control[forced] = True
    payload[forced, 0] = rng.choice(list(TYPE_CODE), len(forced))
    flags = 0
    for group in range(4000):
        span = slice(8 * group, 8 * group + 8)
        value = transcode(control[span], payload[span])
        flags += value >> 512
        blocks = gfp_demap.expand(value)
        for position, (sync, word) in enumerate(blocks):
            assert sync == (2 if control[span][position] else 1)
            assert word == int.from_bytes(payload[span][position].tobytes(), "big")
    assert 0 < flags < 4000


@check
def x43_round_trip():
    bits = np.random.default_rng(4).integers(0, 2, 10000, dtype=np.uint8)
    line = scramble_x43(bits)
    previous = np.concatenate([np.zeros(43, np.uint8), line[:-43]])
    assert np.array_equal(line ^ previous, bits)


# CASES

def case_check(name):
    def run():
        case = build_case(name)
        for index, channel in enumerate(case["channels"]):
            starts = channel["starts"]
            assert starts and starts == sorted(set(starts)), f"channel {index} starts"
            assert starts[-1] + 128 <= len(channel["bits"])
            assert case["meta"][33 + index] == len(starts)
        return case
    run.__name__ = f"case_{name}"
    return run


for case_name in CASE_ORDER:
    check(case_check(case_name))


@check
def justification_events_seen():
    case = build_case("stm64_jc")
    plans = CASES["stm64_jc"]["jc_plans"]
    for lane, channel in enumerate(case["channels"]):
        starts = channel["starts"]
        lengths = np.diff(starts) // 8
        frame = 1
        for length in lengths:
            decision = (plans[lane].get(frame, (0, 0, 0)))
            high = sum(copy >> 1 for copy in decision) >= 2
            low = sum(copy & 1 for copy in decision) >= 2
            expected = 15168 + (1 if (high, low) == (False, True) else 0) - \
                (1 if (high, low) == (True, True) else 0)
            assert length == expected, f"lane {lane} frame {frame}: {length} bytes"
            frame += 1


@check
def workload_headers_at_every_byte():
    case = build_case("workload")
    offsets = [channel["header_bytes"] for channel in case["channels"]]
    assert offsets == [[0], [1], [3], [2]], offsets


@check
def framing_out_of_frame_and_reacquire():
    case = build_case("framing")
    intervals = [channel["intervals"] for channel in case["channels"]]
    frame = 121344
    assert [(a, b) for a, b, _ in intervals[0]] == [(0, 6 * frame), (8 * frame, intervals[0][1][1])]
    assert intervals[1][0] == (0, 3 * frame, True) and intervals[1][1][0] == 9 * frame
    assert len(intervals[2]) == 1 and len(intervals[3]) == 1
    frames = [start // frame for start in case["channels"][1]["starts"]]
    assert frames == [0, 1, 2, 8, 9, 10][:len(frames)] and len(frames) >= 5
    assert len(case["channels"][0]["starts"]) >= 10


@check
def bonded_recovers_lane_order_and_skew():
    for name in ("bonded_a", "bonded_b", "bonded_c"):
        case = build_case(name)
        assert case["meta"][21:25] == CASES[name]["order"]
        declared = case["meta"][38:42]
        assert all(value > 0 for value in declared)


def main():
    failed = 0
    began = time.time()
    for function in CHECKS:
        try:
            function()
            print(f"PASS {function.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
    print(f"{len(CHECKS) - failed} of {len(CHECKS)} checks passed in {time.time() - began:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
