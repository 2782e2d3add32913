import zlib

import numpy as np

from . import gfp_demap, otn_demap
from .gfp_map import CLIENT_FRAME_BITS, GfpStream
from .otn_map import FRAME_BITS, ByteSource, FrameMapper, lane_words, stripe_otu3

CORE_PERIOD_PS = 888.88
CLIENT_SLOW_PPM = 100
PAYLOAD_BYTES = {"otu2": 15168, "otu3": 15104}
CLIENT_CODE = {"stm64": 0, "fc1200": 1, "stm256": 2}
MIN_TAIL_BITS = 128

# CASE TABLE
# Justification plans map a frame (counted from the first frame alignment signal in the
# lane stream) to the three transmitted JC copies.

STM64_JC_PLANS = [
    {1: (1, 1, 1), 2: (3, 3, 3), 3: (2, 2, 2), 4: (0, 0, 1)},
    {1: (3, 3, 3), 2: (1, 3, 1), 3: (1, 1, 1), 4: (3, 2, 3)},
    {1: (2, 2, 2), 2: (1, 1, 1), 3: (3, 1, 3), 4: (1, 2, 1)},
    {1: (0, 3, 0), 2: (1, 1, 1), 3: (3, 3, 3), 4: (2, 0, 2)},
]

# Justification events before the first locked frame move the GFP headers of lanes 0 to 3
# to bytes 0, 1, 3 and 2 of the channel words.
WORKLOAD_JC_PLANS = [
    {},
    {0: (3, 3, 3)},
    {0: (1, 1, 1)},
    {-1: (3, 3, 3), 0: (3, 3, 3)},
]

CASES = {
    "workload": dict(bonded=False, clients=["fc1200"] * 4, periods=[2884] * 4,
                     frames=[6] * 4, offsets=[0, 7, 19, 30], jc_plans=WORKLOAD_JC_PLANS),
    "stm64_jc": dict(bonded=False, clients=["stm64"] * 4, periods=[2988, 2988, 2884, 2884],
                     frames=[5] * 4, jc_plans=STM64_JC_PLANS),
    "bonded_a": dict(bonded=True, periods=[2884] * 4, frames=5, order=[2, 0, 3, 1],
                     skews=[0, 0, 0, 0]),
    "bonded_b": dict(bonded=True, periods=[2884] * 4, frames=5, order=[3, 2, 1, 0],
                     skews=[0, 208, 104, 50]),
    "bonded_c": dict(bonded=True, periods=[2988] * 4, frames=5, order=[1, 3, 0, 2],
                     skews=[208, 0, 160, 30], otu3_jc=True),
    "stress": dict(bonded=False, clients=["fc1200", "fc1200", "stm64", "stm64"],
                   periods=[1000] * 4, frames=[5] * 4),
    "framing": dict(bonded=False, clients=["stm64"] * 4, periods=[2884] * 4,
                    frames=[12, 12, 5, 5],
                    errored=[range(3, 8), (), [3], ()], slips=[None, (3, 5), None, None]),
}

CASE_ORDER = ["workload", "stm64_jc", "bonded_a", "bonded_b", "bonded_c", "stress", "framing"]


def case_seed(name):
    return zlib.crc32(name.encode())


def otu3_jc_copies(mfas):
    number = mfas & 3
    if (mfas >> 2) & 1:
        return [(0, 0, 3), (1, 0, 1), (3, 3, 1), (0, 2, 0)][number]
    return [(0, 0, 0), (1, 1, 1), (3, 3, 3), (2, 2, 2)][number]


# RATES

def nominal_word(client_bits_per_second):
    core_hz = 1e12 / CORE_PERIOD_PS
    return round(client_bits_per_second / 32 / core_hz * 2**24)


def client_rate(client, period_ps):
    lane_rate = 32e12 / period_ps
    if client == "stm64":
        return lane_rate * PAYLOAD_BYTES["otu2"] / 16320
    if client == "fc1200":
        payload = lane_rate * PAYLOAD_BYTES["otu2"] / 16320
        return payload * CLIENT_FRAME_BITS / (8 * 8800) * (1 - CLIENT_SLOW_PPM * 1e-6)
    # One channel carries a quarter of the OTU3, which is one lane's worth.
    return lane_rate * PAYLOAD_BYTES["otu3"] / 16320


# BIT STREAMS

def stream_bits(data):
    return np.unpackbits(np.asarray(data, dtype=np.uint8))


def first_unavailable(records, available):
    for index, record in enumerate(records):
        usable = available(index, record)
        if usable < len(record["positions"]):
            return record["stream_start"] + usable
    raise ValueError("lane data outlasts the generated frames")


# INDEPENDENT LANE

def build_independent(client, frame_count, rng, offset, jc_plan, errored, slip):
    generated = frame_count + 2
    start_word = int(rng.integers(1, 4080))
    start_bit = 32 * start_word + offset
    word_count = frame_count * 4080

    gfp_frames = None
    if client == "stm64":
        source = ByteSource(rng.integers(0, 256, generated * 15300, dtype=np.uint8))
    else:
        # Keep idle frames out of the frames where delineation first hunts, so the first
        # delivered client frame always follows a descrambled client payload area.
        gfp = GfpStream(rng, CLIENT_SLOW_PPM, no_idle_before=4 * PAYLOAD_BYTES["otu2"])
        data, gfp_frames = gfp.build(generated * 15300)
        source = ByteSource(data)

    mapper = FrameMapper("otu2", source, int(rng.integers(0, 256)), rng)
    frames = []
    records = []
    for index in range(generated):
        copies = (jc_plan or {}).get(index - 1, (0, 0, 0))
        frame, record = mapper.next_frame(copies)
        if index - 1 in errored:
            frame[3] ^= 0x01
        frames.append(frame)
        records.append(record)

    bits = stream_bits(np.concatenate(frames))
    frame_bits = [FRAME_BITS * index - start_bit for index in range(generated)]
    if slip is not None:
        frame, dropped = slip
        end = FRAME_BITS * (frame + 2)
        bits = np.delete(bits, np.arange(end - dropped, end))
        frame_bits = [value - (dropped if index >= frame + 2 else 0)
                      for index, value in enumerate(frame_bits)]

    words = lane_words(bits, start_bit, word_count)
    lane_end = 32 * word_count

    def available(index, record):
        word_start = frame_bits[index] + 32 * (record["positions"] // 4)
        ok = word_start + 32 <= lane_end
        return len(ok) if ok.all() else int(np.argmin(ok))

    return dict(words=words, records=records, frame_bits=frame_bits, source=source,
                gfp_frames=gfp_frames, cut=first_unavailable(records, available),
                offset=offset, client=client)


def expect_independent(lane):
    frames, declared, framer_starts = otn_demap.receive_independent(lane["words"], "otu2")
    by_bit = {bit: index for index, bit in enumerate(lane["frame_bits"])}
    records = lane["records"]
    source = lane["source"].data
    cut = lane["cut"]

    # Check every aligned frame against the mapper
    for frame in frames:
        index = by_bit.get(frame["bit"])
        if index is None:
            continue
        record = records[index]
        truth = source[record["stream_start"]:record["stream_start"] + len(frame["client"])]
        if not np.array_equal(frame["client"], truth):
            raise AssertionError(f"frame {index - 1}: client bytes differ from the mapper")
        if frame["jc"] is not None and frame["jc"] != record["decision"]:
            raise AssertionError(f"frame {index - 1}: justification vote differs")
        if frame["jc"] is not None and frame["disagree"] != (len(set(record["copies"])) > 1):
            raise AssertionError(f"frame {index - 1}: JC disagreement not seen")

    runs = []
    for run in otn_demap.channel_runs(frames):
        good = []
        for frame in run:
            if frame["bit"] not in by_bit:
                break
            good.append(by_bit[frame["bit"]])
        runs.append((good, len(good) < len(run)))

    if lane["client"] == "stm64":
        return expect_stm64(lane, runs, frames, framer_starts, declared, source, cut)
    return expect_fc1200(lane, runs, frames, declared, cut)


def expect_stm64(lane, runs, frames, framer_starts, declared, source, cut):
    records = lane["records"]
    frame_bits = lane["frame_bits"]

    # Every frame from the first lock on can start the channel, except those that pass
    # while the framer is locked to a slipped position.
    locked = min(frame_bits[index] for good, _ in runs for index in good)
    slipped = [start["bit"] for start in framer_starts if start["bit"] not in frame_bits]
    legal = [index for index, bit in enumerate(frame_bits) if bit >= locked and
             all(abs(bit - other) >= FRAME_BITS // 2 for other in slipped)]
    starts = [records[index]["stream_start"] for index in legal]
    starts = [start for start in starts if 8 * (cut - start) >= MIN_TAIL_BITS]
    first = starts[0]
    expected = stream_bits(source[first:cut])

    # Model output per run, compared over its aligned frames
    intervals = []
    for good, broken in runs:
        if not good:
            continue
        begin = records[good[0]]["stream_start"]
        end = records[good[-1]]["stream_start"] + len(records[good[-1]]["positions"])
        end = min(end, cut)
        wanted = [frame_bits[index] for index in good]
        model = np.concatenate([frame["client"] for frame in frames if frame["bit"] in wanted])
        if not np.array_equal(model[:end - begin], source[begin:end]):
            raise AssertionError("channel run differs from the mapper")
        intervals.append((8 * (begin - first), 8 * (end - first), broken))

    return dict(bits=expected, starts=[8 * (start - first) for start in starts],
                declared=declared[0], intervals=intervals)


def expect_fc1200(lane, runs, frames, declared, cut):
    records = lane["records"]
    gfp_frames = lane["gfp_frames"]
    good, broken = runs[0]
    run_start = records[good[0]]["stream_start"]
    wanted = [lane["frame_bits"][index] for index in good]
    payload = np.concatenate([frame["client"] for frame in frames if frame["bit"] in wanted])

    # Client frames and their complete 513B blocks
    clients = [frame for frame in gfp_frames if frame["client"] is not None]
    pieces = []
    candidates = []
    total = 0
    for frame in clients:
        if frame["start"] < run_start:
            continue
        blocks = 0
        for block in range(136):
            last_bit = 8 * (frame["start"] + 8 + 516 * (block // 8)) + 513 * (block % 8 + 1)
            if last_bit <= 8 * cut:
                blocks = block + 1
        if blocks == 0:
            break
        candidates.append((frame["start"], total))
        pieces.append(frame["bits"][:528 * blocks])
        total += 528 * blocks
    expected = np.concatenate(pieces)
    starts = [bits for _, bits in candidates if total - bits >= MIN_TAIL_BITS]

    # Delineation of the model's own payload stream
    delivered, hec_errors = gfp_demap.delineate(payload)
    if hec_errors:
        raise AssertionError("type header errors in delivered frames")
    if not delivered:
        raise AssertionError("no client frame delivered")
    header = run_start + delivered[0]["header"]
    offset = dict(candidates).get(header)
    if offset is None:
        raise AssertionError("first delivered frame is not a client frame start")
    model = np.concatenate([frame["bits"] for frame in delivered])
    if not np.array_equal(model, expected[offset:offset + len(model)]) or \
            offset + len(model) != len(expected):
        raise AssertionError("delivered 66B blocks differ from the mapper")

    # Byte of the channel word at which each client frame header starts
    header_bytes = sorted({(frame["start"] - run_start) % 4 for frame in clients})

    return dict(bits=expected, starts=starts, declared=declared[0],
                intervals=[(offset, len(expected), broken)], header_bytes=header_bytes)


# BONDED LANES

def build_bonded(spec, rng):
    frame_count = spec["frames"]
    length = frame_count * 4080
    first_word = 256 + int(rng.integers(0, 4080))
    otu3_frames = -(-(first_word + length + 2) // 1020) + 1
    source = ByteSource(rng.integers(0, 256, otu3_frames * 15200, dtype=np.uint8))
    mapper = FrameMapper("otu3", source, int(rng.integers(0, 256)), rng)

    lanes = [[] for _ in range(4)]
    records = []
    for _ in range(otu3_frames):
        mfas = mapper.mfas
        copies = otu3_jc_copies(mfas) if spec.get("otu3_jc") else (0, 0, 0)
        frame, record = mapper.next_frame(copies)
        records.append(record)
        for logical, piece in enumerate(stripe_otu3(frame, mfas)):
            lanes[logical].append(piece)

    offsets = [int(value) for value in rng.integers(0, 32, 4)]
    words = []
    for physical in range(4):
        bits = stream_bits(np.concatenate(lanes[spec["order"][physical]]))
        skew = spec["skews"][physical]
        start = 32 * (first_word - skew) + offsets[physical]
        words.append(lane_words(bits, start, length + skew))

    last_word = first_word + length - 1

    def available(index, record):
        positions = record["positions"]
        block = positions // 16
        lane_word = 1020 * index + 4 * (block // 4) + (positions % 16) // 4
        ok = lane_word <= last_word
        return len(ok) if ok.all() else int(np.argmin(ok))

    return dict(words=words, records=records, source=source, offsets=offsets,
                cut=first_unavailable(records, available))


def expect_bonded(lane_set):
    frames, declared, logical, _ = otn_demap.receive_bonded(lane_set["words"], "otu3")
    records = lane_set["records"]
    source = lane_set["source"].data
    cut = lane_set["cut"]
    by_mfas = {record["mfas"]: record for record in records}

    first = by_mfas[frames[0]["mfas"]]["stream_start"]
    model = np.concatenate([frame["client"] for frame in frames])
    if not np.array_equal(model, source[first:first + len(model)]) or first + len(model) != cut:
        raise AssertionError("bonded client stream differs from the mapper")
    for frame in frames:
        record = by_mfas[frame["mfas"]]
        if frame["jc"] is not None and frame["jc"] != record["decision"]:
            raise AssertionError("bonded justification vote differs")
        if frame["jc"] is not None and frame["disagree"] != (len(set(record["copies"])) > 1):
            raise AssertionError("bonded JC disagreement not seen")

    starts = []
    for frame in frames:
        if frame["number"] != 0:
            continue
        start = by_mfas[frame["mfas"]]["stream_start"]
        if (start - first) % 16:
            raise AssertionError("frame 0 start is not on a 16-byte boundary")
        if (cut - start) * 2 >= MIN_TAIL_BITS:
            starts.append(start)

    stream = source[first:cut]
    shares = []
    for channel in range(4):
        index = np.arange(len(stream))
        mine = stream[(index % 16) // 4 == channel]
        shares.append(dict(bits=stream_bits(mine),
                           starts=[2 * (start - first) for start in starts],
                           intervals=[(0, 8 * len(mine), False)]))
    return shares, declared, logical


# CASE ASSEMBLY

def build_case(name, frames_scale=None):
    spec = dict(CASES[name])
    rng = np.random.default_rng(case_seed(name))
    meta = [0] * 42
    meta[37] = 888
    lanes = []
    channels = []

    if spec["bonded"]:
        if frames_scale:
            spec["frames"] = frames_scale
        lane_set = build_bonded(spec, rng)
        shares, declared, logical = expect_bonded(lane_set)
        if logical != spec["order"]:
            raise AssertionError("logical lane order not recovered")
        rate = client_rate("stm256", spec["periods"][0])
        meta[0] = 1
        for lane in range(4):
            meta[1 + lane] = CLIENT_CODE["stm256"]
            meta[13 + lane] = lane_set["offsets"][lane]
            meta[17 + lane] = spec["skews"][lane]
            meta[21 + lane] = spec["order"][lane]
            meta[25 + lane] = nominal_word(rate)
            meta[38 + lane] = declared[lane]
        lanes = lane_set["words"]
        channels = shares
    else:
        for lane in range(4):
            frame_count = frames_scale or spec["frames"][lane]
            offsets = spec.get("offsets")
            offset = offsets[lane] if offsets else int(rng.integers(0, 32))
            plans = spec.get("jc_plans")
            errored = spec.get("errored", [()] * 4)[lane]
            slip = spec.get("slips", [None] * 4)[lane]
            built = build_independent(spec["clients"][lane], frame_count, rng, offset,
                                      plans[lane] if plans else None, set(errored), slip)
            expected = expect_independent(built)
            meta[1 + lane] = CLIENT_CODE[spec["clients"][lane]]
            meta[13 + lane] = offset
            meta[21 + lane] = lane
            meta[25 + lane] = nominal_word(client_rate(spec["clients"][lane], spec["periods"][lane]))
            meta[38 + lane] = expected["declared"]
            lanes.append(built["words"])
            channels.append(expected)

    for lane in range(4):
        meta[5 + lane] = len(lanes[lane])
        meta[9 + lane] = len(channels[lane]["bits"])
        meta[29 + lane] = spec["periods"][lane]
        meta[33 + lane] = len(channels[lane]["starts"])
    return dict(meta=meta, lanes=lanes, channels=channels, spec=spec)
