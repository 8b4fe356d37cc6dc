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
FRAMES_PER_STREAM = 6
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
    ("ex", 16), ("ey", 16), ("kscale", 16), ("hscale", 16),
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
    # Keep the sync pattern out of pixel beats, so that hunting ends only at headers
    while True:
        word = rng.getrandbits(32)
        if (word >> 16) != rm.SYNC_PATTERN:
            return word


def payload(rng, packet_type, geometry_good=True):
    if packet_type == rm.TYPE_GEOMETRY:
        if geometry_good:
            strips = rng.randint(1, 2)
            rows = rng.randint(8, 10)
            offset = rng.randint(-15, 15)
        else:
            strips, rows, offset = rng.choice(((0, 8, 0), (17, 8, 0), (1, 7, 0), (1, 8, -16), (31, 0, -16)))
        return [(strips & 0x1F) | ((rows & 0x1FF) << 8) | ((offset & 0x1F) << 24)
                | (rng.getrandbits(3) << 5) | (rng.getrandbits(7) << 17) | (rng.getrandbits(3) << 29)]
    return [rng.getrandbits(32) for _ in range(rm.PACKET_LENGTH[packet_type])]


def stream(rng):
    """One luma stream from reset, with every kind of packet and error."""
    beats = []
    geometry = (1, 8)
    frames = 0
    while frames < FRAMES_PER_STREAM:
        roll = rng.random()
        if roll < 0.35:
            packet_type = rng.choice((rm.TYPE_GEOMETRY, rm.TYPE_HOMOGRAPHY, rm.TYPE_EPIPOLE,
                                      rm.TYPE_SCALE, rm.TYPE_FILTER))
            good = not (packet_type == rm.TYPE_GEOMETRY and rng.random() < 0.3)
            words = payload(rng, packet_type, good)
            if packet_type == rm.TYPE_GEOMETRY and good:
                geometry = (words[0] & 0x1F, (words[0] >> 8) & 0x1FF)
            beats.append(rm.header_word(packet_type, len(words)))
            beats += words
        elif roll < 0.45:
            # unknown type, its payload discarded by its length
            length = rng.randint(0, 3)
            beats.append(rm.header_word(rng.randint(6, 255), length))
            beats += [rng.getrandbits(32) for _ in range(length)]
        elif roll < 0.55:
            # known type with a wrong length
            packet_type = rng.choice(list(rm.PACKET_LENGTH))
            length = rng.choice([n for n in range(0, 11) if n != rm.PACKET_LENGTH[packet_type]])
            beats.append(rm.header_word(packet_type, length))
            beats += [rng.getrandbits(32) for _ in range(length)]
        elif roll < 0.62:
            # beats without the sync pattern where a header belongs
            beats += [pixel_word(rng) for _ in range(rng.randint(1, 4))]
        else:
            strips, rows = geometry
            beats.append(rm.header_word(rm.TYPE_START, 0))
            beats += [pixel_word(rng) for _ in range(strips * 2 * rows * rm.PIXEL_ROW_BEATS)]
            frames += 1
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
        geometry = strips | (rows << 8) | ((offset & 0x1F) << 24)

        # packets, sometimes long after the previous frame's end
        pause = rng.choice((0, 0, rng.randint(200, 900)))
        luma.append((pause, 0, rm.header_word(rm.TYPE_GEOMETRY, 1)))
        luma.append((0, 0, geometry))
        luma.append((0, 0, rm.header_word(rm.TYPE_START, 0)))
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
    for index in range(STREAMS):
        beats = stream(rng)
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
        summary.append(f"stream {index}: {len(beats)} beats, {len(frames)} frames, {errors} packet errors")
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
    with open(os.path.join(OUT_DIR, "README"), "w") as handle:
        handle.write("Generated by tests/unit/gen_front_vectors.py, do not edit.\n\n")
        handle.write("\n".join(summary) + "\n")


if __name__ == "__main__":
    main()
