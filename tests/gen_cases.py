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
MAX_LUMA = 32768
MAX_PREV = 16384
MAX_EXPECT = 32768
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


def road_homography(kappa, ex, ey):
    """Forward motion over a flat road: x' - ex = (x - ex) g, y' - ey = (y - ey) g, 1 - g = kappa (y' - ey)."""
    return homography(h01=round(16384 * ex * kappa), h02=round(16384 * -ex * kappa * ey),
                      h11=round(16384 * (1 + ey * kappa)), h12=round(16384 * -kappa * ey * ey),
                      h21=round((1 << 24) * kappa), h22=round(16384 * (1 - kappa * ey)))


def road_offsets(kappa, ex, ey):
    """Column offsets of the road's shift at the strip centres, -(40 j + 20 - ex) kappa (r - ey)."""
    return dict(oa=round(64 * kappa * (20 - ex) * ey), oja=round(64 * 40 * kappa * ey),
                ob=round(16384 * kappa * (ex - 20)), ojb=round(16384 * -40 * kappa))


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
    oa: int = 0
    oja: int = 0
    ob: int = 0
    ojb: int = 0
    objects: list = field(default_factory=list)
    noise: int = 2
    fault: tuple = None
    synthetic_band: bool = False
    state_range: int = 400

    @property
    def width(self):
        return 40 * self.strips

    def coefficients(self):
        h = self.homography
        return rm.Coefficients(
            strips=self.strips, rows=self.rows, band_offset=self.band_offset,
            h00=h["h00"], h01=h["h01"], h02=h["h02"], h10=h["h10"], h11=h["h11"], h12=h["h12"],
            h20=h["h20"], h21=h["h21"], h22=h["h22"], ex=self.ex, ey=self.ey,
            kscale=self.kscale, hscale=self.hscale, gain=list(self.gain), conf_min=self.conf_min,
            oa=self.oa, oja=self.oja, ob=self.ob, ojb=self.ojb)


def object_delta(plan, x, y):
    for x0, y0, x1, y1, delta in plan.objects:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return delta
    return None


# Packets

def junk_filler(rng):
    return lambda mask: rng.getrandbits(32) & mask


def decoy(co):
    """Settings that a bad packet carries in place of the frame's own, each field changed."""
    changed = rm.Coefficients(**co.__dict__)
    changed.rows = co.rows + 4
    changed.band_offset = co.band_offset + 2
    changed.h00, changed.h02 = co.h00 - 400, co.h02 + 40000
    changed.ex, changed.ey = co.ex + 160, co.ey + 96
    changed.kscale, changed.hscale = co.kscale ^ 0x0F00, co.hscale + 1234
    changed.gain = [(g * 3) & 0x1FF for g in co.gain]
    changed.conf_min = co.conf_min ^ 0x55
    changed.oa, changed.oja, changed.ob, changed.ojb = co.oa + 500, co.oja - 7, co.ob - 3000, co.ojb + 99
    return changed


def frame_packet(rng, plan):
    """The frame's own packet, or a bad one that carries the decoy when the plan has a fault."""
    co = plan.coefficients()
    if plan.fault is None:
        return rm.frame_packet(co, junk_filler(rng))
    header, geometry = plan.fault
    beats = rm.frame_packet(decoy(co), junk_filler(rng))
    if header is not None:
        beats[0] = header
    if geometry is not None:
        beats[1] = geometry | (rng.getrandbits(32) & 0xE0FE00E0)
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

def band_beats(rng, co, entry):
    """Band rows of every strip, 24 beats a row. entry(x, y) gives an in-frame entry."""
    beats = []
    for strip in range(co.strips):
        for y in range(co.rows):
            beats += rm.band_row(co, strip, y,
                                 lambda x: entry(x, y) if 0 <= x < co.width else rng.getrandbits(32))
    return beats


def synthetic_band(rng, image, plan, co):
    grid = [[int(round(v)) for v in line] for line in image]
    strips = [[line[40 * s:40 * s + 40] for line in grid] for s in range(plan.strips)]
    spread = plan.state_range

    def entry(x, y):
        census, _ = rm.census_code(strips[x // 40], x % 40, y)
        ratio = rng.randint(-spread, spread) if spread < 2048 else rng.choice((-2048, 2047))
        weight = rng.randint(0, 15)
        return (census << 16) | ((ratio & 0xFFF) << 4) | weight

    return band_beats(rng, co, entry)


def results_band(rng, results, co):
    words = {(point.x, point.y): point.word & 0xFFFFFFFF for point in results}
    return band_beats(rng, co, lambda x, y: words[(x, y)])


# Phase

@dataclass
class Phase:
    luma: list
    prev: list
    results: list
    frames: int
    packet_errors: int
    reset_after: int = NO_RESET
    notes: list = field(default_factory=list)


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

        # previous frame and its band, in the columns of the frame's own offsets
        co = plan.coefficients()
        if restart:
            camera = translation(WORLD_MARGIN, WORLD_MARGIN)
            previous = scene_image(world, camera, plan)
            prev += synthetic_band(rng, previous, plan, co)
        else:
            prev += results_band(rng, last_results, co)

        # packet and pixels of the current frame
        image = current_image(world, camera, warp, previous, plan)
        luma += frame_packet(rng, plan)
        if first_pixel is None:
            first_pixel = len(luma)
        pixels = pixel_beats(rng, image, plan)
        luma += pixels

        # check that the block counts the frame with the plan's settings
        frame = rm.parse_luma(luma)[0][index]
        assert frame.coefficients == co and frame.packet_error == (plan.fault is not None), index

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
    notes = [line for phase in phases for line in phase.notes]
    with open(os.path.join(folder, "README"), "w") as handle:
        handle.write(f"Generated by tests/gen_cases.py, do not edit.\n\n{description}\n")
        if notes:
            handle.write("\n" + "\n".join(notes) + "\n")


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


# Bad packets: (header, geometry beat), None keeping the decoy's own
BAD_SYNC = (0xA5C2_0114, None)
PIXEL_HEADER = (0x5A3C_0114, None)
WRONG_TYPE = (rm.header_word(0x00, 20), None)
WRONG_LENGTH = (rm.header_word(rm.TYPE_FRAME, 0), None)
TOO_MANY_STRIPS = (None, rm.geometry_word(17, 8, 0))
TOO_FEW_ROWS = (None, rm.geometry_word(2, 7, 0))
OFFSET_MINUS_16 = (None, rm.geometry_word(2, 8, -16))
NO_STRIPS = (None, rm.geometry_word(0, 8, 0))


def packet_error_plans():
    """Good settings that change at every good packet, and a bad packet of each kind between them."""
    def settings(f):
        return dict(strips=2, rows=8, band_offset=(0, 1, -1, 0, 1)[f],
                    homography=homography(scale=0.98 + 0.002 * f, shift_x=0.2 * f, centre=(40.0, -24.0)),
                    ex=640 + 16 * f, ey=-384 - 32 * f, kscale=6000 + 1500 * f, hscale=3000 + 700 * f,
                    gain=[100 + 8 * i + 5 * f for i in range(16)], conf_min=50 + 15 * f,
                    oa=(40, -70, 0, 100, -20)[f], oja=(-64, 30, 0, -50, 10)[f],
                    ob=(-3000, 2500, 0, -1500, 4000)[f], ojb=(900, -700, 0, 300, -1200)[f],
                    objects=[(12 + 4 * f, 2, 26 + 4 * f, 6, 2), (50, 1, 60, 5, -1.5)])

    sequence = [(0, None), (0, BAD_SYNC), (1, None), (1, WRONG_TYPE), (1, WRONG_LENGTH), (2, None),
                (2, TOO_MANY_STRIPS), (2, TOO_FEW_ROWS), (2, OFFSET_MINUS_16), (2, NO_STRIPS),
                (3, None), (4, None)]
    return [Plan(**settings(f), fault=fault) for f, fault in sequence]


def build_stopped_phase(seed, fault):
    """A bad first packet, then frames that the stopped block discards, good packet included."""
    rng = random.Random(seed)
    plan = Plan(strips=2, rows=12, homography=homography(scale=0.98, centre=(40.0, -24.0)))
    world = make_texture(rng, plan.width + 2 * WORLD_MARGIN, plan.rows + 2 * WORLD_MARGIN)
    camera = translation(WORLD_MARGIN, WORLD_MARGIN)
    previous = scene_image(world, camera, plan)
    image = current_image(world, camera, homography_matrix(plan.homography), previous, plan)
    co = plan.coefficients()
    print(f"  stopped: S={plan.strips} R={plan.rows}, first packet bad", flush=True)

    # two frames of luma and two bands, more rows than the banks hold
    luma = frame_packet(rng, Plan(**{**plan.__dict__, "fault": fault})) + pixel_beats(rng, image, plan)
    luma += frame_packet(rng, plan) + pixel_beats(rng, image, plan)
    prev = synthetic_band(rng, previous, plan, co) * 2
    assert len(prev) > 24 * rm.Sizes(3).band_rows

    frames, events = rm.parse_luma(luma)
    assert frames == [] and events[-1].kind == "stopped"
    results = rm.run_stream(luma, prev, 3)
    assert results == []
    return Phase(luma, prev, results, 0, sum(1 for e in events if e.error), len(luma) - 64)


def case_packet_errors():
    # A bad first packet of each kind stops the block until the next reset
    stopped = [build_stopped_phase(7071 + number, fault)
               for number, fault in enumerate([PIXEL_HEADER, WRONG_TYPE, WRONG_LENGTH, TOO_FEW_ROWS])]
    return 3, stopped + [build_phase(707, 3, packet_error_plans())]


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
        # largest gains and scales, conf_min 255, parallax at both ends, column offsets on ties
        Plan(strips=2, rows=8,
             homography=homography(scale=0.99, centre=(40.0, -24.0)),
             ex=640, ey=-384, kscale=65535, hscale=65535,
             gain=[511] * 16, conf_min=255, oa=32, oja=-64, ob=8192,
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
             oa=-32, ob=-8192, objects=[(10, 2, 30, 6, 2)]),
    ]
    return 3, [build_phase(808, 3, plans)]


def case_backpressure():
    # Frames follow each other directly, and every even frame changes the geometry
    late_geometry = [(2, 8, 12), (2, 10, 0), (1, 8, 0), (2, 8, -4), (2, 8, 0)]
    plans = []
    for f in range(11):
        strips, rows, offset = (2, 8, 0) if f % 2 == 1 or f == 0 else late_geometry[f // 2 - 1]
        plans.append(Plan(
            strips=strips, rows=rows, band_offset=offset,
            homography=homography(scale=0.98 - 0.002 * f, shift_x=0.1 * f, shift_y=-0.3, centre=(40.0, -24.0)),
            ex=640, ey=-384, kscale=7000, hscale=4000,
            objects=[(8 + 2 * f, 2, 20 + 2 * f, 6, 2), (50, 3, 62, 7, -1.5)]))
    return 3, [build_phase(1111, 3, plans)]


ROAD_KAPPA = 0.00189
ROAD_EPIPOLE = (320, -40)


def strip_shifts(co):
    """Least and largest column shift of the centre candidate in each strip."""
    shifts = []
    for strip in range(co.strips):
        moved = []
        for y in range(co.rows):
            for xl in range(rm.STRIP_COLUMNS):
                warp = rm.warp_point(co, 40 * strip + xl, y)
                moved.append(rm.rnd(warp.xw, 4) - (40 * strip + xl))
        shifts.append((min(moved), max(moved)))
    return shifts


def outer_strip_report(phase, plans):
    """Points with a match per strip and frame, checked against the shift of the outer strips."""
    strips = plans[0].strips
    matches = []
    centred = []
    for index in range(len(plans)):
        points = [p for p in phase.results if p.frame == index]
        matches.append([sum(1 for p in points if p.strip == j and p.match) for j in range(strips)])
        centred.append([sum(1 for p in points if p.strip == j and p.match and p.search.kb == 0)
                        for j in range(strips)])
    co = plans[0].coefficients()
    shifts = strip_shifts(co)
    above = [sum(1 for y in range(co.rows) for xl in range(rm.STRIP_COLUMNS)
                 if rm.warp_point(co, 40 * j + xl, y).yi < 0) for j in range(strips)]

    lines = ["Shift of the centre candidate per strip, in columns: "
             + " ".join(f"{low}..{high}" for low, high in shifts),
             f"Points per strip: {co.rows * rm.STRIP_COLUMNS}, of which the previous row lies above "
             "the frame for: " + " ".join(str(n) for n in above)]
    for index, plan in enumerate(plans):
        kind = "fitted offsets" if plan.oa or plan.ob else "offsets 0"
        lines.append(f"Frame {index} ({kind}), points with match per strip: "
                     + " ".join(str(m) for m in matches[index]))
        lines.append(f"Frame {index} ({kind}), of those at k = 0: "
                     + " ".join(str(m) for m in centred[index]))
    for line in lines:
        print("  " + line, flush=True)

    # check that the outer strips move by 20 to 30 columns and match only with the fitted offsets
    assert 20 <= shifts[0][0] and shifts[0][1] <= 30, shifts[0]
    assert -30 <= shifts[-1][0] and shifts[-1][1] <= -20, shifts[-1]
    for index, plan in enumerate(plans):
        outer = (matches[index][0], matches[index][-1])
        if plan.oa or plan.ob:
            assert min(outer) >= 300, (index, outer)
        else:
            assert max(outer) <= 200, (index, outer)
    return lines


def outer_strip_plans():
    ex, ey = ROAD_EPIPOLE
    road = dict(strips=16, rows=12, homography=road_homography(ROAD_KAPPA, ex, ey), ex=16 * ex, ey=16 * ey,
                kscale=8192, hscale=3000, objects=[])
    fitted = road_offsets(ROAD_KAPPA, ex, ey)
    return [Plan(**road, **fitted), Plan(**road, **fitted), Plan(**road)]


def case_outer_strip():
    plans = outer_strip_plans()
    phase = build_phase(1212, 3, plans)
    phase.notes = outer_strip_report(phase, plans)
    return 3, [phase]


def case_h2_workload():
    return 2, [build_phase(909, 2, workload_plans(2, frames=3))]


def case_h4_workload():
    return 4, [build_phase(1010, 4, workload_plans(4, frames=3))]


CASES = [
    ("workload", case_workload, "Four frames of two strips of 16 rows, for the throughput run."),
    ("stalls", case_stalls, "Three frames for runs with random stalls."),
    ("reset", case_reset, "A stream cut by a reset 40% into its first frame, then a fresh stream."),
    ("frame", case_frame, "Three frames of 32 rows with band offsets 0, +3 and -2."),
    ("strip_bottom", case_strip_bottom, "Three frames of three strips of 8 rows."),
    ("out_of_band", case_out_of_band, "Warps that leave the band, the band window and the valid denominator."),
    ("packet_errors", case_packet_errors, "A bad first packet of four kinds, each stopping the block until the reset, then a stream with a bad packet of each kind before frames counted with the last good settings."),
    ("extremes", case_extremes, "Arithmetic limits of the warp, search, filter and height, and column offsets on rounding ties."),
    ("backpressure", case_backpressure, "Eleven short frames back to back, every even one with a new geometry, for res_ready stalls at frame ends."),
    ("outer_strip", case_outer_strip, "Forward motion over a flat road across 16 strips: two frames with fitted column offsets, then one with all offsets 0."),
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
