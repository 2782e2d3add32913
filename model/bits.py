import numpy as np


# BIT AND WORD PACKING

def words_of_bits(bits):
    return np.packbits(bits).view(">u4").astype(np.uint32)


def padded_words(bits):
    spare = (-len(bits)) % 32
    return words_of_bits(np.concatenate([bits, np.zeros(spare, np.uint8)]))


def write_hex(path, values):
    path.write_text("".join(f"{int(value):08x}\n" for value in values))


# CRC-16 FOR cHEC AND tHEC

def crc16(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def crc16_of_all_words():
    basis = [crc16(((1 << bit) >> 8, (1 << bit) & 0xFF)) for bit in range(16)]
    values = np.arange(65536, dtype=np.uint32)
    table = np.zeros(65536, dtype=np.uint32)
    for bit in range(16):
        table ^= np.where((values >> bit) & 1, basis[bit], 0).astype(np.uint32)
    return table


# CRC-24 FOR SUPERBLOCKS
# Generator x^24+x^21+x^20+x^17+x^15+x^11+x^9+x^8+x^6+x^5+x+1, zero start, MSB first.

CRC24_POLY = 0x328B63


def _crc24_table():
    table = []
    for byte in range(256):
        crc = byte << 16
        for _ in range(8):
            crc = ((crc << 1) ^ CRC24_POLY) if crc & 0x800000 else (crc << 1)
            crc &= 0xFFFFFF
        table.append(crc)
    return table


CRC24_TABLE = _crc24_table()


def crc24(data):
    crc = 0
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFF) ^ CRC24_TABLE[((crc >> 16) ^ byte) & 0xFF]
    return crc


def crc24_bitwise(bits):
    crc = 0
    for bit in bits:
        feedback = ((crc >> 23) & 1) ^ int(bit)
        crc = (crc << 1) & 0xFFFFFF
        if feedback:
            crc ^= CRC24_POLY
    return crc
