import functools

import numpy as np

ROW_BYTES = 4080
FRAME_BYTES = 16320
FRAME_BITS = FRAME_BYTES * 8
FAS = np.array([0xF6, 0xF6, 0xF6, 0x28, 0x28, 0x28], dtype=np.uint8)

FIXED_STUFF_COLUMNS = {
    "otu2": [(1905, 1920)],
    "otu3": [(1265, 1280), (2545, 2560)],
}

JC_BYTES = [15, ROW_BYTES + 15, 2 * ROW_BYTES + 15]
NJO_BYTE = 3 * ROW_BYTES + 15
PJO_BYTE = 3 * ROW_BYTES + 16


# COLUMN MAP

@functools.lru_cache(maxsize=None)
def payload_bytes_by_row(kind):
    stuff = FIXED_STUFF_COLUMNS[kind]
    columns = [column for column in range(17, 3825)
               if not any(first <= column <= last for first, last in stuff)]
    offsets = np.array(columns, dtype=np.int64) - 1
    return tuple(offsets + ROW_BYTES * row for row in range(4))


def payload_order(kind, decision):
    rows = payload_bytes_by_row(kind)
    last_row = rows[3]
    if decision == 3:
        last_row = last_row[last_row != PJO_BYTE]
    pieces = list(rows[:3])
    if decision == 1:
        pieces.append(np.array([NJO_BYTE], dtype=np.int64))
    pieces.append(last_row)
    return np.concatenate(pieces)


def majority(copies):
    first, second, third = copies
    return (first & second) | (first & third) | (second & third)


# FRAME SYNCHRONOUS SCRAMBLER

@functools.lru_cache(maxsize=None)
def scrambler_mask():
    mask = np.zeros(FRAME_BYTES, dtype=np.uint8)
    state = 0xFFFF
    for index in range(6, FRAME_BYTES):
        value = 0
        for _ in range(8):
            out = (state >> 15) & 1
            feedback = out ^ ((state >> 11) & 1) ^ ((state >> 2) & 1) ^ (state & 1)
            state = ((state << 1) & 0xFFFF) | feedback
            value = (value << 1) | out
        mask[index] = value
    return mask


# CLIENT BYTE SOURCE

class ByteSource:
    def __init__(self, data):
        self.data = data
        self.cursor = 0

    def take(self, count):
        if self.cursor + count > len(self.data):
            raise ValueError("client source exhausted")
        piece = self.data[self.cursor:self.cursor + count]
        self.cursor += count
        return piece


# FRAME BUILDER

class FrameMapper:
    def __init__(self, kind, source, mfas, rng):
        self.kind = kind
        self.source = source
        self.mfas = mfas
        self.rng = rng

    def next_frame(self, jc_copies=(0, 0, 0)):
        frame = self.rng.integers(0, 256, FRAME_BYTES, dtype=np.uint8)
        frame[0:6] = FAS
        frame[6] = self.mfas
        for row, copy in enumerate(jc_copies):
            frame[JC_BYTES[row]] = (frame[JC_BYTES[row]] & 0xFC) | copy

        decision = majority(jc_copies)
        positions = payload_order(self.kind, decision)
        start = self.source.cursor
        frame[positions] = self.source.take(len(positions))

        record = {
            "mfas": self.mfas,
            "decision": decision,
            "copies": tuple(jc_copies),
            "positions": positions,
            "stream_start": start,
        }
        self.mfas = (self.mfas + 1) & 0xFF
        return frame ^ scrambler_mask(), record


# OTL3.4 STRIPING

def stripe_otu3(frame, mfas):
    blocks = frame.reshape(1020, 16)
    lanes = []
    for logical in range(4):
        first = (logical - mfas) % 4
        lanes.append(blocks[first::4].reshape(-1))
    return lanes


# SERIAL LANE

def lane_words(stream_bits, start_bit, word_count):
    piece = stream_bits[start_bit:start_bit + 32 * word_count]
    if len(piece) != 32 * word_count:
        raise ValueError("lane stream too short")
    return np.packbits(piece).view(">u4").astype(np.uint32)
