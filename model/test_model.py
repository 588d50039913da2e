#!/usr/bin/env python3
# ==========================================================================
# test_model.py  Self-check of the model's arithmetic
# ==========================================================================

import math
import random
import sys

sys.dont_write_bytecode = True

import hdc_model as hm  # noqa: E402

# ---- Checks ----------------------------------------------------------------


def atan_error(atan, x, y):
    want = (math.atan2(y, x) / (2 * math.pi) * 4096) % 4096
    return abs(((atan(x, y) - want + 2048) % 4096) - 2048)


def check_atan(atan, trials=20000, seed=11):
    rng = random.Random(seed)
    worst = 0
    for _ in range(trials):
        while True:
            x = rng.randint(-8192, 8191)
            y = rng.randint(-8192, 8191)
            if x * x + y * y >= 512 * 512:
                break
        worst = max(worst, atan_error(atan, x, y))
    for x, y, want in ((1000, 0, 0), (0, 1000, 1024), (-1000, 0, 2048), (0, -1000, 3072)):
        if abs(((atan(x, y) - want + 2048) % 4096) - 2048) > 2:
            return [f"axis ({x}, {y}) gives {atan(x, y)}"]
    return [f"worst error {worst:.2f} units"] if worst > 2 else []


def check_sine(table):
    misses = []
    for i in range(65):
        if table[i] != math.floor(1024 * math.cos(2 * math.pi * i / 256) + 0.5):
            misses.append(f"T[{i}] = {table[i]}")
    for phase in range(4096):
        c, s = hm.sincos(phase, table)
        angle = 2 * math.pi * (phase >> 4) / 256
        if abs(c - 1024 * math.cos(angle)) > 0.5 or abs(s - 1024 * math.sin(angle)) > 0.5:
            misses.append(f"phase {phase}: ({c}, {s})")
    return misses


def check_transform(transform, trials=200, seed=12):
    rng = random.Random(seed)
    for _ in range(trials):
        q = [rng.randint(-255, 255) for _ in range(32)]
        direct = [sum(q[k] * (-1) ** hm.parity(j & k) for k in range(32)) for j in range(32)]
        if transform(q) != direct:
            return ["transform differs from the direct sum"]
    return []


def check_rm(encode, amplitude=100):
    misses = []
    for j in range(32):
        for n in range(2):
            f = hm.transform([amplitude * v for v in encode(j, n)])
            if hm.decide_block(f) != (j, n):
                misses.append(f"codeword ({j}, {n}) decodes as {hm.decide_block(f)}")
    return misses


def check_pls(encode, amplitude=100):
    misses = []
    for pls in range(128):
        symbols = [amplitude * v for v in encode(pls)]
        decided, _ = hm.decide_pls(hm.transform(symbols[:32]), hm.transform(symbols[32:]))
        if decided != pls:
            misses.append(f"PLS {pls:#04x} decodes as {decided:#04x}")
    return misses

# ---- Deliberately broken versions -------------------------------------------


def bad_atan(x, y):
    angles = list(hm.ANGLES)
    angles[1] = 4386
    return hm.atan_phase(x, y, tuple(angles))


def bad_transform(q):
    f = hm.transform(q)
    f[5] = -f[5]
    return f


def bad_rm(j, n):
    return [1 - 2 * (n ^ hm.parity(j | k)) for k in range(32)]


def bad_pls(pls):
    half = hm.rm_symbols(pls & 31, (pls >> 5) & 1)
    return half + half


BAD_TABLE = list(hm.QUARTER)
BAD_TABLE[10] += 3

# ---- Ambiguity ----------------------------------------------------------------


def config(layout, cycle=0):
    return [(cycle, 0x010, 0xF, (layout.pilots << 16) | layout.pay_len), (cycle, 0x014, 0xF, layout.seg_len),
            (cycle, 0x018, 0xF, layout.weight), (cycle, 0x01C, 0xF, 1)]


def synthetic_frame(layout, hole_at=None, hole=0, amplitude=80):
    symbols = hm.header_symbols(0x15, 0x2A)
    values = [symbols[n] if n < 90 else symbols[90 + (n - 90) // 2] for n in range(hm.HEADER_SAMPLES)]
    for p in range(layout.pay_len):
        values.append(1)
        if layout.pilots and (p + 1) % layout.seg_len == 0 and p + 1 < layout.pay_len:
            values += [1] * hm.PILOT_SAMPLES
    records = []
    for n, v in enumerate(values):
        if n == hole_at:
            records += [0] * hole
        records.append((1 << 19) | (int(n == 0) << 18) | (((amplitude * v) & 0xFF) << 8))
    return records


def outcome(stream, writes):
    try:
        model = hm.HdcModel(stream, writes).run()
    except hm.Ambiguous:
        return "ambiguous"
    return f"{len(model.headers)} header(s), {sum(e[0] == 2 for e in model.events)} late"


def ambiguity_cases():
    plain = hm.Layout(2000, 0, 300, 16)
    piloted = hm.Layout(2000, 1, 1440, 16)
    first = [0] * 100 + synthetic_frame(plain)
    header_end = 100 + hm.HEADER_SAMPLES - 1
    late_hole = hm.HEADER_SAMPLES + 10
    return [
        ("start of frame inside the loop's end window", first[:header_end + 1650] + synthetic_frame(plain),
         config(plain), "ambiguous"),
        ("start of frame after the loop's end window", first[:header_end + 1800] + synthetic_frame(plain),
         config(plain), "2 header(s), 0 late"),
        ("pilot phase on time", [0] * 100 + synthetic_frame(piloted, late_hole, 300),
         config(piloted), "1 header(s), 0 late"),
        ("pilot phase within the lookup window", [0] * 100 + synthetic_frame(piloted, late_hole, 400),
         config(piloted), "ambiguous"),
        ("late pilot block 0 against a never-written entry", [0] * 100 + synthetic_frame(piloted, late_hole, 500),
         config(piloted), "ambiguous"),
        ("pilot phase surely late", [0] * 100 + synthetic_frame(piloted) + synthetic_frame(piloted, late_hole, 500),
         config(piloted), "2 header(s), 1 late"),
        ("commit written 20 cycles before the start of frame", [0] * 100 + synthetic_frame(plain),
         config(plain)[:3] + [(80, 0x01C, 0xF, 1)], "ambiguous"),
    ]

# ---- Main ---------------------------------------------------------------------

CASES = [
    ("arctangent within 2 units of atan2", check_atan, hm.atan_phase, bad_atan),
    ("quarter sine table", check_sine, hm.QUARTER, BAD_TABLE),
    ("transform against the direct sum", check_transform, hm.transform, bad_transform),
    ("RM(1,5) round trip, 64 codewords", check_rm, hm.rm_symbols, bad_rm),
    ("PLS round trip, 128 codewords", check_pls, hm.pls_symbols, bad_pls),
]


def main():
    failed = 0
    for name, check, good, bad in CASES:
        misses = check(good)
        caught = check(bad)
        state = "pass" if not misses else "FAIL " + "; ".join(misses[:3])
        trap = "caught" if caught else "NOT CAUGHT"
        print(f"{name:40s} {state:10s} broken version {trap}")
        failed += bool(misses) + (not caught)
    for name, stream, writes, want in ambiguity_cases():
        got = outcome(stream, writes)
        print(f"{name:52s} {got:22s} {'pass' if got == want else 'FAIL, expected ' + want}")
        failed += got != want

    # Short vectors lose accuracy in the truncating shifts, so this is only reported
    short = max(atan_error(hm.atan_phase, x, y) for x in range(-511, 512, 3) for y in range(-511, 512, 3)
                if 256 * 256 <= x * x + y * y < 512 * 512)
    print(f"arctangent worst error for magnitudes 256 to 511 (not checked): {short:.2f} units")
    print(f"{failed} failure(s)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
