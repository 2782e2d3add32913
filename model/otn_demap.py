import functools

import numpy as np

FAS_WORD = 0xF6F6F628
LANE_FRAME_WORDS = 4080
LANE_FRAME_BITS = 32 * LANE_FRAME_WORDS
OOF_LIMIT = 5

HUNT, PRESYNC, IN_FRAME = "HUNT", "PRESYNC", "IN_FRAME"


# DESCRAMBLER SEQUENCE

@functools.lru_cache(maxsize=None)
def descrambler_sequence():
    bits = np.zeros(16320 * 8, dtype=np.uint8)
    register = [1] * 16
    for index in range(48, len(bits)):
        bits[index] = register[0]
        feedback = register[0] ^ register[4] ^ register[13] ^ register[15]
        register = register[1:] + [feedback]
    return np.packbits(bits)


# FRAMER

def fas_positions(words):
    words = np.asarray(words, dtype=np.uint64)
    pairs = (words[:-1] << np.uint64(32)) | words[1:]
    found = [32 * np.flatnonzero(words == FAS_WORD)]
    for shift in range(1, 32):
        aligned = (pairs >> np.uint64(32 - shift)) & np.uint64(0xFFFFFFFF)
        found.append(32 * np.flatnonzero(aligned == FAS_WORD) + shift)
    return np.sort(np.concatenate(found))


def detect_cycle(position):
    return position // 32 + 1


def run_framer(words):
    """Frame starts seen outside HUNT, each with the in_frame tag of its first word."""
    total_bits = 32 * len(words)
    matches = fas_positions(words)
    match_set = set(int(position) for position in matches)
    starts = []
    declared = []
    state = HUNT
    search_cycle = 0
    position = None
    errored = 0

    while True:
        if state == HUNT:
            later = matches[matches // 32 + 1 >= search_cycle]
            if not len(later):
                break
            position = int(later[0])
            starts.append({"bit": position, "in_frame": False})
            state = PRESYNC
            continue

        position += LANE_FRAME_BITS
        if position + 32 > total_bits:
            break
        good = position in match_set
        if state == PRESYNC:
            if good:
                state = IN_FRAME
                errored = 0
                declared.append(detect_cycle(position))
                starts.append({"bit": position, "in_frame": True})
            else:
                state = HUNT
                search_cycle = detect_cycle(position) + 1
            continue

        errored = 0 if good else errored + 1
        if errored == OOF_LIMIT:
            state = HUNT
            search_cycle = detect_cycle(position) + 1
            starts.append({"bit": position, "in_frame": False})
            continue
        starts.append({"bit": position, "in_frame": True})

    return starts, declared


def aligned_bytes(lane_bits, start, count):
    available = (len(lane_bits) - start) // 32 * 4
    count = min(count, max(available, 0))
    return np.packbits(lane_bits[start:start + 8 * count])


# COLUMN MAP AND JUSTIFICATION

def payload_columns(kind):
    if kind == "otu2":
        stuff = set(range(1905, 1921))
    else:
        stuff = set(range(1265, 1281)) | set(range(2545, 2561))
    return [column for column in range(17, 3825) if column not in stuff]


@functools.lru_cache(maxsize=None)
def row_offsets(kind):
    columns = np.array(payload_columns(kind), dtype=np.int64) - 1
    return [4080 * row + columns for row in range(4)]


def vote(frame):
    copies = [int(frame[4080 * row + 15]) & 3 for row in range(3)]
    high = sum(copy >> 1 for copy in copies) >= 2
    low = sum(copy & 1 for copy in copies) >= 2
    return 2 * high + low, len(set(copies)) > 1


def demap_frame(frame, kind):
    """Client bytes of one descrambled frame, cut at the first byte not received."""
    rows = row_offsets(kind)
    pieces = [rows[0], rows[1], rows[2]]
    jc = None
    disagree = False
    if len(frame) > 2 * 4080 + 15:
        jc, disagree = vote(frame)
        njo_is_data = jc == 1
        pjo_is_data = jc in (0, 1, 2)
        if njo_is_data:
            pieces.append(np.array([3 * 4080 + 15]))
        last = rows[3] if pjo_is_data else rows[3][rows[3] != 3 * 4080 + 16]
        pieces.append(last)
    order = np.concatenate(pieces)
    present = order < len(frame)
    cut = len(order) if present.all() else int(np.argmin(present))
    return frame[order[:cut]], jc, disagree


# INDEPENDENT LANE

def receive_independent(words, kind="otu2"):
    lane_bits = np.unpackbits(np.asarray(words, dtype=">u4").view(np.uint8))
    starts, declared = run_framer(words)
    mask = descrambler_sequence()
    frames = []
    for start in starts:
        if not start["in_frame"]:
            continue
        raw = aligned_bytes(lane_bits, start["bit"], 16320)
        frame = raw ^ mask[:len(raw)]
        client, jc, disagree = demap_frame(frame, kind)
        frames.append(dict(start, client=client, jc=jc, disagree=disagree,
                           mfas=int(frame[6]) if len(frame) > 6 else None))
    return frames, declared, starts


def channel_runs(frames):
    """Contiguous runs of in-frame frames, as the channel delivers them."""
    runs = []
    current = []
    for frame in frames:
        if current and frame["bit"] != current[-1]["bit"] + LANE_FRAME_BITS:
            runs.append(current)
            current = []
        current.append(frame)
    if current:
        runs.append(current)
    return runs


# BONDED LANES

@functools.lru_cache(maxsize=None)
def lane_byte_offsets():
    offsets = np.zeros(4 * LANE_FRAME_WORDS, dtype=np.int64)
    for position in range(LANE_FRAME_WORDS):
        segment, word = divmod(position, 1020)
        block_index, word_in_block = divmod(word, 4)
        block = 4 * block_index + (4 - segment) % 4
        base = 16 * block + 4 * word_in_block
        offsets[4 * position:4 * position + 4] = np.arange(base, base + 4)
    return offsets


def receive_bonded(lanes, kind="otu3"):
    mask = descrambler_sequence()
    lane_state = []
    for words in lanes:
        lane_bits = np.unpackbits(np.asarray(words, dtype=">u4").view(np.uint8))
        starts, declared = run_framer(words)
        locked = [start for start in starts if start["in_frame"]]
        base = locked[0]["bit"]
        raw = aligned_bytes(lane_bits, base, len(lane_bits) // 8)
        offsets = lane_byte_offsets()
        count = len(raw)
        repeats = -(-count // len(offsets))
        plain = raw ^ np.tile(mask[offsets], repeats)[:count]
        logical = int(plain[6]) & 3
        boundaries = []
        for position in range(0, count // 4, 1020):
            number = (logical + position // 1020) % 4
            cycle = detect_cycle(base + 32 * position)
            boundaries.append({"position": position, "number": number, "cycle": cycle})
        lane_state.append({"plain": plain, "logical": logical, "declared": declared[0],
                           "boundaries": boundaries})

    zero = [[b for b in state["boundaries"] if b["number"] == 0 and b["cycle"] >= state["declared"]]
            for state in lane_state]
    chosen = None
    for reference in zero[0]:
        picks = []
        for lane in zero:
            near = [b for b in lane if abs(b["cycle"] - reference["cycle"]) < 510]
            if not near:
                break
            picks.append(near[0])
        if len(picks) == 4:
            chosen = picks
            break
    if chosen is None:
        raise ValueError("no common frame 0 boundary")

    by_logical = {state["logical"]: (state, pick) for state, pick in zip(lane_state, chosen)}
    if sorted(by_logical) != [0, 1, 2, 3]:
        raise ValueError("logical lanes are not a permutation")

    frames = []
    index = 0
    while True:
        number = index % 4
        frame = np.zeros(16320, dtype=np.uint8)
        present = np.zeros(16320, dtype=bool)
        for block in range(1020):
            state, pick = by_logical[(number + block) % 4]
            first = 4 * (pick["position"] + 1020 * index) + 16 * (block // 4)
            piece = state["plain"][first:first + 16]
            frame[16 * block:16 * block + len(piece)] = piece
            present[16 * block:16 * block + len(piece)] = True
        if not present.any():
            break
        received = frame[:int(np.argmin(present))] if not present.all() else frame
        client, jc, disagree = demap_frame(received, kind)
        frames.append({"number": number, "mfas": int(frame[6]), "client": client, "jc": jc,
                       "disagree": disagree})
        if not present.all():
            break
        index += 1

    return frames, [state["declared"] for state in lane_state], \
        [state["logical"] for state in lane_state], chosen
