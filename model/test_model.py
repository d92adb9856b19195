#!/usr/bin/env python3
# Fanning-FBC model self-test

import os
import random
import sys

import fbc_model as fbc
import gen_cases

CASE_SETS = ("workload", "mixed", "raw", "frontload", "edge", "decode", "packer", "repeat", "band", "dense", "sized", "late", "front", "switch")

failures = 0


def check(condition, label):
    global failures
    if not condition:
        failures += 1
        print("  FAIL %s" % label)
    return condition


def stream_bits(code):
    return "".join(str(code.stream >> i & 1) for i in range(code.length))


def single_subblock_tile(pixels):
    return gen_cases.tile_from_subblocks([pixels, [0] * 64, [0] * 64, [0] * 64])


# Transform and residuals

def test_transform():
    print("YCoCg-R: every R and B at six G values, and 100000 random pixels")
    rng = random.Random(11)
    pixels = [fbc.pack_pixel(red, green, blue, 255 - red)
              for green in (0, 1, 127, 128, 254, 255) for red in range(256) for blue in range(256)]
    pixels += [rng.getrandbits(32) for _ in range(100000)]
    bad = 0
    for pixel in pixels:
        y, co, cg, alpha = fbc.forward_ycocg(pixel)
        if not (0 <= y <= 255 and -255 <= co <= 255 and -255 <= cg <= 255):
            bad += 1
        elif fbc.inverse_ycocg(y, co, cg, alpha) != pixel:
            bad += 1
    check(bad == 0, "%d pixels out of range or not restored" % bad)

    # check hand values
    check(fbc.forward_ycocg(fbc.pack_pixel(255, 127, 0, 9)) == (127, 255, 0, 9), "R=255 G=127 B=0")
    check(fbc.forward_ycocg(fbc.pack_pixel(1, 2, 0, 4)) == (1, 1, 2, 4), "R=1 G=2 B=0")
    check(fbc.forward_ycocg(fbc.pack_pixel(255, 0, 255, 0)) == (127, 0, -255, 0), "R=255 G=0 B=255")


def test_residuals():
    print("residual wrap, fold and reconstruction over every sample and prediction")
    bad = 0
    for bits, signed, low, high in ((8, False, 0, 255), (9, True, -255, 255)):
        for x in range(low, high + 1):
            for pred in range(low, high + 1):
                m = fbc.fold(fbc.wrap_signed(x - pred, bits))
                if not 0 <= m < 1 << bits or fbc.reconstruct(pred, m, bits, signed) != x:
                    bad += 1
    check(bad == 0, "%d residuals not restored" % bad)
    check([fbc.fold(e) for e in (0, -1, 1, -2, 127, -128)] == [0, 1, 2, 3, 254, 255], "fold values")
    check(fbc.wrap_signed(256, 9) == -256 and fbc.wrap_signed(-255, 8) == 1, "wrap values")


def test_prediction():
    print("MED prediction and edge rules")
    cases = ((10, 20, 30, 10), (10, 20, 5, 20), (10, 20, 15, 15), (20, 10, 12, 18),
             (-100, 50, -20, -30), (-5, -9, -5, -9), (-5, -9, -200, -5))
    for a, b, c, expected in cases:
        samples = [c, b, 0, 0, 0, 0, 0, 0, a]
        check(fbc.predict(samples, 9) == expected, "a=%d b=%d c=%d gives %d" % (a, b, c, expected))
    samples = list(range(100, 164))
    check(fbc.predict(samples, 0) == 0, "pixel 0 predicts 0")
    check(fbc.predict(samples, 5) == 104, "row 0 predicts from the left")
    check(fbc.predict(samples, 16) == 108, "column 0 predicts from above")


def test_layout():
    print("beat order and sub-block mapping")
    tile = [[row << 8 | col for col in range(16)] for row in range(16)]
    beats = fbc.tile_to_beats(tile)
    ok = True
    for b, word in enumerate(beats):
        s = 2 * (b // 32) + (b % 4) // 2
        for i in range(4):
            pixel = word >> (32 * i) & 0xFFFFFFFF
            ok &= pixel == (b // 4) << 8 | (4 * (b % 4) + i)
            ok &= pixel in fbc.subblock_pixels(tile, s)
    check(ok, "beat b holds row b/4, columns 4*(b%4) up, of sub-block 2*(b/32)+(b%4)/2")
    check(fbc.beats_to_tile(beats) == tile, "beats back to tile")
    check(fbc.subblock_pixels(tile, 3)[9] == (9 << 8 | 9), "sub-block 3 pixel 9 at row 9 column 9")


# Hand-checked streams

ZERO_ROW = "000" "11111111"


def test_constant():
    print("hand case: all-zero tile")
    code = fbc.encode_tile([[0] * 16 for _ in range(16)])
    for s, sub in enumerate(code.subblocks):
        for c, channel in enumerate(sub.channels):
            check(stream_bits(channel) == ZERO_ROW * 8, "sub-block %d %s stream" % (s, fbc.CHANNEL_NAMES[c]))
        check(sub.ends == (3, 3, 3, 3) and not sub.raw, "sub-block %d end offsets" % s)
    check(code.header == 0x18C6318C6318C6318C63, "header %#x" % code.header)
    check(code.body[0:4] == bytes([0xF8, 0xC7, 0x3F, 0xFE]), "first body bytes LSB first")
    check(code.body[11] == 0 and code.mask[11] == 1 and code.mask[12] == 0, "padding byte 11 written as zero")
    check(len(code.beats) == 16, "16 body beats")
    check(all(beat.strobe == 0x0FFF for beat in code.beats), "strobes cover 12 bytes")
    check([beat.offset for beat in code.beats] == [256 * s + 64 * c for s in range(4) for c in range(4)],
          "beat offsets")


def test_one_pixel():
    print("hand case: one pixel (R=1 G=2 B=0 A=4) at pixel 9 of a zero sub-block")
    pixels = [0] * 64
    pixels[9] = fbc.pack_pixel(1, 2, 0, 4)
    expected = {
        "Y": ZERO_ROW + "000" "1" "001" "01" "11111" + "000" "1" "01" "111111" + ZERO_ROW * 5,
        "Co": ZERO_ROW + "000" "1" "001" "01" "11111" + "000" "1" "01" "111111" + ZERO_ROW * 5,
        "Cg": ZERO_ROW + "000" "1" "00001" "0001" "11111" + "000" "1" "0001" "111111" + ZERO_ROW * 5,
        "A": ZERO_ROW + "100" "10" "000010" "00011" "10" "10" "10" "10" "10"
             + "000" "1" "00000001" "111111" + ZERO_ROW * 5,
    }
    sub = fbc.encode_subblock(pixels)
    for c, name in enumerate(fbc.CHANNEL_NAMES):
        check(stream_bits(sub.channels[c]) == expected[name], "%s stream" % name)
    check(sub.lengths == (92, 92, 98, 110), "lengths %s" % (sub.lengths,))
    check(sub.ends == (3, 3, 4, 4), "end offsets %s" % (sub.ends,))
    check(sub.channels[3].ks == [0, 1, 0, 0, 0, 0, 0, 0], "A takes k = 1 in row 1")


def test_escapes():
    print("hand case: escapes in 8-bit and 9-bit channels")
    pixels = [0] * 64
    pixels[0] = fbc.pack_pixel(0, 0, 0, 200)
    sub = fbc.encode_subblock(pixels)
    alpha = ("000" "00000000" "11110110" "00000000" "00001110" "111111"
             + "000" "00000000" "00001110" "1111111" + ZERO_ROW * 6)
    check(stream_bits(sub.channels[3]) == alpha, "A escapes of 111 and 112")
    check(sub.channels[3].escapes == 3 and sub.lengths[3] == 133, "A escape count and length")

    pixels[0] = fbc.pack_pixel(255, 127, 0, 0)
    sub = fbc.encode_subblock(pixels)
    luma = ("000" "00000000" "01111111" "00000000" "10111111" "111111"
            + "000" "00000000" "10111111" "1111111" + ZERO_ROW * 6)
    chroma = ("000" "00000000" "011111111" "00000000" "101111111" "111111"
              + "000" "00000000" "101111111" "1111111" + ZERO_ROW * 6)
    check(stream_bits(sub.channels[0]) == luma, "Y escapes of 254 and 253")
    check(stream_bits(sub.channels[1]) == chroma, "Co escapes of 510 and 509 in 9 bits")
    check(sub.lengths == (133, 136, 88, 88), "lengths %s" % (sub.lengths,))

    # q = 7 stays a Rice code, q = 8 escapes
    check(fbc.code_length(7, 0, 8) == 8 and fbc.code_length(8, 0, 8) == 16, "q = 7 and q = 8 at k = 0")
    check(fbc.code_length(127, 4, 8) == 12 and fbc.code_length(128, 4, 8) == 16, "q = 7 and q = 8 at k = 4")
    check(fbc.code_length(511, 5, 9) == 17, "escape length 8 + B")


def test_tie():
    print("hand case: ties take the smallest k")
    check(fbc.choose_k([1] * 8, 8) == (0, 16), "k = 0 and k = 1 both cost 16")
    check(fbc.choose_k([2] * 8, 9) == (0, 24), "k = 0, 1 and 2 all cost 24")
    check(fbc.choose_k([4] * 8, 8) == (1, 32), "k = 1, 2 and 3 all cost 32")

    pixels = [gen_cases.y_pixel(255 - p // 8 - p % 8) for p in range(64)]
    sub = fbc.encode_subblock(pixels)
    check(stream_bits(sub.channels[0]) == ("000" + "01" * 8) * 8, "gradient Y stream, every m = 1 at k = 0")
    check(stream_bits(sub.channels[3]) == "000" "01" "1111111" + ZERO_ROW * 7, "A stream from prediction 0")

    rng = random.Random(12)
    bad = 0
    for _ in range(20000):
        bits = rng.choice((8, 9))
        scale = rng.randrange(bits + 1)
        group = [rng.randrange(1 << scale) for _ in range(8)]
        costs = [sum(fbc.code_length(m, k, bits) for m in group) for k in range(8)]
        best = costs.index(min(costs))
        if fbc.choose_k(group, bits) != (best, costs[best]):
            bad += 1
    check(bad == 0, "%d random groups chose a k other than the first cheapest" % bad)


# Raw threshold

def boundary_subblock(channel, rows):
    residuals = [m for row in rows for m in row]
    samples = gen_cases.samples_from_residuals(residuals, channel)
    return [gen_cases.CHANNEL_PIXEL[channel](value) for value in samples]


def test_limit():
    print("512-bit limit: exactly 512 stays coded, 513 goes raw")
    heavy = [[255] * 5 + [127] * 3] * 4 + [[255] * 4 + [127] * 4] * 3
    cases = (
        ("A", 3, heavy + [[0] * 8], 512),
        ("A", 3, heavy + [[1] + [0] * 7], 513),
        ("Co", 1, [[510] * 8] * 5 + [[1] * 8] * 3, 512),
        ("Co", 1, [[510] * 8] * 5 + [[1] * 8] * 2 + [[1] * 7 + [2]], 513),
    )
    for name, channel, rows, length in cases:
        pixels = boundary_subblock(channel, rows)
        tile = single_subblock_tile(pixels)
        code = fbc.encode_tile(tile)
        sub = code.subblocks[0]
        check(sub.lengths[channel] == length, "%s length %d, expected %d" % (name, sub.lengths[channel], length))
        if length <= 512:
            check(not sub.raw and sub.ends[channel] == 16, "%s %d bits coded with end 16" % (name, length))
            check(fbc.header_field(code.header, 0, channel) == 16 and not fbc.header_raw(code.header, 0),
                  "%s header" % name)
            check(sum(1 for beat in code.beats if beat.offset < 256) == sum((e + 3) // 4 for e in sub.ends),
                  "%s coded beats" % name)
        else:
            check(sub.raw and sub.ends == (16,) * 4, "%s %d bits raw" % (name, length))
            check(fbc.header_raw(code.header, 0) and all(fbc.header_field(code.header, 0, c) == 16
                                                         for c in range(4)), "%s header" % name)
            raw_bytes = b"".join(pixel.to_bytes(4, "little") for pixel in pixels)
            check(code.body[:256] == raw_bytes and code.mask[:256] == b"\x01" * 256, "%s raw body" % name)
            check([beat.strobe for beat in code.beats[:16]] == [0xFFFF] * 16, "%s 16 raw beats" % name)
        check(fbc.decode_tile(code.header, code.body) == tile, "%s round trip" % name)


# Round trips

def tile_kinds(rng):
    def noise():
        return [[rng.getrandbits(32) for _ in range(16)] for _ in range(16)]

    def flat():
        pixel = rng.getrandbits(32)
        return [[pixel] * 16 for _ in range(16)]

    def gradient():
        base = [rng.uniform(0, 255) for _ in range(4)]
        slope = [(rng.uniform(-9, 9), rng.uniform(-9, 9)) for _ in range(4)]
        return [[gen_cases.rgba(*(base[i] + slope[i][0] * r + slope[i][1] * c for i in range(4)))
                 for c in range(16)] for r in range(16)]

    def noisy_gradient():
        spread = rng.choice((1, 2, 4, 8, 16, 32, 64))
        tile = gradient()
        return [[pixel ^ rng.getrandbits(32) % spread * 0x01010101 for pixel in row] for row in tile]

    def palette():
        colors = [rng.getrandbits(32) for _ in range(rng.randrange(2, 5))]
        return [[rng.choice(colors) for _ in range(16)] for _ in range(16)]

    def extremes():
        colors = (0, 0xFFFFFFFF, 0xFF0000FF, 0xFFFF0000, 0x00FF00FF, 0xFF00FF00, 0x80FF00FF)
        return [[rng.choice(colors) for _ in range(16)] for _ in range(16)]

    def quarters():
        parts = [rng.choice((noise, flat, gradient, noisy_gradient))() for _ in range(4)]
        return [[parts[2 * (r // 8) + c // 8][r][c] for c in range(16)] for r in range(16)]

    return (noise, flat, gradient, noisy_gradient, palette, extremes, quarters)


def check_tile(tile, label):
    code = fbc.encode_tile(tile)
    ok = fbc.decode_tile(code.header, code.body) == tile
    ok &= code.header >> 84 == 0

    expected_beats = 0
    for s, sub in enumerate(code.subblocks):
        ok &= sub.raw == (max(sub.lengths) > 512)
        if sub.raw:
            expected_beats += 16
            continue
        ok &= sub.ends == tuple((length + 31) // 32 for length in sub.lengths)
        expected_beats += sum((end + 3) // 4 for end in sub.ends)
        _, consumed = fbc.decode_subblock_detail(code.header, code.body, s)
        ok &= consumed == list(sub.lengths)
        for c in range(4):
            start = 256 * s + 64 * c
            written = code.mask[start:start + 64]
            ok &= written == b"\x01" * (4 * sub.ends[c]) + b"\x00" * (64 - 4 * sub.ends[c])
            stream = int.from_bytes(code.body[start:start + 64], "little")
            ok &= stream == sub.channels[c].stream and stream >> sub.lengths[c] == 0
    ok &= len(code.beats) == expected_beats

    # replay the beats onto an empty slot
    replay = bytearray(1024)
    for beat in code.beats:
        ok &= beat.offset % 16 == 0
        for i in range(16):
            if beat.strobe >> i & 1:
                replay[beat.offset + i] = beat.data[i]
    ok &= bytes(replay) == code.body
    check(ok, label)
    return code


def test_round_trips():
    rng = random.Random(13)
    kinds = tile_kinds(rng)
    count = 700
    print("round trips: %d random and structured tiles" % count)
    raw = coded = 0
    for n in range(count):
        kind = kinds[n % len(kinds)]
        code = check_tile(kind(), "tile %d (%s)" % (n, kind.__name__))
        raw += sum(sub.raw for sub in code.subblocks)
        coded += sum(not sub.raw for sub in code.subblocks)
        if (n + 1) % 100 == 0:
            print("  %d tiles, %d coded and %d raw sub-blocks" % (n + 1, coded, raw))
    check(raw > 0 and coded > 0, "both modes seen")


# Corrupt headers

def test_corrupt():
    print("corrupt headers")
    rng = random.Random(14)
    pixels = boundary_subblock(3, [[255] * 5 + [127] * 3] * 4 + [[255] * 4 + [127] * 4] * 3 + [[0] * 8])
    tile = gen_cases.tile_from_subblocks([pixels, pixels, [0xFFFFFFFF] * 64, [0] * 64])
    code = fbc.encode_tile(tile)
    check(fbc.header_field(code.header, 0, 3) == 16, "A end offset is 16")

    # end offsets above 16
    field_shift = 5 * 3
    ok = True
    for end in range(17, 32):
        header = code.header & ~(0x1F << field_shift) | end << field_shift
        ok &= fbc.decode_subblock(header, code.body, 0) == pixels
    check(ok, "end offsets 17 to 31 read as 16")

    # zero Y slot read past bit 512 with garbage in the Co slot behind it
    body = bytes(64) + bytes(rng.randrange(1, 256) for _ in range(960))
    check(fbc.decode_subblock(31, body, 0) == [0] * 64, "end offset 31 never reads the next slot")

    # unused header bits
    check(fbc.decode_tile(code.header | rng.getrandbits(44) << 84, code.body) == tile, "bits 127:84 ignored")

    # stale bytes past every end offset
    stale = bytes(byte if written else rng.getrandbits(8) for byte, written in zip(code.body, code.mask))
    check(stale != code.body and fbc.decode_tile(code.header, stale) == tile, "bytes past end offsets ignored")

    # stream cut to zero words
    sub_fields = ((1 << 20) - 1) << 20
    header = code.header & ~sub_fields
    check(fbc.decode_subblock(header, code.body, 1) == [0] * 64, "end offsets 0 give zero pixels")

    # shortened stream still gives 64 pixels
    header = code.header & ~(0x1F << field_shift) | 5 << field_shift
    shortened = fbc.decode_subblock(header, code.body, 0)
    check(len(shortened) == 64, "shortened A stream gives 64 pixels")
    check([pixel & 0xFFFFFF for pixel in shortened] == [pixel & 0xFFFFFF for pixel in pixels], "RGB unchanged")
    check(shortened[:8] == pixels[:8] and shortened[8:] != pixels[8:], "A correct up to the cut")

    # raw mode ignores end offsets
    header = code.header | 1 << 80 | 0x7 << 0
    raw_pixels = [int.from_bytes(code.body[4 * p:4 * p + 4], "little") for p in range(64)]
    check(fbc.decode_subblock(header, code.body, 0) == raw_pixels, "raw mode reads the 256 bytes as pixels")

    # q = 7 at k = 7 gives m = 901, which no encoder writes
    body = bytearray(1024)
    body[0:2] = bytes([0x07, 0x2C])
    check(fbc.decode_subblock(1, bytes(body), 0) == [0x003D3D3D] * 64, "Y from m = 901 is 61")
    body = bytearray(1024)
    body[64:66] = bytes([0x07, 0x2C])
    check(fbc.decode_subblock(1 << 5, bytes(body), 0) == [0x00E2001F] * 64, "Co from m = 901 is 61, B wraps")

    # random headers and bodies
    trials = 3000
    bad = 0
    for _ in range(trials):
        header = rng.getrandbits(128)
        body = bytes(rng.getrandbits(8) for _ in range(1024)) if rng.random() < 0.5 else stale
        s = rng.randrange(4)
        result = fbc.decode_subblock(header, body, s)
        if len(result) != 64 or not all(0 <= pixel < 1 << 32 for pixel in result):
            bad += 1
    check(bad == 0, "%d of %d random headers gave no 64 pixels" % (bad, trials))


# Committed vectors

def read_hex(path):
    with open(path) as handle:
        lines = handle.read().split("\n")
    check(lines[0].startswith("//") and "model/gen_cases.py" in lines[0], "%s banner" % os.path.basename(path))
    return [line for line in lines[1:] if line]


def test_cases():
    root = gen_cases.CASES_DIR
    print("committed vectors in %s" % os.path.normpath(root))
    widths = {"count": 8, "tile": 4, "pix": 32, "hdr": 32, "body": 32, "strb": 4}
    for name in CASE_SETS:
        files = {}
        for kind in widths:
            path = os.path.join(root, "%s_%s.hex" % (name, kind))
            if not check(os.path.exists(path), "%s missing" % path):
                break
            files[kind] = read_hex(path)
            check(all(len(line) == widths[kind] for line in files[kind]), "%s_%s.hex width" % (name, kind))
        else:
            count = int(files["count"][0], 16)
            ok = len(files["count"]) == 1 and len(files["tile"]) == count and len(files["hdr"]) == count
            for kind in ("pix", "body", "strb"):
                ok &= len(files[kind]) == 64 * count
            if not check(ok, "%s line counts" % name):
                continue

            mismatches = 0
            wrong_pixels = 0
            early = 0
            for n in range(count):
                tile = fbc.beats_to_tile([int(line, 16) for line in files["pix"][64 * n:64 * n + 64]])
                code = fbc.encode_tile(tile)
                if name == "late":
                    early += not all(gen_cases.late_switch(sub) for sub in code.subblocks)
                if name == "switch":
                    early += not all(gen_cases.switch_rule(sub) for sub in code.subblocks)
                if name == "front":
                    early += not all(not sub.raw and min(sub.ends) >= 15 for sub in code.subblocks)
                header = int(files["hdr"][n], 16)
                body = b"".join(int(line, 16).to_bytes(16, "little") for line in files["body"][64 * n:64 * n + 64])
                mask = bytes(int(line, 16) >> i & 1 for line in files["strb"][64 * n:64 * n + 64] for i in range(16))
                mismatches += (header, body, mask) != (code.header, code.body, code.mask)
                wrong_pixels += fbc.decode_tile(header, body) != tile
            ok = check(mismatches == 0, "%s: %d of %d tiles differ from the model" % (name, mismatches, count))
            ok &= check(wrong_pixels == 0, "%s: %d of %d tiles decode to other pixels" % (name, wrong_pixels, count))
            ok &= check(early == 0, "%s: %d of %d tiles have a sub-block that breaks the set's rule" % (name, early, count))
            if ok:
                print("  %-10s %3d tiles match the model and decode to their pixels" % (name, count))


def main():
    test_transform()
    test_residuals()
    test_prediction()
    test_layout()
    test_constant()
    test_one_pixel()
    test_escapes()
    test_tie()
    test_limit()
    test_round_trips()
    test_corrupt()
    test_cases()

    if failures:
        print("MODEL FAIL (%d checks)" % failures)
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
