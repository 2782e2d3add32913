import numpy as np

from .bits import crc16, crc24

BLOCKS_PER_CLIENT_FRAME = 1088
CLIENT_FRAME_BITS = BLOCKS_PER_CLIENT_FRAME * 66
CLIENT_PLI = 8796
CORE_HEADER_MASK = bytes([0xB6, 0xAB, 0x31, 0xE0])
TYPE_FIELD = bytes([0x18, 0x02])

TYPE_CODE = {0x1E: 1, 0x2D: 2, 0x33: 3, 0x4B: 4, 0x55: 5, 0x66: 6, 0x78: 7, 0x87: 8,
             0x99: 9, 0xAA: 10, 0xB4: 11, 0xCC: 12, 0xD2: 13, 0xE1: 14, 0xFF: 15}
TERMINATE_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]
RARE_TYPES = [0x2D, 0x33, 0x55, 0x66]


# 64B/66B CLIENT

class BlockSource:
    def __init__(self, rng):
        self.rng = rng
        self.control = []
        self.payload = []

    def _control_block(self, block_type):
        rest = np.zeros(7, dtype=np.uint8)
        if block_type == 0x78:
            rest[:] = self.rng.integers(0, 256, 7)
        elif block_type in TERMINATE_TYPES:
            data_bytes = TERMINATE_TYPES.index(block_type)
            rest[:data_bytes] = self.rng.integers(0, 256, data_bytes)
        elif block_type != 0x1E:
            rest[:3] = self.rng.integers(0, 256, 3)
            rest[3] = self.rng.integers(0, 16) << 4
        self.control.append(True)
        self.payload.append(np.concatenate([[block_type], rest]).astype(np.uint8))

    def _packet(self):
        self._control_block(0x78)
        length = int(self.rng.integers(20, 270))
        data = self.rng.integers(0, 256, (length, 8), dtype=np.uint8)
        self.control.extend([False] * length)
        self.payload.extend(data)
        self._control_block(TERMINATE_TYPES[int(self.rng.integers(0, 8))])
        for _ in range(int(self.rng.integers(1, 5))):
            self._control_block(0x1E)
        draw = self.rng.random()
        if draw < 0.1:
            self._control_block(0x4B)
        elif draw < 0.2:
            self._control_block(RARE_TYPES[int(self.rng.integers(0, 4))])

    def take(self, count):
        while len(self.control) < count:
            self._packet()
        control = np.array(self.control[:count], dtype=bool)
        payload = np.array(self.payload[:count], dtype=np.uint8)
        del self.control[:count]
        del self.payload[:count]
        return control, payload


# 513B TRANSCODING

def transcode(control, payload):
    value = 1 if not control.any() else 0
    if value:
        for block in payload:
            value = (value << 64) | int.from_bytes(block.tobytes(), "big")
        return value

    positions = np.flatnonzero(control)
    for order, position in enumerate(positions):
        more = 1 if order < len(positions) - 1 else 0
        block = payload[position]
        entry = (int(position) << 61) | (more << 60) | (TYPE_CODE[int(block[0])] << 56)
        entry |= int.from_bytes(block[1:].tobytes(), "big")
        value = (value << 64) | entry
    for position in np.flatnonzero(~control):
        value = (value << 64) | int.from_bytes(payload[position].tobytes(), "big")
    return value


def superblock(control, payload):
    value = 0
    for group in range(8):
        span = slice(8 * group, 8 * group + 8)
        value = (value << 513) | transcode(control[span], payload[span])
    body = value.to_bytes(513, "big")
    return body + crc24(body).to_bytes(3, "big")


def blocks_to_bits(control, payload):
    sync = np.where(control, 2, 1).astype(np.uint8)
    sync_bits = np.stack([(sync >> 1) & 1, sync & 1], axis=1)
    return np.hstack([sync_bits, np.unpackbits(payload, axis=1)]).reshape(-1)


# GFP FRAMES

def core_header(pli):
    plain = pli.to_bytes(2, "big") + crc16(pli.to_bytes(2, "big")).to_bytes(2, "big")
    return bytes(a ^ b for a, b in zip(plain, CORE_HEADER_MASK))


def scramble_x43(bits):
    spare = (-len(bits)) % 43
    rows = np.concatenate([bits, np.zeros(spare, np.uint8)]).reshape(-1, 43)
    return np.bitwise_xor.accumulate(rows, axis=0).reshape(-1)[:len(bits)]


# Client frames are sent while the client has delivered enough blocks, idle frames otherwise.
class GfpStream:
    def __init__(self, rng, slow_ppm, no_idle_before):
        self.blocks = BlockSource(rng)
        self.credit_per_byte = CLIENT_FRAME_BITS / (CLIENT_PLI + 4) * (1 - slow_ppm * 1e-6)
        self.no_idle_before = no_idle_before

    def build(self, length):
        pieces = []
        areas = []
        frames = []
        position = 0
        consumed = 0
        type_header = TYPE_FIELD + crc16(TYPE_FIELD).to_bytes(2, "big")

        while position < length:
            arrived = (position + CLIENT_PLI + 4) * self.credit_per_byte
            if position >= self.no_idle_before and arrived < consumed + CLIENT_FRAME_BITS:
                pieces.append(core_header(0))
                frames.append({"start": position, "client": None})
                position += 4
                continue

            control, payload = self.blocks.take(BLOCKS_PER_CLIENT_FRAME)
            body = [superblock(control[64 * index:64 * index + 64],
                               payload[64 * index:64 * index + 64]) for index in range(17)]
            area = type_header + b"".join(body) + bytes(20)
            frames.append({
                "start": position,
                "client": len(areas),
                "bits": blocks_to_bits(control, payload),
            })
            pieces.append(core_header(CLIENT_PLI))
            pieces.append(None)
            areas.append(np.frombuffer(area, dtype=np.uint8))
            consumed += CLIENT_FRAME_BITS
            position += CLIENT_PLI + 4

        scrambled = np.packbits(scramble_x43(np.unpackbits(np.concatenate(areas))))
        scrambled = scrambled.reshape(len(areas), CLIENT_PLI)
        stream = []
        area_index = 0
        for piece in pieces:
            if piece is None:
                stream.append(scrambled[area_index])
                area_index += 1
            else:
                stream.append(np.frombuffer(piece, dtype=np.uint8))
        return np.concatenate(stream), frames
