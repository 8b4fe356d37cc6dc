#!/usr/bin/env python3
# Front-end unit vectors: packet streams and the frame sets that they start

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import rhe_model as rm  # noqa: E402

OUT_DIR = os.path.join(HERE, "..", "cases", "unit_front")
SEED = 20261220
STREAMS = 4
FRAMES_PER_STREAM = 8
SCHEDULES = 3
SCHEDULE_FRAMES = 5
HALF_WINDOW = rm.Sizes(3).window_half
NO_INDEX = 0xFFFFF

# Fields of rhe_pkg::coeff_t from the most significant end: (name, width)
COEFF_FIELDS = (
    ("strips", 5), ("rows", 9), ("band_offset", 5),
    ("h00", 16), ("h01", 16), ("h02", 24),
    ("h10", 16), ("h11", 16), ("h12", 24),
    ("h20", 16), ("h21", 16), ("h22", 16),
    ("ex", 16), ("ey", 16), ("oa", 16), ("oja", 16), ("ob", 16), ("ojb", 16),
    ("kscale", 16), ("hscale", 16),
)
COEFF_BITS = sum(width for _, width in COEFF_FIELDS) + 16 * 9 + 8 + 1


def pack_set(coefficients, packet_error):
    word = 0
    for name, width in COEFF_FIELDS:
        word = (word << width) | rm.unsigned(getattr(coefficients, name), width)
    for index in reversed(range(16)):
        word = (word << 9) | (coefficients.gain[index] & 0x1FF)
    word = (word << 8) | coefficients.conf_min
    word = (word << 1) | int(packet_error)
    return word


def pixel_word(rng):
    # Some pixel beats look like a header, which a stream framed by count must take as pixels
    if rng.random() < 0.02:
        return rm.header_word()
    return rng.getrandbits(32)


def random_set(rng):
    """A coefficient set of small frames with every field random."""
    co = rm.Coefficients()
    co.strips = rng.randint(1, 2)
    co.rows = rng.randint(8, 10)
    co.band_offset = rng.randint(-15, 15)
    for name in ("h00", "h01", "h10", "h11", "h20", "h21", "h22", "ex", "ey", "oa", "oja", "ob", "ojb"):
        setattr(co, name, rng.randint(-32768, 32767))
    co.h02 = rng.randint(-(1 << 23), (1 << 23) - 1)
    co.h12 = rng.randint(-(1 << 23), (1 << 23) - 1)
    co.kscale = rng.getrandbits(16)
    co.hscale = rng.getrandbits(16)
    co.gain = [rng.getrandbits(9) for _ in range(16)]
    co.conf_min = rng.getrandbits(8)
    return co


BAD_KINDS = ("bad sync", "wrong type", "wrong length", "geometry out of range")


def bad_packet(rng, kind):
    """A packet of 21 beats that the parser must reject, whose other beats look good."""
    beats = rm.frame_packet(random_set(rng), lambda mask: rng.getrandbits(32) & mask)
    if kind == "bad sync":
        beats[0] ^= rng.randint(1, 0xFFFF) << 16
    elif kind == "wrong type":
        beats[0] = rm.header_word(rng.choice([t for t in range(256) if t != rm.TYPE_FRAME]))
    elif kind == "wrong length":
        beats[0] = rm.header_word(length=rng.choice([n for n in range(256) if n != rm.PACKET_PAYLOAD]))
    else:
        strips, rows, offset = rng.choice(((0, 8, 0), (17, 8, 0), (1, 7, 0), (1, 8, -16), (31, 0, -16)))
        beats[1] = rm.geometry_word(strips, rows, offset) | (rng.getrandbits(32) & 0xE0FE00E0)
    return beats


def stream(rng, stop_first, kinds):
    """One luma stream from reset, a packet and a frame's pixels at a time, about a third of
    the packets bad, of the kinds taken in turn from kinds. With stop_first the first packet is
    bad, and every later beat is discarded."""
    beats = []
    geometry = (1, 8)
    for frame in range(FRAMES_PER_STREAM):
        if (frame == 0 and stop_first) or (frame > 0 and rng.random() < 0.35):
            kinds.append(kinds.pop(0))
            beats += bad_packet(rng, kinds[-1])
        else:
            co = random_set(rng)
            geometry = (co.strips, co.rows)
            beats += rm.frame_packet(co, lambda mask: rng.getrandbits(32) & mask)
        strips, rows = geometry
        beats += [pixel_word(rng) for _ in range(strips * 2 * rows * rm.PIXEL_ROW_BEATS)]
    return beats


def schedule_stream(rng):
    """Frames of changing geometry with pauses, and the points they issue in order."""
    luma = []
    prev = []
    points = []
    base = 0
    for frame in range(SCHEDULE_FRAMES):
        strips = rng.randint(1, 2)
        rows = rng.choice((8, 9, 10, 12))
        offset = rng.choice((-15, -7, 0, 3, 15, rng.randint(-15, 15)))

        # packet, sometimes long after the previous frame's end
        co = rm.Coefficients()
        co.strips, co.rows, co.band_offset = strips, rows, offset
        pause = rng.choice((0, 0, rng.randint(200, 900)))
        for index, word in enumerate(rm.frame_packet(co, lambda mask: rng.getrandbits(32) & mask)):
            luma.append((pause if index == 0 else 0, 0, word))
        first_beat = len(luma)
        for strip in range(strips):
            for pixel_row in range(2 * rows):
                for beat in range(rm.PIXEL_ROW_BEATS):
                    gap = rng.choice((0,) * 30 + (1, 3, rng.randint(20, 120)))
                    started = base + strip * rows + pixel_row // 2 + 1 if beat == 0 and pixel_row % 2 == 0 else 0
                    luma.append((gap, started, pixel_word(rng)))

        # band rows of the frame, with pauses now and then
        for row in range(strips * rows):
            for beat in range(rm.BAND_ROW_BEATS):
                gap = rng.choice((0,) * 40 + (2, rng.randint(30, 300))) if beat == 0 else 0
                prev.append((gap, (base + row) * rm.BAND_ROW_BEATS + beat))

        # points in issue order
        for strip in range(strips):
            strip_base = base + strip * rows
            for y in range(rows):
                census_row = 2 * min(y + 2, rows - 1) + 1
                reach_high = y + offset + HALF_WINDOW
                band_low = strip_base + max(0, y + offset - HALF_WINDOW)
                band_high = strip_base + min(rows - 1, reach_high)
                band_index = NO_INDEX if reach_high < 0 else rm.BAND_ROW_BEATS * band_high + rm.BAND_ROW_BEATS - 1
                window = 0
                for dy in range(5):
                    window |= ((strip_base + min(max(y + dy - 2, 0), rows - 1)) % 8) << (3 * dy)
                for xl in range(rm.STRIP_COLUMNS):
                    census_index = first_beat + (strip * 2 * rows + census_row) * rm.PIXEL_ROW_BEATS + min(xl + 2, 39) // 2
                    edge = xl < 2 or xl > 37 or y < 2 or y > rows - 3
                    mark = strip == 0 and y == 0 and xl == 0
                    word = (census_index | (band_index << 20) | (window << 40) | (min(xl + 2, 39) << 55)
                            | (int(xl == 0) << 61) | (int(edge) << 62) | (int(mark) << 63)
                            | ((band_low & 0xFFFF) << 64) | ((band_high & 0xFFFF) << 80)
                            | ((strip_base + max(y - 2, 0)) << 96) | ((strip_base + min(y + 2, rows - 1)) << 112))
                    points.append(word)
        base += strips * rows
    return luma, prev, points


def main():
    rng = random.Random(SEED)
    os.makedirs(OUT_DIR, exist_ok=True)
    summary = []
    kinds = list(BAD_KINDS)
    seen = {}
    for index in range(STREAMS):
        beats = stream(rng, index == STREAMS - 1, kinds)
        frames, events = rm.parse_luma(beats)
        expected = [pack_set(frame.coefficients, frame.packet_error) for frame in frames]
        beats_per_frame = [frame.coefficients.frame_beats for frame in frames]
        with open(os.path.join(OUT_DIR, f"luma_{index}.hex"), "w") as handle:
            handle.write(f"{len(beats):08x}\n")
            handle.writelines(f"{beat:08x}\n" for beat in beats)
        with open(os.path.join(OUT_DIR, f"frames_{index}.hex"), "w") as handle:
            handle.write(f"{len(expected):0{(COEFF_BITS + 3) // 4}x}\n")
            for word, count in zip(expected, beats_per_frame):
                handle.write(f"{word:0{(COEFF_BITS + 3) // 4}x}\n")
        errors = sum(1 for event in events if event.error)
        for event in events:
            if event.error:
                seen[event.kind] = seen.get(event.kind, 0) + 1
        stopped = any(event.kind == "stopped" for event in events)
        summary.append(f"stream {index}: {len(beats)} beats, {len(frames)} frames, {errors} packet errors"
                       + (", stopped at its first packet" if stopped else ""))
        print(summary[-1])
    for index in range(SCHEDULES):
        luma, prev, points = schedule_stream(rng)
        with open(os.path.join(OUT_DIR, f"schedule_{index}.hex"), "w") as handle:
            handle.write(f"{len(luma):08x}\n{len(prev):08x}\n{len(points):08x}\n")
        with open(os.path.join(OUT_DIR, f"schedule_luma_{index}.hex"), "w") as handle:
            handle.writelines(f"{gap:08x}{started:08x}{word:08x}\n" for gap, started, word in luma)
        with open(os.path.join(OUT_DIR, f"schedule_prev_{index}.hex"), "w") as handle:
            handle.writelines(f"{gap:08x}{word:016x}\n" for gap, word in prev)
        with open(os.path.join(OUT_DIR, f"schedule_points_{index}.hex"), "w") as handle:
            handle.writelines(f"{word:032x}\n" for word in points)
        summary.append(f"schedule {index}: {len(luma)} luma beats, {len(prev)} prev beats, {len(points)} points")
        print(summary[-1])
    print("bad packets: " + ", ".join(f"{kind} {seen.get(kind, 0)}" for kind in BAD_KINDS))
    missing = [kind for kind in BAD_KINDS if kind not in seen]
    if missing:
        print("missing bad packets: " + ", ".join(missing))
        return 1
    with open(os.path.join(OUT_DIR, "README"), "w") as handle:
        handle.write("Generated by tests/unit/gen_front_vectors.py, do not edit.\n\n")
        handle.write("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
