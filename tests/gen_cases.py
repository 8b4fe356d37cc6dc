#!/usr/bin/env python3
# Test-case generator

import os
import random
import sys
from dataclasses import dataclass, field

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import rhe_model as rm  # noqa: E402

CASES_DIR = os.path.join(HERE, "cases")
README_PATH = os.path.join(CASES_DIR, "README.rst")
SUMMARY_BEGIN = ".. begin generated summary"
SUMMARY_END = ".. end generated summary"

NO_RESET = 0xFFFFFFFF
MAX_LUMA = 16384
MAX_PREV = 8192
MAX_EXPECT = 8192
WORLD_MARGIN = 64


# Projective maps

def mat_mul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def apply(matrix, x, y):
    w = matrix[2][0] * x + matrix[2][1] * y + matrix[2][2]
    if w <= 1e-6:
        return None
    return ((matrix[0][0] * x + matrix[0][1] * y + matrix[0][2]) / w,
            (matrix[1][0] * x + matrix[1][1] * y + matrix[1][2]) / w)


def translation(tx, ty):
    return [[1.0, 0.0, tx], [0.0, 1.0, ty], [0.0, 0.0, 1.0]]


# Homography coefficients

def homography(scale=1.0, shift_x=0.0, shift_y=0.0, centre=(40.0, 0.0), shear=0.0,
               h20=0, h21=0, weight=1.0, **override):
    """Coefficients of a scale about centre plus a shift, times weight."""
    cx, cy = centre
    one = weight * 16384
    coefficients = {
        "h00": round(one * scale), "h01": 0, "h02": round(one * ((1 - scale) * cx + shift_x)),
        "h10": round(one * shear), "h11": round(one * scale),
        "h12": round(one * ((1 - scale) * cy + shift_y)),
        "h20": h20, "h21": h21, "h22": round(one),
    }
    coefficients.update(override)
    for name, value in coefficients.items():
        bits = 24 if name in ("h02", "h12") else 16
        assert -(1 << (bits - 1)) <= value < 1 << (bits - 1), (name, value)
    return coefficients


def homography_matrix(h):
    unit = 1 / 16384
    return [[h["h00"] * unit, h["h01"] * unit, h["h02"] * unit],
            [h["h10"] * unit, h["h11"] * unit, h["h12"] * unit],
            [h["h20"] / (1 << 24), h["h21"] / (1 << 24), h["h22"] * unit]]


# Textured scene

def make_texture(rng, width, height):
    raw = [[rng.random() for _ in range(width)] for _ in range(height)]

    # smooth with two 3x3 box passes
    for _ in range(2):
        smooth = []
        for y in range(height):
            line = []
            for x in range(width):
                total = 0.0
                for dy in (-1, 0, 1):
                    row = raw[min(max(y + dy, 0), height - 1)]
                    for dx in (-1, 0, 1):
                        total += row[min(max(x + dx, 0), width - 1)]
                line.append(total / 9)
            smooth.append(line)
        raw = smooth

    # stretch to the pixel range
    values = [v for line in raw for v in line]
    low, high = min(values), max(values)
    return [[16 + 224 * (v - low) / (high - low) for v in line] for line in raw]


def bilinear(image, x, y):
    height, width = len(image), len(image[0])
    x = min(max(x, 0.0), width - 1.0)
    y = min(max(y, 0.0), height - 1.0)
    x0, y0 = min(int(x), width - 2), min(int(y), height - 2)
    fx, fy = x - x0, y - y0
    top = image[y0][x0] * (1 - fx) + image[y0][x0 + 1] * fx
    bottom = image[y0 + 1][x0] * (1 - fx) + image[y0 + 1][x0 + 1] * fx
    return top * (1 - fy) + bottom * fy


# Frame plan

@dataclass
class Plan:
    strips: int = 2
    rows: int = 12
    band_offset: int = 0
    homography: dict = field(default_factory=homography)
    ex: int = 640
    ey: int = -384
    kscale: int = 4096
    hscale: int = 4096
    gain: list = field(default_factory=lambda: [128] * 16)
    conf_min: int = 64
    objects: list = field(default_factory=list)
    noise: int = 2
    before: list = field(default_factory=list)
    after: list = field(default_factory=list)
    synthetic_band: bool = False
    state_range: int = 400

    @property
    def width(self):
        return 40 * self.strips


def object_delta(plan, x, y):
    for x0, y0, x1, y1, delta in plan.objects:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return delta
    return None


# Packets

def packet(packet_type, payload):
    return [rm.header_word(packet_type, len(payload))] + list(payload)


def config_packets(rng, plan):
    """GEOMETRY to FILTER for a plan, with random values in the ignored bits."""
    h = plan.homography
    u16 = lambda v: v & 0xFFFF
    junk = lambda mask: rng.getrandbits(32) & mask
    geometry = plan.strips | (plan.rows << 8) | ((plan.band_offset & 0x1F) << 24) | junk(0xE0FE00E0)
    beats = packet(rm.TYPE_GEOMETRY, [geometry])
    beats += packet(rm.TYPE_HOMOGRAPHY, [
        u16(h["h00"]) | (u16(h["h01"]) << 16),
        u16(h["h10"]) | (u16(h["h11"]) << 16),
        (h["h02"] & 0xFFFFFF) | junk(0xFF000000),
        (h["h12"] & 0xFFFFFF) | junk(0xFF000000),
        u16(h["h20"]) | (u16(h["h21"]) << 16),
        u16(h["h22"]) | junk(0xFFFF0000),
    ])
    beats += packet(rm.TYPE_EPIPOLE, [u16(plan.ex) | (u16(plan.ey) << 16)])
    beats += packet(rm.TYPE_SCALE, [plan.kscale | (plan.hscale << 16)])
    filter_beats = [plan.gain[2 * i] | (plan.gain[2 * i + 1] << 16) | junk(0xFE00FE00) for i in range(8)]
    filter_beats.append(plan.conf_min | junk(0xFFFFFF00))
    beats += packet(rm.TYPE_FILTER, filter_beats)
    return beats


def junk_beats(rng, count):
    """Beats that never carry the sync pattern."""
    beats = []
    while len(beats) < count:
        beat = rng.getrandbits(32)
        if beat >> 16 != rm.SYNC_PATTERN:
            beats.append(beat)
    return beats


# Images and beats

def scene_image(world, camera, plan):
    return [[bilinear(world, *apply(camera, x, y)) for x in range(plan.width)] for y in range(plan.rows)]


def current_image(world, camera, warp, previous, plan):
    """Current frame: the scene through the new camera, objects displaced along the epipolar line."""
    new_camera = mat_mul(camera, warp)
    image = []
    for y in range(plan.rows):
        line = []
        for x in range(plan.width):
            delta = object_delta(plan, x, y)
            position = apply(warp, x, y)
            if position is None:
                line.append(bilinear(world, *apply(camera, x, y)))
                continue
            if delta is None:
                line.append(bilinear(world, *apply(new_camera, x, y)))
                continue

            # move along the epipolar line by delta rows
            px, py = position
            distance = py - plan.ey / 16
            slope = (px - plan.ex / 16) / distance if abs(distance) > 0.5 else 0.0
            qx, qy = px + delta * slope, py + delta
            if 0 <= qx <= plan.width - 1 and 0 <= qy <= plan.rows - 1:
                line.append(bilinear(previous, qx, qy))
            else:
                line.append(bilinear(world, *apply(camera, qx, qy)))
        image.append(line)
    return image


def pixel_beats(rng, image, plan):
    beats = []
    for strip in range(plan.strips):
        for pixel_row in range(2 * plan.rows):
            for beat in range(20):
                word = 0
                for lane in range(4):
                    x = 40 * strip + (4 * beat + lane) // 2
                    value = round(image[pixel_row // 2][x]) + rng.randint(-plan.noise, plan.noise)
                    word |= min(max(value, 0), 255) << (8 * lane)
                beats.append(word)
    return beats


def frame_grid(pixels, plan):
    """Grid of a whole frame as the block computes it from the pixel beats."""
    co = rm.Coefficients(strips=plan.strips, rows=plan.rows)
    frame = rm.Frame(0, co, False, 0, pixels)
    strips = [rm.strip_grid(frame, strip) for strip in range(plan.strips)]
    return [[strips[x // 40][y][x % 40] for x in range(plan.width)] for y in range(plan.rows)]


# Band

def band_beats(rng, plan, entry):
    """Band rows of every strip, 24 beats a row. entry(x, y) gives an in-frame entry."""
    beats = []
    for strip in range(plan.strips):
        for y in range(plan.rows):
            words = []
            for column in range(rm.BAND_COLUMNS):
                x = 40 * strip - 4 + column
                words.append(entry(x, y) if 0 <= x < plan.width else rng.getrandbits(32))
            beats += [words[2 * i] | (words[2 * i + 1] << 32) for i in range(rm.BAND_ROW_BEATS)]
    return beats


def synthetic_band(rng, image, plan):
    grid = [[int(round(v)) for v in line] for line in image]
    strips = [[line[40 * s:40 * s + 40] for line in grid] for s in range(plan.strips)]
    spread = plan.state_range

    def entry(x, y):
        census, _ = rm.census_code(strips[x // 40], x % 40, y)
        ratio = rng.randint(-spread, spread) if spread < 2048 else rng.choice((-2048, 2047))
        weight = rng.randint(0, 15)
        return (census << 16) | ((ratio & 0xFFF) << 4) | weight

    return band_beats(rng, plan, entry)


def results_band(rng, results, plan):
    words = {(point.x, point.y): point.word & 0xFFFFFFFF for point in results}
    return band_beats(rng, plan, lambda x, y: words[(x, y)])


# Phase

@dataclass
class Phase:
    luma: list
    prev: list
    results: list
    frames: int
    packet_errors: int
    reset_after: int = NO_RESET


def build_phase(seed, half_range, plans, reset_fraction=None):
    rng = random.Random(seed)
    world_width = max(p.width for p in plans) + 2 * WORLD_MARGIN
    world_height = max(p.rows for p in plans) + 2 * WORLD_MARGIN
    world = make_texture(rng, world_width, world_height)
    luma, prev = [], []
    results, last_results, previous, camera = [], [], None, None
    first_pixel = None

    for index, plan in enumerate(plans):
        print(f"  frame {index}: S={plan.strips} R={plan.rows} s={plan.band_offset}", flush=True)
        warp = homography_matrix(plan.homography)
        restart = (index == 0 or plan.synthetic_band
                   or (plans[index - 1].strips, plans[index - 1].rows) != (plan.strips, plan.rows))

        # previous frame and its band
        if restart:
            camera = translation(WORLD_MARGIN, WORLD_MARGIN)
            previous = scene_image(world, camera, plan)
            prev += synthetic_band(rng, previous, plan)
        else:
            prev += results_band(rng, last_results, plan)

        # packets and pixels of the current frame
        image = current_image(world, camera, warp, previous, plan)
        luma += plan.before + config_packets(rng, plan) + plan.after + packet(rm.TYPE_START, [])
        if first_pixel is None:
            first_pixel = len(luma)
        pixels = pixel_beats(rng, image, plan)
        luma += pixels

        # run the model to get the next band
        results = rm.run_stream(luma, prev, half_range)
        last_results = [point for point in results if point.frame == index]
        assert len(last_results) == plan.strips * plan.rows * 40, "frame did not complete"
        previous = frame_grid(pixels, plan)
        camera = mat_mul(camera, warp)

    frames, events = rm.parse_luma(luma)
    assert len(frames) == len(plans)
    errors = sum(1 for event in events if event.error)
    reset_after = NO_RESET
    if reset_fraction is not None:
        reset_after = first_pixel + int(reset_fraction * plans[0].strips * plans[0].rows * 40)
    return Phase(luma, prev, results, len(frames), errors, reset_after)


# Case files

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(name, half_range, phases, description):
    folder = os.path.join(CASES_DIR, name)
    os.makedirs(folder, exist_ok=True)
    header = [half_range, len(phases)]
    for number, phase in enumerate(phases):
        assert len(phase.luma) <= MAX_LUMA and len(phase.prev) <= MAX_PREV
        assert len(phase.results) <= MAX_EXPECT
        header += [len(phase.luma), len(phase.prev), len(phase.results), phase.reset_after]
        write_lines(os.path.join(folder, f"luma_p{number}.hex"), phase.luma, 8)
        write_lines(os.path.join(folder, f"prev_p{number}.hex"), phase.prev, 16)
        expect = [(point.word << 64) | (point.c_index << 32) | (point.b_index & 0xFFFFFFFF)
                  for point in phase.results]
        write_lines(os.path.join(folder, f"expect_p{number}.hex"), expect, 32)
    write_lines(os.path.join(folder, "case.hex"), header, 8)
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(f"Generated by tests/gen_cases.py, do not edit.\n\n{description}\n")


# Summary

def summarize(name, half_range, number, phase):
    points = phase.results
    matches = [p for p in points if p.match]
    flags = [(p.word >> 32) & 0xFF for p in points]
    parallax = [p.search.p for p in matches]
    row = {
        "case": name,
        "H": half_range,
        "phase": number,
        "frames": phase.frames,
        "points": len(points),
        "matches": len(matches),
        "no match": len(points) - len(matches),
        "warp invalid": sum(1 for p in points if not p.warp.valid),
        "kb != 0": sum(1 for p in matches if p.search.kb != 0),
        "saturated": sum(1 for f in flags if f & rm.FLAG_SATURATED),
        "packet errors": phase.packet_errors,
        "error flags": sum(1 for f in flags if f & rm.FLAG_PACKET_ERROR),
        "p range": f"{min(parallax)} to {max(parallax)}" if parallax else "none",
        "reset after": "none" if phase.reset_after == NO_RESET else str(phase.reset_after),
    }
    print("  " + ", ".join(f"{key} {value}" for key, value in row.items() if key not in ("case",)),
          flush=True)
    return row


def summary_table(rows):
    columns = list(rows[0].keys())
    cells = [[str(row[c]) for c in columns] for row in rows]
    widths = [max(len(c), *(len(line[i]) for line in cells)) for i, c in enumerate(columns)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(columns, widths)), rule]
    lines += ["  ".join(v.ljust(w) for v, w in zip(line, widths)).rstrip() for line in cells]
    lines.append(rule)
    return "\n".join(lines)


def update_readme(rows):
    with open(README_PATH) as handle:
        text = handle.read()
    begin = text.index(SUMMARY_BEGIN) + len(SUMMARY_BEGIN)
    end = text.index(SUMMARY_END)
    text = text[:begin] + "\n\n" + summary_table(rows) + "\n\n" + text[end:]
    with open(README_PATH, "w") as handle:
        handle.write(text)


# Case definitions

def gains(*values):
    return list(values) + [128] * (16 - len(values))


def workload_plans(half_range, rows=16, frames=4):
    step = min(half_range, 2)
    plans = []
    for f in range(frames):
        plans.append(Plan(
            strips=2, rows=rows, band_offset=-1,
            homography=homography(scale=0.97 + 0.005 * f, shift_x=0.25 * f - 0.4, shift_y=-0.3,
                                  centre=(40.0, -24.0)),
            ex=640 + 8 * f, ey=-384,
            kscale=6144 + 2048 * f, hscale=3000 + 500 * f,
            gain=[96 + 10 * i for i in range(16)], conf_min=60 + 20 * f,
            objects=[(10 + 4 * f, 4, 22 + 4 * f, 9, step),
                     (50 - 3 * f, rows - 7, 62 - 3 * f, rows - 3, -1.5),
                     (34, 6, 45, 11, half_range)]))
    return plans


def case_workload():
    return 3, [build_phase(101, 3, workload_plans(3))]


def case_stalls():
    plans = []
    for f in range(3):
        plans.append(Plan(
            strips=2, rows=12,
            homography=homography(scale=0.975 - 0.004 * f, shift_x=-0.3 * f, shift_y=0.2,
                                  centre=(38.0, -20.0)),
            ex=608, ey=-320, kscale=8192, hscale=2500,
            gain=[200] * 16, conf_min=100,
            objects=[(6, 3, 18, 8, 2), (44 + 2 * f, 5, 58 + 2 * f, 10, -2.5)]))
    return 3, [build_phase(202, 3, plans)]


def case_reset():
    first = [Plan(strips=2, rows=12,
                  homography=homography(scale=0.97, shift_y=-0.2, centre=(40.0, -24.0)),
                  objects=[(12, 2, 30, 9, 2)])]
    second = [Plan(strips=2, rows=12,
                   homography=homography(scale=0.98 - 0.01 * f, shift_x=0.5, centre=(40.0, -30.0)),
                   ex=660, ey=-480, kscale=10000, hscale=5000, conf_min=90,
                   objects=[(40, 4, 60, 10, -2)])
              for f in range(2)]
    return 3, [build_phase(303, 3, first, reset_fraction=0.4), build_phase(304, 3, second)]


def case_frame():
    plans = []
    for f, offset in enumerate((0, 3, -2)):
        plans.append(Plan(
            strips=2, rows=32, band_offset=offset,
            homography=homography(scale=0.99, shift_y=offset, centre=(40.0, 0.0)),
            ex=640, ey=-400, kscale=8192,
            objects=[(8, 10 + 3 * f, 20, 18 + 3 * f, 2), (55, 20, 70, 26, -1)]))
    return 3, [build_phase(404, 3, plans)]


def case_strip_bottom():
    plans = []
    for f in range(3):
        plans.append(Plan(
            strips=3, rows=8,
            homography=homography(scale=0.98, shift_x=0.2 * f, shift_y=-0.5, centre=(60.0, -20.0)),
            ex=960, ey=-320, kscale=7000, hscale=4096,
            objects=[(30, 4, 50, 7, 1.5), (85, 0, 110, 3, -2)]))
    return 3, [build_phase(505, 3, plans)]


def case_out_of_band():
    normal = homography(scale=0.98, centre=(40.0, -24.0))
    plans = [
        # ordinary frame to start the band
        Plan(homography=normal, objects=[(10, 3, 25, 8, 2)]),
        # shift past the band columns and the frame rows
        Plan(homography=homography(shift_x=30.0, shift_y=6.0)),
        # candidates beyond the band window
        Plan(band_offset=-15, homography=homography(shift_y=8.0)),
        # denominator near its lower limit, valid only in the top rows
        Plan(homography=homography(weight=4144 / 16384, h20=-512, h21=-12 * 1024)),
        # negative denominator everywhere
        Plan(homography=homography(weight=-1.0), synthetic_band=True),
    ]
    return 3, [build_phase(606, 3, plans)]


def case_packet_errors():
    rng = random.Random(7070)
    base = dict(strips=2, rows=8, homography=homography(scale=0.98, centre=(40.0, -24.0)),
                objects=[(12, 2, 26, 6, 2)])

    # rejected packets sit after the frame's own configuration, so that taking one shows
    bad_sync = [0xA5C2_0000 | (rm.TYPE_GEOMETRY << 8) | 1] + junk_beats(rng, 5)
    unknown = packet(0x3C, [rm.header_word(rm.TYPE_GEOMETRY, 1), (8 << 8) | 1, 0xDEADBEEF])
    wrong_length = [rm.header_word(rm.TYPE_HOMOGRAPHY, 5), 0x4000_4000, 0, 0x0010_0000, 0, 0]
    bad_geometry = packet(rm.TYPE_GEOMETRY, [(12 << 8) | (5 << 24)])
    plans = [
        Plan(**base),
        Plan(**base, before=bad_sync),
        Plan(**base),
        Plan(**base, after=unknown),
        Plan(**base, after=wrong_length),
        Plan(**base),
        Plan(**base, after=bad_geometry),
        Plan(**base),
    ]
    return 3, [build_phase(707, 3, plans)]


def case_extremes():
    plans = [
        # wide frame with the largest denominator the columns allow
        Plan(strips=16, rows=8,
             homography=homography(h20=32767, h21=32767, weight=32767 / 16384, centre=(320.0, 0.0)),
             ex=5120, ey=-2000, objects=[]),
        # epipole on a row: d = 0 and tiny, slope, m and h saturate
        Plan(strips=2, rows=8, synthetic_band=True,
             homography=homography(scale=1.0, shear=0.004, centre=(40.0, 0.0)),
             ex=640, ey=4 * 16 + 3, kscale=65535, hscale=65535,
             gain=gains(0, 0, 511, 511, 300, 256, 257, 0), conf_min=0,
             objects=[(4, 0, 16, 2, 3), (24, 5, 36, 7, -3)]),
        # largest gains and scales, conf_min 255, parallax at both ends
        Plan(strips=2, rows=8,
             homography=homography(scale=0.99, centre=(40.0, -24.0)),
             ex=640, ey=-384, kscale=65535, hscale=65535,
             gain=[511] * 16, conf_min=255,
             objects=[(4, 1, 18, 6, 3), (44, 1, 60, 6, -3)]),
        # denominator at 4096 down to 4095, positions that saturate
        Plan(strips=2, rows=8,
             homography=homography(weight=4100 / 16384, h21=-1024,
                                   h02=8388607 - 16384 * 40, h12=8388607 - 32767 * 4,
                                   h00=16384, h11=32767)),
        # band state at its limits, gains 0, scales 0
        Plan(strips=2, rows=8, synthetic_band=True, state_range=2048,
             homography=homography(scale=0.99, centre=(40.0, -24.0)),
             ex=640, ey=-100, kscale=0, hscale=65535,
             gain=gains(0, 511, 0, 511, 0, 511, 0, 511, 0, 511, 0, 511, 0, 511, 0, 511), conf_min=128,
             objects=[(10, 2, 30, 6, 2)]),
    ]
    return 3, [build_phase(808, 3, plans)]


def epipole_filler(count):
    """EPIPOLE packets that the frame's own configuration overwrites, to hold its START back."""
    beats = []
    for index in range(count):
        beats += packet(rm.TYPE_EPIPOLE, [(0x3000 + 16 * index) | (0xF000 << 16)])
    return beats


def case_backpressure():
    # Frames alternate: a frame whose START follows a long pause, so that it begins
    # with an idle pipeline, then a frame whose START arrives while the one before
    # still issues its last points, with a new geometry each time
    late_geometry = [(2, 8, 12), (2, 10, 0), (1, 8, 0), (2, 8, -4), (2, 8, 0)]
    plans = []
    for f in range(11):
        strips, rows, offset = (2, 8, 0) if f % 2 == 1 or f == 0 else late_geometry[f // 2 - 1]
        filler = 0 if f == 0 else (80 if f % 2 == 1 else 30)
        plans.append(Plan(
            strips=strips, rows=rows, band_offset=offset,
            homography=homography(scale=0.98 - 0.002 * f, shift_x=0.1 * f, shift_y=-0.3, centre=(40.0, -24.0)),
            ex=640, ey=-384, kscale=7000, hscale=4000,
            objects=[(8 + 2 * f, 2, 20 + 2 * f, 6, 2), (50, 3, 62, 7, -1.5)],
            before=epipole_filler(filler)))
    return 3, [build_phase(1111, 3, plans)]


def case_h2_workload():
    return 2, [build_phase(909, 2, workload_plans(2, frames=3))]


def case_h4_workload():
    return 4, [build_phase(1010, 4, workload_plans(4, frames=3))]


CASES = [
    ("workload", case_workload, "Four frames, two strips of 16 rows, all packet types before each frame."),
    ("stalls", case_stalls, "Three frames for runs with random stalls."),
    ("reset", case_reset, "A stream cut by a reset 40% into its first frame, then a fresh stream."),
    ("frame", case_frame, "Three frames of 32 rows with band offsets 0, +3 and -2."),
    ("strip_bottom", case_strip_bottom, "Three frames of three strips of 8 rows."),
    ("out_of_band", case_out_of_band, "Warps that leave the band, the band window and the valid denominator."),
    ("packet_errors", case_packet_errors, "Bad sync, unknown type, wrong length and GEOMETRY range errors."),
    ("extremes", case_extremes, "Arithmetic limits of the warp, search, filter and height."),
    ("backpressure", case_backpressure, "Frames whose START arrives late, alternately after a pause and while the frame before still issues, for res_ready stalls at frame ends."),
    ("h2_workload", case_h2_workload, "Workload for a search half-range of 2."),
    ("h4_workload", case_h4_workload, "Workload for a search half-range of 4."),
]


def main():
    selected = sys.argv[1:]
    rows = []
    for name, build, description in CASES:
        if selected and name not in selected:
            continue
        print(f"case {name}", flush=True)
        half_range, phases = build()
        write_case(name, half_range, phases, description)
        for number, phase in enumerate(phases):
            rows.append(summarize(name, half_range, number, phase))
    if not selected:
        update_readme(rows)
    print(f"wrote {len(rows)} phases to {CASES_DIR}")


if __name__ == "__main__":
    main()
