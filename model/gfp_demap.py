import numpy as np

from .bits import crc16, crc16_of_all_words

HEADER_MASK = (0xB6, 0xAB, 0x31, 0xE0)
CLIENT_PLI = 8796
TYPE_NAME = {1: 0x1E, 2: 0x2D, 3: 0x33, 4: 0x4B, 5: 0x55, 6: 0x66, 7: 0x78, 8: 0x87,
             9: 0x99, 10: 0xAA, 11: 0xB4, 12: 0xCC, 13: 0xD2, 14: 0xE1, 15: 0xFF}

_CRC16 = None


def header_ok(stream):
    global _CRC16
    if _CRC16 is None:
        _CRC16 = crc16_of_all_words()
    data = np.asarray(stream, dtype=np.uint32)
    if len(data) < 4:
        return np.zeros(0, dtype=bool), np.zeros(0, dtype=np.uint32)
    pli = ((data[:-3] ^ HEADER_MASK[0]) << 8) | (data[1:-2] ^ HEADER_MASK[1])
    chec = ((data[2:-1] ^ HEADER_MASK[2]) << 8) | (data[3:] ^ HEADER_MASK[3])
    good = (_CRC16[pli] == chec) & ((pli == 0) | (pli == CLIENT_PLI))
    return good, pli


# 513B EXPANSION

def expand(value):
    blocks = [None] * 8
    if value >> 512:
        for index in range(8):
            blocks[index] = (1, (value >> (64 * (7 - index))) & (2**64 - 1))
        return blocks

    slot = 0
    more = 1
    while more:
        entry = (value >> (64 * (7 - slot))) & (2**64 - 1)
        position = entry >> 61
        more = (entry >> 60) & 1
        code = (entry >> 56) & 0xF
        blocks[position] = (2, (TYPE_NAME.get(code, 0x1E) << 56) | (entry & (2**56 - 1)))
        slot += 1
    for position in range(8):
        if blocks[position] is None:
            blocks[position] = (1, (value >> (64 * (7 - slot))) & (2**64 - 1))
            slot += 1
    return blocks


def blocks_to_bits(blocks):
    value = 0
    for sync, payload in blocks:
        value = (value << 66) | (sync << 64) | payload
    count = 66 * len(blocks)
    return np.unpackbits(np.frombuffer(value.to_bytes(-(-count // 8) + 1, "big"), np.uint8))[-count:]


# DELINEATION

def delineate(stream):
    """Client frames delivered from a payload byte stream that starts in HUNT."""
    stream = np.asarray(stream, dtype=np.uint8)
    good, pli = header_ok(stream)
    history = np.zeros(43, dtype=np.uint8)
    delivered = []
    hec_errors = 0
    state = "HUNT"
    position = 0

    while True:
        if state == "HUNT":
            found = np.flatnonzero(good[position:])
            if not len(found):
                break
            position += int(found[0])
            state = "PRESYNC"
            deliver = False
        else:
            if position + 4 > len(stream):
                break
            if not good[position]:
                state = "HUNT"
                position += 1
                continue
            if state == "PRESYNC":
                state = "SYNC"
            deliver = True

        length = int(pli[position])
        area_start = position + 4
        area = stream[area_start:area_start + length]
        if length:
            scrambled = np.unpackbits(area)
            line = np.concatenate([history, scrambled])
            plain = np.packbits(scrambled ^ line[:len(scrambled)])
            history = line[-43:]
            if deliver:
                blocks, errors = unpack_area(plain)
                hec_errors += errors
                delivered.append({"header": position, "bits": blocks})
        position = area_start + length
        if position > len(stream):
            break
    return delivered, hec_errors


def unpack_area(plain):
    errors = 0
    if len(plain) >= 4:
        if plain[0] != 0x18 or plain[1] != 0x02 or \
                crc16(bytes(plain[:2])) != (int(plain[2]) << 8 | int(plain[3])):
            errors = 1
    bits = np.unpackbits(plain)
    out = []
    for index in range(17):
        start = 32 + 4128 * index
        for group in range(8):
            first = start + 513 * group
            piece = bits[first:first + 513]
            if len(piece) < 513:
                return (np.concatenate(out) if out else np.zeros(0, np.uint8)), errors
            value = int.from_bytes(np.packbits(np.concatenate([np.zeros(7, np.uint8), piece])).tobytes(), "big")
            out.append(blocks_to_bits(expand(value)))
    return np.concatenate(out), errors
