# Fanning-FBC tile format model

from typing import List, NamedTuple, Tuple

TILE_SIDE = 16
SUB_SIDE = 8
SUB_PIXELS = 64
SUBBLOCKS = 4
CHANNELS = 4
CHANNEL_NAMES = ("Y", "Co", "Cg", "A")
CHANNEL_BITS = (8, 9, 9, 8)
CHANNEL_SIGNED = (False, True, True, False)

K_BITS = 3
K_COUNT = 8
ESCAPE_ZEROS = 8
STREAM_LIMIT_BITS = 512

BODY_BYTES = 1024
SUB_BYTES = 256
STREAM_BYTES = 64
WORD_BYTES = 16
RAW_END = 16
MAX_END = 16
MODE_BIT = 80
ALL_STROBES = 0xFFFF


class ChannelCode(NamedTuple):
    stream: int
    length: int
    residuals: List[int]
    ks: List[int]
    escapes: int


class SubblockCode(NamedTuple):
    raw: bool
    ends: Tuple[int, ...]
    lengths: Tuple[int, ...]
    channels: Tuple[ChannelCode, ...]


class Beat(NamedTuple):
    offset: int
    data: bytes
    strobe: int


class TileCode(NamedTuple):
    header: int
    body: bytes
    mask: bytes
    beats: List[Beat]
    subblocks: List[SubblockCode]


# Pixels

def unpack_pixel(pixel):
    return pixel & 0xFF, (pixel >> 8) & 0xFF, (pixel >> 16) & 0xFF, (pixel >> 24) & 0xFF


def pack_pixel(red, green, blue, alpha):
    return (red & 0xFF) | (green & 0xFF) << 8 | (blue & 0xFF) << 16 | (alpha & 0xFF) << 24


def forward_ycocg(pixel):
    red, green, blue, alpha = unpack_pixel(pixel)
    co = red - blue
    t = blue + (co >> 1)
    cg = green - t
    y = t + (cg >> 1)
    return y, co, cg, alpha


# The result is cut to 8 bits a component. Only a corrupt stream can give a
# Y, Co, Cg triple that no pixel maps to.
def inverse_ycocg(y, co, cg, alpha):
    t = y - (cg >> 1)
    green = cg + t
    blue = t - (co >> 1)
    red = blue + co
    return pack_pixel(red, green, blue, alpha)


def subblock_pixels(tile, s):
    top = SUB_SIDE * (s // 2)
    left = SUB_SIDE * (s % 2)
    return [tile[top + p // SUB_SIDE][left + p % SUB_SIDE] for p in range(SUB_PIXELS)]


def tile_to_beats(tile):
    beats = []
    for b in range(64):
        row = b // 4
        col = 4 * (b % 4)
        word = 0
        for i in range(4):
            word |= tile[row][col + i] << (32 * i)
        beats.append(word)
    return beats


def beats_to_tile(beats):
    tile = [[0] * TILE_SIDE for _ in range(TILE_SIDE)]
    for b, word in enumerate(beats):
        for i in range(4):
            tile[b // 4][4 * (b % 4) + i] = (word >> (32 * i)) & 0xFFFFFFFF
    return tile


# Prediction and residuals

def predict(samples, p):
    row, col = divmod(p, SUB_SIDE)
    if p == 0:
        return 0
    if row == 0:
        return samples[p - 1]
    if col == 0:
        return samples[p - SUB_SIDE]

    a = samples[p - 1]
    b = samples[p - SUB_SIDE]
    c = samples[p - SUB_SIDE - 1]
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def fold(e):
    return 2 * e if e >= 0 else -2 * e - 1


def unfold(m):
    return m >> 1 if m % 2 == 0 else -(m >> 1) - 1


def reconstruct(pred, m, bits, signed):
    value = (pred + unfold(m)) % (1 << bits)
    return wrap_signed(value, bits) if signed else value


def channel_residuals(samples, bits):
    return [fold(wrap_signed(samples[p] - predict(samples, p), bits)) for p in range(SUB_PIXELS)]


# Rice parameter

def code_length(m, k, bits):
    q = m >> k
    return q + 1 + k if q < ESCAPE_ZEROS else ESCAPE_ZEROS + bits


def group_cost(group, k, bits):
    return sum(code_length(m, k, bits) for m in group)


def choose_k(group, bits):
    best_k = 0
    best_cost = group_cost(group, 0, bits)
    for k in range(1, K_COUNT):
        cost = group_cost(group, k, bits)
        if cost < best_cost:
            best_k = k
            best_cost = cost
    return best_k, best_cost


# Bit streams

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, field, width):
        self.value |= (field & ((1 << width) - 1)) << self.length
        self.length += width


class BitReader:
    def __init__(self, value):
        self.value = value
        self.position = 0

    def take(self, width):
        field = (self.value >> self.position) & ((1 << width) - 1)
        self.position += width
        return field


def encode_channel(samples, bits):
    residuals = channel_residuals(samples, bits)
    writer = BitWriter()
    ks = []
    escapes = 0
    for row in range(SUB_SIDE):
        group = residuals[SUB_SIDE * row:SUB_SIDE * (row + 1)]
        k, _ = choose_k(group, bits)
        ks.append(k)
        writer.put(k, K_BITS)
        for m in group:
            q = m >> k
            if q < ESCAPE_ZEROS:
                writer.put(0, q)
                writer.put(1, 1)
                writer.put(m, k)
            else:
                writer.put(0, ESCAPE_ZEROS)
                writer.put(m, bits)
                escapes += 1
    return ChannelCode(writer.value, writer.length, residuals, ks, escapes)


# Decode a substream. Bits past the stream are zero, so every stream yields
# 64 samples. Returns the samples and the number of bits consumed.
def decode_channel(stream, bits, signed):
    reader = BitReader(stream)
    samples = []
    for row in range(SUB_SIDE):
        k = reader.take(K_BITS)
        for col in range(SUB_SIDE):
            zeros = 0
            while zeros < ESCAPE_ZEROS and reader.take(1) == 0:
                zeros += 1
            if zeros == ESCAPE_ZEROS:
                m = reader.take(bits)
            else:
                m = (zeros << k) | reader.take(k)
            pred = predict(samples, len(samples))
            samples.append(reconstruct(pred, m, bits, signed))
    return samples, reader.position


# Sub-blocks

def end_offset(length):
    return (length + 31) // 32


def encode_subblock(pixels):
    planes = list(zip(*(forward_ycocg(pixel) for pixel in pixels)))
    channels = tuple(encode_channel(list(planes[c]), CHANNEL_BITS[c]) for c in range(CHANNELS))
    lengths = tuple(code.length for code in channels)
    raw = max(lengths) > STREAM_LIMIT_BITS
    if raw:
        ends = (RAW_END,) * CHANNELS
    else:
        ends = tuple(end_offset(length) for length in lengths)
    return SubblockCode(raw, ends, lengths, channels)


def header_field(header, s, c):
    return (header >> (5 * (4 * s + c))) & 0x1F


def header_raw(header, s):
    return (header >> (MODE_BIT + s)) & 1 == 1


def build_header(subblocks):
    header = 0
    for s, code in enumerate(subblocks):
        for c in range(CHANNELS):
            header |= code.ends[c] << (5 * (4 * s + c))
        if code.raw:
            header |= 1 << (MODE_BIT + s)
    return header


def subblock_beats(s, code, pixels):
    base = SUB_BYTES * s
    beats = []
    if code.raw:
        data = b"".join(pixel.to_bytes(4, "little") for pixel in pixels)
        for w in range(SUB_BYTES // WORD_BYTES):
            chunk = data[WORD_BYTES * w:WORD_BYTES * (w + 1)]
            beats.append(Beat(base + WORD_BYTES * w, chunk, ALL_STROBES))
        return beats

    for c in range(CHANNELS):
        used = 4 * code.ends[c]
        data = code.channels[c].stream.to_bytes(STREAM_BYTES, "little")
        for w in range((used + WORD_BYTES - 1) // WORD_BYTES):
            strobe = 0
            for i in range(WORD_BYTES):
                if WORD_BYTES * w + i < used:
                    strobe |= 1 << i
            chunk = data[WORD_BYTES * w:WORD_BYTES * (w + 1)]
            beats.append(Beat(base + STREAM_BYTES * c + WORD_BYTES * w, chunk, strobe))
    return beats


# Tiles

def encode_tile(tile):
    subblocks = []
    beats = []
    for s in range(SUBBLOCKS):
        pixels = subblock_pixels(tile, s)
        code = encode_subblock(pixels)
        subblocks.append(code)
        beats.extend(subblock_beats(s, code, pixels))

    body = bytearray(BODY_BYTES)
    mask = bytearray(BODY_BYTES)
    for beat in beats:
        for i in range(WORD_BYTES):
            if beat.strobe >> i & 1:
                body[beat.offset + i] = beat.data[i]
                mask[beat.offset + i] = 1

    return TileCode(build_header(subblocks), bytes(body), bytes(mask), beats, subblocks)


# Decode one sub-block from a header and the tile's 1 KiB body slot. End
# offsets above 16 read as 16 and bytes at or past an end offset read as
# zero, as the decoder lane does with a corrupt header.
def decode_subblock_detail(header, body, s):
    base = SUB_BYTES * s
    if header_raw(header, s):
        pixels = [int.from_bytes(body[base + 4 * p:base + 4 * p + 4], "little")
                  for p in range(SUB_PIXELS)]
        return pixels, None

    planes = []
    consumed = []
    for c in range(CHANNELS):
        end = min(header_field(header, s, c), MAX_END)
        start = base + STREAM_BYTES * c
        stream = int.from_bytes(body[start:start + 4 * end], "little")
        samples, used = decode_channel(stream, CHANNEL_BITS[c], CHANNEL_SIGNED[c])
        planes.append(samples)
        consumed.append(used)
    pixels = [inverse_ycocg(*(planes[c][p] for c in range(CHANNELS))) for p in range(SUB_PIXELS)]
    return pixels, consumed


def decode_subblock(header, body, s):
    return decode_subblock_detail(header, body, s)[0]


def decode_tile(header, body):
    tile = [[0] * TILE_SIDE for _ in range(TILE_SIDE)]
    for s in range(SUBBLOCKS):
        pixels = decode_subblock(header, body, s)
        top = SUB_SIDE * (s // 2)
        left = SUB_SIDE * (s % 2)
        for p, pixel in enumerate(pixels):
            tile[top + p // SUB_SIDE][left + p % SUB_SIDE] = pixel
    return tile


def subblock_bits(code):
    return SUB_BYTES * 8 if code.raw else sum(code.lengths)
