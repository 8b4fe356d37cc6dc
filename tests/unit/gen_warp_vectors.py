#!/usr/bin/env python3
# Warp unit test vectors

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import rhe_model as rm  # noqa: E402

OUT_DIR = os.path.join(ROOT, "tests", "cases", "unit_warp")

# Frame control word
CONTROL_ABORT = 1

# Large frames are checked at every SPARSE_PITCH-th point, wherever wq is near the range ends, and
# along the centre column of the last strip, which holds the review's example point
SPARSE_LIMIT = 20000
SPARSE_PITCH = 97


def field(value, bits):
    return value & ((1 << bits) - 1)


def pack_coefficients(co):
    """coeff_t of rtl/rhe_pkg.sv, first member in the top bits."""
    fields = [
        (co.strips, 5), (co.rows, 9), (co.band_offset, 5),
        (co.h00, 16), (co.h01, 16), (co.h02, 24),
        (co.h10, 16), (co.h11, 16), (co.h12, 24),
        (co.h20, 16), (co.h21, 16), (co.h22, 16),
        (co.ex, 16), (co.ey, 16), (co.oa, 16), (co.oja, 16), (co.ob, 16), (co.ojb, 16),
        (co.kscale, 16), (co.hscale, 16),
    ]
    fields += [(co.gain[i], 9) for i in reversed(range(16))]
    fields += [(co.conf_min, 8), (0, 1)]
    word = 0
    for value, bits in fields:
        word = (word << bits) | field(value, bits)
    return word


def entry_bits(sizes):
    index_bits = (sizes.banks - 1).bit_length()
    return sizes.banks * 7 + sizes.banks + index_bits + 2 * sizes.candidates + 22 + 1


def pack_entry(sizes, bank_addr, bank_read, rotation, half, cand_valid, rds, saturated):
    """warp_entry_t of rtl/rhe_pkg.sv, first member in the top bits."""
    index_bits = (sizes.banks - 1).bit_length()
    word = 0
    for bank in reversed(range(sizes.banks)):
        word = (word << 7) | field(bank_addr[bank], 7)
    word = (word << sizes.banks) | bank_read
    word = (word << index_bits) | rotation
    word = (word << sizes.candidates) | half
    word = (word << sizes.candidates) | cand_valid
    word = (word << 22) | field(rds, 22)
    word = (word << 1) | int(saturated)
    return word


def row_checks(co, sizes, warp, y, cand):
    """The row conditions of a candidate's validity: frame rows and band window."""
    window_low, window_high = rm.band_window(co, sizes, y)
    return warp.valid and 0 <= cand.row <= co.rows - 1 and window_low <= cand.row <= window_high


def expected_entry(co, sizes, base, strip, xl, y):
    """Packed entry, the warp-valid flag and the model's candidates of one point.

    A point whose centre candidate fails the row checks has no match, and the warp unit reads none
    of its candidates, so their valid bits are expected clear. Every other candidate is valid
    exactly as the model has it.
    """
    x = rm.STRIP_COLUMNS * strip + xl
    warp = rm.warp_point(co, x, y)
    cands = rm.candidates(co, sizes, warp, strip, y)
    centre_rows = row_checks(co, sizes, warp, y, cands[sizes.half_range])
    bank_addr = [0] * sizes.banks
    bank_read = 0
    rotation = 0
    half = 0
    cand_valid = 0
    if warp.valid:
        rotation = (base + cands[0].row) % sizes.banks
    for c, cand in enumerate(cands):
        if not (cand.valid and centre_rows):
            continue
        bank, _, address, column_half = rm.band_location(base + cand.row, cand.band_column, sizes)
        assert bank == (rotation + c) % sizes.banks
        cand_valid |= 1 << c
        half |= column_half << c
        bank_read |= 1 << bank
        bank_addr[bank] = address
    rds = warp.rds if warp.valid else 0
    word = pack_entry(sizes, bank_addr, bank_read, rotation, half, cand_valid, rds, warp.saturated)
    return word, warp.valid, cands, centre_rows


def offset_features(co, sizes, strip, y, warp, cands, centre_rows):
    """Column offset cases that a point shows, for the tally."""
    features = set()
    if not warp.valid:
        return features
    width = co.width
    for cand in cands:
        if not row_checks(co, sizes, warp, y, cand):
            continue
        a = co.oa + strip * co.oja
        b = co.ob + strip * co.ojb
        raw = rm.rnd((a << 8) + cand.row * b, 14)
        offset = rm.column_offset(co, strip, cand.row)
        if cand.valid and offset != 0:
            features.add("valid with nonzero offset")
        if cand.valid and raw != offset:
            features.add("valid with saturated offset")
        middle = 0 < strip < co.strips - 1
        if middle and 0 <= cand.band_column <= rm.BAND_COLUMNS - 1:
            if cand.column < 0:
                features.add("in band left of the frame, middle strip")
            if cand.column > width - 1:
                features.add("in band right of the frame, middle strip")
    if centre_rows and not cands[sizes.half_range].valid and any(cand.valid for cand in cands):
        features.add("centre invalid, others valid")
    return features


OFFSET_FEATURES = ("valid with nonzero offset", "valid with saturated offset",
                   "in band left of the frame, middle strip", "in band right of the frame, middle strip",
                   "centre invalid, others valid")


def coefficients(**values):
    co = rm.Coefficients()
    for name, value in values.items():
        setattr(co, name, value)
    assert 1 <= co.strips <= 16 and 8 <= co.rows <= 511 and -15 <= co.band_offset <= 15
    return co


def frame_list(rng):
    """The frames of one run, in order: (name, coefficients, control, abort_after)."""
    frames = []

    def add(name, control=0, abort_after=0, **values):
        frames.append((name, coefficients(**values), control, abort_after))

    # Reset set, then identity on a wider frame with the epipole on row 6
    add("identity")
    add("identity wide", strips=2, rows=12, band_offset=5, ey=96, ex=320)

    # Ground-plane motion with perspective
    add("realistic", strips=3, rows=16, band_offset=-3, h00=16240, h01=-310, h02=150000, h10=260,
        h11=16120, h12=-52000, h20=1400, h21=-8800, h22=16500, ex=950, ey=-330)

    # Denominator through 4096, rw = 65536 at wq = 4096, then below the range
    add("wq near 4096", strips=2, rows=10, h22=4098, h20=-55, h21=-40, h00=4100, h11=4100,
        h02=2000, ey=40, ex=200)

    # Row distance through 0 along each row, with saturating slopes
    add("small d", strips=2, rows=9, h10=100, h12=-3000, ey=81, ex=300)
    add("small d left", strips=1, rows=8, h10=-77, h12=2500, ey=47, ex=-600)

    # Band window edges with offsets -15, 0 and 15
    add("window low", strips=1, rows=60, band_offset=-15, h11=24576, h12=-16384 * 3, ey=-4000)
    add("window high", strips=1, rows=60, band_offset=15, h11=8192, h12=16384 * 8, ey=9000, ex=-100)
    add("window zero", strips=2, rows=48, band_offset=0, h11=21000, h12=-16384 * 20, ey=3000, ex=700)

    # Columns across the band and frame edges
    add("columns wide", strips=3, rows=8, h00=19661, h02=-16384 * 2, ey=-900, ex=100)
    add("columns left", strips=2, rows=8, h02=-16384 * 3, ey=-2000)
    add("columns right", strips=2, rows=8, h02=16384 * 3, ey=2000, ex=-5000)
    add("columns slope", strips=2, rows=10, h00=15000, h02=16384 * 4, ey=40, ex=2000)

    # Saturated position
    add("xw saturated", strips=2, rows=8, h22=4096, h00=32767, h02=8388607, h12=-8388608, ey=100)
    add("yw saturated", strips=1, rows=8, h22=4096, h12=8388607, ey=-100, ex=50)

    # Mid-frame reset after 300 points
    add("reset in frame", control=CONTROL_ABORT, abort_after=300, strips=2, rows=10, h12=5000, ey=30)
    add("after reset", strips=1, rows=8, band_offset=2, h12=-7000, ey=-30)

    # Tall strip, all nine row bits
    add("tall", strips=1, rows=511, band_offset=-7, h11=16500, h12=-16384 * 2, h21=-20, ey=16 * 250, ex=300)

    # Denominator through 65535 needs x + y near 1024
    add("wq near 65535", strips=16, rows=400, band_offset=9, h20=32767, h21=32767, h22=32767,
        h00=32767, h11=32767, ey=16 * 30, ex=16 * 300)
    add("wq at 65535 in band", strips=16, rows=400, band_offset=15, h00=32767, h01=32767, h02=8388607,
        h10=9000, h11=32767, h12=7400000, h20=32767, h21=32767, h22=32767, ey=2000, ex=4000)

    # Forward motion, previous frame 0.9 times the current about the epipole (column 320, row 10).
    # Without an offset the review's example point (column 620, row 90) loses its centre candidate;
    # with c = 30 - 4 j, the shift at each strip's centre, it keeps it.
    motion = dict(strips=16, rows=96, h00=14746, h11=14746, h02=32 * 16384, h12=16384, ex=320 * 16, ey=160)
    add("forward motion, no offset", **motion)
    add("forward motion, offset per strip", oa=30 * 64, oja=-4 * 64, **motion)

    # Offsets that saturate: c = -64 j against x' = x - 132, c = 64 j against x' = x + 131, and
    # c = 2 r against x' = x + 2 y, each clamped from strip 2 or row 64 on
    add("offsets saturating low", strips=5, rows=10, h02=-132 * 16384, oja=-4096, ey=-30000)
    add("offsets saturating high", strips=7, rows=10, h02=131 * 16384, oja=4096, ey=-30000)
    add("offsets saturating by row", strips=6, rows=72, h01=32767, ob=32767, ey=-30000)

    # Offset numerators of 2^22 j, far past the clamp, against x' = x + 131
    add("offsets far past the clamp", strips=9, rows=10, h02=131 * 16384, oja=16384, ey=-30000)

    # Bands reaching past the frame in middle strips: x' = 2 x - 100 with c = -40 in strip 1 and
    # c = 40 in strip 3
    add("bands past the frame", strips=5, rows=10, h00=32767, h02=-100 * 16384, oa=-80 * 64, oja=40 * 64,
        ex=100 * 16, ey=-30000)

    # Offsets per row, against a warp that shears the rows
    add("offsets per row", strips=3, rows=48, band_offset=4, h01=-2000, h02=16384 * 6, h11=16000,
        oa=6 * 64, oja=-64, ob=-2048, ojb=300, ey=-2000, ex=1900)

    # Random near-identity sets
    for index in range(6):
        add(f"random near {index}", strips=rng.randint(1, 3), rows=rng.randint(8, 20),
            band_offset=rng.randint(-15, 15),
            h00=16384 + rng.randint(-1500, 1500), h01=rng.randint(-800, 800),
            h02=rng.randint(-16384 * 6, 16384 * 6),
            h10=rng.randint(-800, 800), h11=16384 + rng.randint(-1500, 1500),
            h12=rng.randint(-16384 * 25, 16384 * 25),
            h20=rng.randint(-3000, 3000), h21=rng.randint(-6000, 6000),
            h22=16384 + rng.randint(-3000, 3000),
            ex=rng.randint(-32768, 32767), ey=rng.randint(-4000, 12000),
            oa=rng.randint(-1280, 1280), oja=rng.randint(-320, 320),
            ob=rng.randint(-4000, 4000), ojb=rng.randint(-1000, 1000))

    # Random sets over the whole ranges
    for index in range(4):
        add(f"random any {index}", strips=rng.randint(1, 2), rows=rng.randint(8, 12),
            band_offset=rng.randint(-15, 15),
            h00=rng.randint(-32768, 32767), h01=rng.randint(-32768, 32767),
            h02=rng.randint(-(1 << 23), (1 << 23) - 1),
            h10=rng.randint(-32768, 32767), h11=rng.randint(-32768, 32767),
            h12=rng.randint(-(1 << 23), (1 << 23) - 1),
            h20=rng.randint(-2000, 2000), h21=rng.randint(-2000, 2000),
            h22=rng.randint(2000, 32767),
            ex=rng.randint(-32768, 32767), ey=rng.randint(-32768, 32767),
            oa=rng.randint(-32768, 32767), oja=rng.randint(-32768, 32767),
            ob=rng.randint(-32768, 32767), ojb=rng.randint(-32768, 32767))

    # Identity again, back to back with the random sets
    add("identity again", strips=1, rows=8)
    return frames


def near_ends(co, x, y):
    wq = rm.rnd(co.h20 * x + co.h21 * y + co.h22 * 1024, 10)
    return 4000 <= wq <= 4200 or 65300 <= wq <= 65800


def write_case(sizes, frames):
    bits = entry_bits(sizes)
    frame_lines = [f"{len(frames):x}"]
    records = []
    base = 0
    index = 0
    tally = dict.fromkeys(["warp invalid", "saturated", "no candidate", "some candidates", "all candidates"], 0)
    features = dict.fromkeys(OFFSET_FEATURES, 0)
    for name, co, control, abort_after in frames:
        points = co.strips * co.rows * rm.STRIP_COLUMNS
        frame_lines.append(f"{pack_coefficients(co):x}")
        frame_lines.append(f"{points:x}")
        frame_lines.append(f"{control | (abort_after << 8):x}")
        sparse = points > SPARSE_LIMIT
        checked = 0
        point = 0
        for strip in range(co.strips):
            for y in range(co.rows):
                for xl in range(rm.STRIP_COLUMNS):
                    x = rm.STRIP_COLUMNS * strip + xl
                    keep = (not sparse or point % SPARSE_PITCH == 0 or near_ends(co, x, y)
                            or point >= points - 200 or (strip == co.strips - 1 and xl == 20))
                    if control & CONTROL_ABORT and point >= abort_after:
                        keep = False
                    if keep:
                        word, valid, cands, centre_rows = expected_entry(co, sizes, base, strip, xl, y)
                        warp = rm.warp_point(co, x, y)
                        for feature in offset_features(co, sizes, strip, y, warp, cands, centre_rows):
                            features[feature] += 1
                        records.append((index + point) << (bits + 4) | int(valid) << bits | word)
                        checked += 1
                        candidates = (word >> 23) & ((1 << sizes.candidates) - 1)
                        tally["warp invalid"] += not valid
                        tally["saturated"] += word & 1
                        tally["no candidate"] += valid and candidates == 0
                        tally["some candidates"] += 0 < candidates < (1 << sizes.candidates) - 1
                        tally["all candidates"] += candidates == (1 << sizes.candidates) - 1
                    point += 1
            base += co.rows
        if control & CONTROL_ABORT:
            base = 0
        index += points
        print(f"  H={sizes.half_range} {name}: {points} points, {checked} checked")

    digits = (32 + 4 + bits + 3) // 4
    prefix = os.path.join(OUT_DIR, f"h{sizes.half_range}")
    with open(prefix + "_frames.hex", "w") as handle:
        handle.write("// Generated by tests/unit/gen_warp_vectors.py from the reference model\n")
        handle.write("\n".join(frame_lines) + "\n")
    with open(prefix + "_entries.hex", "w") as handle:
        handle.write("// Generated by tests/unit/gen_warp_vectors.py from the reference model\n")
        handle.write(f"{len(records):x}\n")
        for record in records:
            handle.write(f"{record:0{digits}x}\n")
    print("  checked points: " + ", ".join(f"{key} {value}" for key, value in tally.items()))
    print("  column offset cases: " + ", ".join(f"{key} {value}" for key, value in features.items()))
    missing = [key for key, value in features.items() if value == 0]
    if missing:
        print(f"  H={sizes.half_range} lacks: " + ", ".join(missing))
        return False
    print(f"wrote {prefix}_frames.hex and _entries.hex: {len(frames)} frames, {len(records)} entries")
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Write tests/cases/unit_warp/hH_frames.hex and hH_entries.hex for H = 2 to 4, "
                    "with the expected bank reads of each point from the reference model.")
    parser.add_argument("--seed", type=int, default=7, help="seed of the random coefficient sets")
    args = parser.parse_args()

    os.makedirs(OUT_DIR, exist_ok=True)
    complete = True
    for half_range in (3, 2, 4):
        rng = random.Random(args.seed + half_range)
        complete = write_case(rm.Sizes(half_range), frame_list(rng)) and complete
    return 0 if complete else 1


if __name__ == "__main__":
    sys.exit(main())
