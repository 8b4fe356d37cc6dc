#!/usr/bin/env python3
# Reference model self-tests

import os
import sys
import traceback

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import rhe_model as rm  # noqa: E402


def test_rounding_and_saturation():
    assert rm.rnd(3, 1) == 2
    assert rm.rnd(-3, 1) == -1
    assert rm.rnd(-2, 2) == 0
    assert rm.rnd(-6, 2) == -1
    assert rm.rnd(-7, 2) == -2
    assert rm.sat(2047, 12) == (2047, False)
    assert rm.sat(2048, 12) == (2047, True)
    assert rm.sat(-2049, 12) == (-2048, True)
    assert rm.signed(0x800, 12) == -2048
    assert rm.signed(0x7FF, 12) == 2047


def test_subrow_table_formula():
    for a in range(8):
        for b in range(8):
            if a == 0 and b == 0:
                expected = 0
            else:
                expected = (16 * (a - b) + (a + b)) // (2 * (a + b))
            assert rm.subrow_offset(a, b) == expected, (a, b, rm.subrow_offset(a, b), expected)


def test_reciprocal_w_exact():
    for wq in range(4096, 65536):
        rw = rm.reciprocal_w(wq)
        assert rw * wq <= 1 << 28 < (rw + 1) * wq, wq
        assert 4096 <= rw <= 65536
    assert rm.reciprocal_w(4096) == 65536
    assert rm.reciprocal_w(65535) == 4096


def test_reciprocal_d_exact():
    for dmag in range(1, 65536):
        rd = rm.reciprocal_d(dmag)
        assert rd * dmag <= 1 << 20 < (rd + 1) * dmag, dmag
    assert rm.reciprocal_d(1) == 1 << 20
    assert rm.reciprocal_d(65535) == 16


def make_grid(rows, value):
    return [[value] * rm.STRIP_COLUMNS for _ in range(rows)]


def test_census_hand_window():
    # interior point, three ring values above the centre, one equal
    grid = make_grid(8, 100)
    grid[2][8] = 101    # (-2,-2) bit 0
    grid[3][12] = 200   # (2,-1) bit 5
    grid[6][10] = 150   # (0,2) bit 10
    grid[5][8] = 100    # (-2,1) bit 13, equal so 0
    grid[4][11] = 255   # inner ring, not part of the census
    code, edge = rm.census_code(grid, 10, 4)
    assert code == (1 << 0) | (1 << 5) | (1 << 10), hex(code)
    assert not edge

    # corner point, the window clamps to row 0 and column 0
    grid = make_grid(8, 50)
    grid[0][0] = 40
    grid[0][2] = 60
    code, edge = rm.census_code(grid, 0, 0)
    # ring columns clamped to 0 read 40, column 2 reads 60 in row 0
    expected = 0
    for bit, (dx, dy) in enumerate(rm.RING):
        column = max(dx, 0)
        row = max(dy, 0)
        value = grid[row][column]
        if value > 40:
            expected |= 1 << bit
    assert code == expected, (hex(code), hex(expected))
    assert code == 0x3FF8, hex(code)
    assert edge

    # bottom right point of the strip
    grid = make_grid(8, 50)
    code, edge = rm.census_code(grid, 39, 7)
    assert code == 0 and edge
    code, edge = rm.census_code(grid, 37, 5)
    assert not edge
    code, edge = rm.census_code(grid, 38, 5)
    assert edge


def test_grid_average():
    co = rm.Coefficients(strips=1, rows=8)
    pixels = [0] * co.frame_beats
    # grid point (1, 0): pixels 2, 3 of rows 0 and 1, sum 1 + 2 + 3 + 4 = 10
    pixels[0] = (1 << 16) | (2 << 24)
    pixels[20] = (3 << 16) | (4 << 24)
    # grid point (2, 0): sum 1 + 0 + 0 + 0 rounds to 0, sum 2 rounds to 1
    pixels[1] = 1
    pixels[21] = 1 << 8
    frame = rm.Frame(0, co, False, 0, pixels)
    grid = rm.strip_grid(frame, 0)
    assert grid[0][1] == 3, grid[0][1]     # 10/4 = 2.5 rounds up
    assert grid[0][2] == 1, grid[0][2]     # 2/4 = 0.5 rounds up
    assert grid[0][0] == 0


def test_warp_identity_and_range():
    co = rm.Coefficients(strips=2, rows=12)
    warp = rm.warp_point(co, 37, 5)
    assert warp.valid and warp.wq == 16384 and warp.rw == 16384
    assert warp.xw == 37 * 16 and warp.yw == 5 * 16 and warp.yi == 5
    assert warp.d == 80 and warp.rd == (1 << 20) // 80 and warp.rds == warp.rd
    assert warp.slope == rm.rnd(37 * 16 * warp.rds, 12)
    assert not warp.saturated

    # denominator limits
    co.h22 = 4096
    assert rm.warp_point(co, 0, 0).valid
    co.h21 = -512
    assert rm.warp_point(co, 0, 1).wq == 4096     # 4095.5 rounds up
    assert not rm.warp_point(co, 0, 2).valid
    assert rm.warp_point(co, 0, 2).saturated

    # upper limit, beyond the frame sizes a stream can carry
    co = rm.Coefficients(h20=1024, h21=32767, h22=32767)
    assert rm.warp_point(co, 1, 1024).wq == 65535 and rm.warp_point(co, 1, 1024).valid
    assert rm.warp_point(co, 1, 1024).rw == 4096
    assert rm.warp_point(co, 2, 1024).wq == 65536 and not rm.warp_point(co, 2, 1024).valid

    # epipole on the point row
    co = rm.Coefficients(strips=2, rows=12, ey=80, ex=0)
    warp = rm.warp_point(co, 10, 5)
    assert warp.d == 0 and warp.dmag == 1 and warp.rds == 1 << 20
    assert warp.slope == 2047 and warp.saturated
    co.ey = 81
    warp = rm.warp_point(co, 10, 5)
    assert warp.rds == -(1 << 20)


def test_search_ties_and_confidence():
    census = 0
    codes = lambda costs: [None if c == 17 else (1 << c) - 1 for c in costs]

    # equal least cost at k = -2 and k = 0, centre wins
    found = rm.search(census, codes([3, 2, 5, 2, 9, 17, 17]), 3)
    assert found.match and found.kb == 0 and found.c0 == 2
    assert found.cm == 5 and found.cp == 9
    assert found.t == rm.SUBROW_TABLE[3][7] and found.p == found.t
    assert found.c2 == 2 and found.conf == 8 * 14

    # equal at k = -1 and k = 1, the negative one wins
    found = rm.search(census, codes([9, 9, 4, 6, 4, 9, 9]), 3)
    assert found.kb == -1 and found.cm == 9 and found.cp == 6
    assert found.p == -16 + rm.SUBROW_TABLE[5][2]

    # best at the end of the range, outer neighbour counts as invalid
    found = rm.search(census, codes([12, 12, 12, 12, 12, 12, 1]), 3)
    assert found.kb == 3 and found.cp == 17 and found.a == 7 and found.b == 7
    assert found.p == 48 and found.conf == 8 * 15 + 8 * 11

    # no valid candidate
    found = rm.search(census, [None] * 5, 2)
    assert not found.match and found.conf == 0

    # candidate 0 invalid, a perfect one beside it
    found = rm.search(census, codes([1, 2, 0, 17, 0, 5, 6]), 3)
    assert not found.match and found.conf == 0 and found.kb is None
    assert found.costs == [1, 2, 0, 17, 0, 5, 6]


def test_filter_and_height():
    gain = [0, 128, 256, 511] + [128] * 12
    # gain above 256 counts as 256
    update = rm.filter_update(100, 0, 3, 248, gain, 64)
    assert update.geff == 248 and update.r1 == rm.rnd(100 * 248, 8) and update.w1 == 4
    update = rm.filter_update(100, 40, 0, 248, gain, 249)
    assert update.geff == 0 and update.r1 == 40 and update.w1 == 0
    update = rm.filter_update(2047, 2040, 2, 200, gain, 0)
    assert update.geff == 200 and update.r1 == 2045 and not update.saturated and update.w1 == 3
    update = rm.filter_update(-2048, -2048, 15, 248, gain, 0)
    assert update.w1 == 15 and update.r1 == -2048
    assert rm.height(2047, 1 << 20, 65535) == (32767, True)
    assert rm.height(-100, -1000, 4096) == (rm.rnd(100 * 1000 * 4096, 21), False)
    assert rm.triangulate(-64, 1 << 20, 65535) == (-2048, True)


def test_result_packing():
    word = rm.pack_result(-2, 248, 0b1011, 0xBEEF, -5, 9)
    assert word == 0xFFFE_F8_0B_BEEF_FFB9, hex(word)
    assert rm.unpack_result(word) == {"h": -2, "conf": 248, "flags": 11, "census": 0xBEEF,
                                      "r1": -5, "w1": 9}


def test_band_location_and_residency():
    sizes = rm.Sizes(3)
    assert (sizes.banks, sizes.window_half, sizes.band_rows) == (8, 19, 40)
    assert (rm.Sizes(2).window_half, rm.Sizes(4).window_half) == (14, 24)
    assert rm.band_location(0, 0, sizes) == (0, 0, 0, 0)
    assert rm.band_location(13, 47, sizes) == (5, 1, 24 + 23, 1)
    assert rm.band_location(41, 2, sizes) == (1, 0, 1, 0)

    # rows n and n + 40 share a slot, so reading the older one fails
    prev = [(((1 << 20) | (n << 8) | i) << 32) | (n << 8) | i for n in range(50) for i in range(24)]
    band = rm.BandStore(sizes, prev)
    band.fill(45, 6)
    assert band.read(44, 5) == (1 << 20) | (44 << 8) | 2, hex(band.read(44, 5))
    assert band.read(44, 4) == (44 << 8) | 2
    assert band.read(10, 0) == 10 << 8
    failed = False
    try:
        band.read(3, 0)
    except AssertionError:
        failed = True
    assert failed, "an overwritten band row was read"

    # retirement refuses a row too far ahead of the floor
    band = rm.BandStore(sizes, prev)
    failed = False
    try:
        band.fill(40, 0)
    except AssertionError:
        failed = True
    assert failed, "row 40 accepted with floor 0"


def random_values(seed, count):
    values = []
    for _ in range(count):
        seed = (seed * 1103515245 + 12345) & 0x7FFFFFFF
        values.append((seed >> 16) & 0xFF)
    return values


def pixel_beats(grid_frame, strips, rows):
    """Pixel beats that repeat each grid value over its 2x2 block."""
    pixels = []
    for strip in range(strips):
        for pixel_row in range(2 * rows):
            for beat in range(20):
                word = 0
                for lane in range(4):
                    x = 40 * strip + (4 * beat + lane) // 2
                    word |= grid_frame[pixel_row // 2][x] << (8 * lane)
                pixels.append(word)
    return pixels


def census_band(co, grid_frame, ratio=5, weight=7):
    """Band rows of every strip of co, each entry the census of its own frame point."""
    strip_grids = [[row[40 * s:40 * s + 40] for row in grid_frame] for s in range(co.strips)]

    def entry(x, y):
        if not 0 <= x < co.width:
            return 0
        code, _ = rm.census_code(strip_grids[x // 40], x % 40, y)
        return (code << 16) | ((ratio & 0xFFF) << 4) | weight

    prev = []
    for strip in range(co.strips):
        for y in range(co.rows):
            prev += rm.band_row(co, strip, y, lambda x: entry(x, y))
    return prev, strip_grids


def random_frame(seed, strips, rows):
    values = random_values(seed, rows * 40 * strips)
    return [[values[y * 40 * strips + x] for x in range(40 * strips)] for y in range(rows)]


def test_packet_layout():
    co = rm.Coefficients(strips=3, rows=300, band_offset=-7,
                         h00=0x1234, h01=-2, h02=-0x123456, h10=0x4321, h11=-0x8000,
                         h12=0x7FFFFF, h20=-1000, h21=0x7FFF, h22=0x5555,
                         ex=-5, ey=0x1F00, kscale=0xFFFF, hscale=0x8001,
                         gain=[0x1FF, 0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 0x100],
                         conf_min=0xA7, oa=-3, oja=0x7FFF, ob=-0x8000, ojb=0x0102)
    expected = [
        0xA5C3_0114,
        0x1901_2C03, 0xFFFE_1234, 0x8000_4321, 0xEDCBAA, 0x7FFFFF, 0x7FFF_FC18, 0x5555,
        0x1F00_FFFB, 0x8001_FFFF,
        0x0000_01FF, 0x0002_0001, 0x0004_0003, 0x0006_0005, 0x0008_0007, 0x000A_0009,
        0x000C_000B, 0x0100_000D,
        0xA7, 0x7FFF_FFFD, 0x0102_8000,
    ]
    beats = rm.frame_packet(co)
    assert beats == expected, [f"{i}: {b:08x} {e:08x}" for i, (b, e) in enumerate(zip(beats, expected)) if b != e]

    # the frame set takes every field, the ignored bits change nothing
    ones = rm.frame_packet(co, junk=lambda mask: mask)
    assert [a ^ b for a, b in zip(ones, beats)][1] == 0xE0FE00E0
    frames, events = rm.parse_luma(ones + [0] * co.frame_beats)
    assert len(frames) == 1 and not frames[0].packet_error
    assert frames[0].coefficients == co, frames[0].coefficients
    assert frames[0].first_beat == 21 and len(frames[0].pixels) == co.frame_beats
    assert [(e.beat, e.kind, e.error) for e in events] == [(0, "good", False)]

    # reset values include zero column offsets
    reset = rm.Coefficients()
    assert (reset.oa, reset.oja, reset.ob, reset.ojb) == (0, 0, 0, 0)
    assert (reset.strips, reset.rows, reset.band_offset) == (1, 8, 0)


# Bad packets, one of each kind: (name, header, geometry beat or None for the decoy's own)
BAD_PACKETS = [
    ("bad sync", 0xA5C2_0114, None),
    ("bad sync", 0x0000_0114, None),
    ("wrong type", 0xA5C3_0014, None),
    ("wrong type", 0xA5C3_0214, None),
    ("wrong length", 0xA5C3_0100, None),
    ("wrong length", 0xA5C3_0113, None),
    ("wrong length", 0xA5C3_0115, None),
    ("geometry out of range", None, rm.geometry_word(0, 8, 0)),
    ("geometry out of range", None, rm.geometry_word(17, 8, 0)),
    ("geometry out of range", None, rm.geometry_word(1, 7, 0)),
    ("geometry out of range", None, rm.geometry_word(1, 8, -16)),
]


def packet_sets():
    """Settings of three frames and the decoy that a bad packet carries."""
    first = rm.Coefficients(strips=1, rows=8, band_offset=1, ex=320, ey=-640, kscale=9000,
                            hscale=3000, gain=[100 + 9 * i for i in range(16)], conf_min=70,
                            oa=40, ob=-3000)
    decoy = rm.Coefficients(strips=1, rows=12, band_offset=-3, h00=16000, ex=-900, ey=900,
                            kscale=20000, hscale=100, gain=[7] * 16, conf_min=200,
                            oa=-150, oja=30, ob=5000, ojb=-77)
    last = rm.Coefficients(strips=1, rows=8, band_offset=-2, ex=640, ey=-320, kscale=5000,
                           hscale=6000, gain=[200] * 16, conf_min=40, oa=-100, ob=4000)
    return first, decoy, last


def bad_packet_stream(header, geometry):
    """Three frames, the middle one after a bad packet, and the same stream with a good one there."""
    first, decoy, last = packet_sets()
    bad = rm.frame_packet(decoy)
    if header is not None:
        bad[0] = header
    if geometry is not None:
        bad[1] = geometry
    grids = [random_frame(seed, 1, 8) for seed in (11, 22, 33)]
    pixels = [pixel_beats(grid, 1, 8) for grid in grids]

    # the middle frame's band follows the settings the block counts by
    prev = []
    for grid, co in zip(grids, (first, first, last)):
        prev += census_band(co, grid)[0]
    frame_packets = [rm.frame_packet(first), bad, rm.frame_packet(last)]
    clean_packets = [rm.frame_packet(first), rm.frame_packet(first), rm.frame_packet(last)]
    luma = [beat for packet, frame in zip(frame_packets, pixels) for beat in packet + frame]
    clean = [beat for packet, frame in zip(clean_packets, pixels) for beat in packet + frame]
    return luma, clean, prev


def test_bad_packets():
    first, decoy, last = packet_sets()
    for name, header, geometry in BAD_PACKETS:
        label = f"{name} {header and hex(header)} {geometry and hex(geometry)}"
        luma, clean, prev = bad_packet_stream(header, geometry)
        assert len(luma) == len(clean) == 3 * (21 + 320)

        # the frame is counted with the last good set and flagged
        frames, events = rm.parse_luma(luma)
        assert [f.packet_error for f in frames] == [False, True, False], label
        assert frames[1].coefficients == first, label
        assert frames[2].coefficients == last, label
        assert [f.first_beat for f in frames] == [21, 362, 703], label
        assert [(e.kind, e.error) for e in events] == [("good", False), (name, True), ("good", False)], label

        # every result of that frame carries the flag, and only that differs
        results = rm.run_stream(luma, prev)
        reference = rm.run_stream(clean, prev)
        assert len(results) == len(reference) == 3 * 320, label
        for point, expected in zip(results, reference):
            flagged = point.frame == 1
            assert point.word == expected.word | (rm.FLAG_PACKET_ERROR << 32 if flagged else 0), label
            assert point.c_index == expected.c_index and point.b_index == expected.b_index
        assert sum(1 for p in reference if p.match) > 600, label


def test_stopped_state():
    first, decoy, last = packet_sets()
    grid = random_frame(44, 1, 8)
    prev = census_band(first, grid)[0] * 6
    for name, header, geometry in BAD_PACKETS:
        bad = rm.frame_packet(first)
        if header is not None:
            bad[0] = header
        if geometry is not None:
            bad[1] = geometry
        luma = bad + pixel_beats(grid, 1, 8) + rm.frame_packet(first) + pixel_beats(grid, 1, 8)
        frames, events = rm.parse_luma(luma)
        assert frames == [], name
        assert [(e.beat, e.kind) for e in events] == [(0, name), (0, "stopped")], name
        assert rm.run_stream(luma, prev) == [], name

    # the same stream with a good first packet gives both frames
    luma = rm.frame_packet(first) + pixel_beats(grid, 1, 8) + rm.frame_packet(first) + pixel_beats(grid, 1, 8)
    assert len(rm.run_stream(luma, prev)) == 2 * 320


def test_column_offset():
    co = rm.Coefficients(strips=16, rows=511)
    cases = [
        # oa, oja, ob, ojb, strip, row, c
        (64, 0, 0, 0, 0, 0, 1),
        (32, 0, 0, 0, 0, 0, 1),              # 0.5 ties up
        (-32, 0, 0, 0, 0, 0, 0),             # -0.5 ties up
        (-96, 0, 0, 0, 0, 0, -1),            # -1.5 ties up
        (-33, 0, 0, 0, 0, 0, -1),
        (0, 0, 8192, 0, 0, 3, 2),            # 1.5 rows of half a column
        (0, 0, -8192, 0, 0, 1, 0),
        (0, 64, 0, 0, 5, 0, 5),              # one column per strip
        (0, 0, 0, -1638, 2, 5, -1),          # -0.99976
        (0, 0, 0, -1638, 2, 2, 0),           # -0.39990
        (100, -10, 300, -20, 7, 3, 0),       # 2^8 (30) + 3 (160) = 8160, 0.498
        (100, -10, 300, -20, 7, 4, 1),       # 7680 + 4 (160) = 8320, 0.508
        (1600, -213, 6827, -910, 15, 12, -30),
        (8128, 0, 0, 0, 0, 0, 127),
        (8159, 0, 0, 0, 0, 0, 127),          # 127.48
        (8160, 0, 0, 0, 0, 0, 127),          # 127.5 rounds to 128, clamps
        (32767, 32767, 0, 0, 15, 0, 127),
        (0, 0, 32767, 32767, 15, 511, 127),
        (-8192, 0, 0, 0, 0, 0, -128),
        (-8224, 0, 0, 0, 0, 0, -128),        # -128.5 ties up to -128
        (-8225, 0, 0, 0, 0, 0, -128),        # -128.52 rounds to -129, clamps
        (-8256, 0, 0, 0, 0, 0, -128),        # -129 clamps
        (-32768, -32768, -32768, -32768, 15, 511, -128),
    ]
    for oa, oja, ob, ojb, strip, row, c in cases:
        co.oa, co.oja, co.ob, co.ojb = oa, oja, ob, ojb
        got = rm.column_offset(co, strip, row)
        assert got == c, (oa, oja, ob, ojb, strip, row, got, c)
        assert rm.band_first_column(co, strip, row) == 40 * strip - 4 + c
        columns = rm.band_row_columns(co, strip, row)
        assert columns[0] == 40 * strip - 4 + c and columns[-1] == 40 * strip + 43 + c

    # a band row carries columns 2i and 2i + 1 in beat i
    co.oa, co.oja, co.ob, co.ojb = -640, 0, 0, 0
    beats = rm.band_row(co, 3, 0, lambda column: column & 0xFFFFFFFF)
    assert len(beats) == 24
    assert beats[0] == (107 << 32) | 106 and beats[23] == (153 << 32) | 152
    assert rm.band_column(co, 3, 0, 106) == 0 and rm.band_column(co, 3, 0, 153) == 47


def note_example():
    """Flat-road forward motion of the plan review: W = 640, epipole column 320, g = 0.9 at 80 rows."""
    kappa = 1 / 720
    ex, ey = 320, -60
    co = rm.Coefficients(
        strips=16, rows=32, ex=16 * ex, ey=16 * ey,
        h00=16384, h01=round(16384 * ex * kappa), h02=round(16384 * -ex * kappa * ey),
        h10=0, h11=round(16384 * (1 + ey * kappa)), h12=round(16384 * -kappa * ey * ey),
        h20=0, h21=round((1 << 24) * kappa), h22=round(16384 * (1 - kappa * ey)))

    # shift at the strip centre, -(40 j + 20 - ex) kappa (r - ey), in its bilinear form
    fitted = dict(oa=round(64 * kappa * (20 - ex) * ey), oja=round(64 * 40 * kappa * ey),
                  ob=round(16384 * kappa * (ex - 20)), ojb=round(16384 * -40 * kappa))
    return co, fitted


def test_outer_strip_example():
    co, fitted = note_example()
    sizes = rm.Sizes(3)
    assert fitted == dict(oa=1600, oja=-213, ob=6827, ojb=-910), fitted

    # column 620, 80 rows below the epipole, goes to column 590, 72 rows below
    warp = rm.warp_point(co, 620, 20)
    assert warp.valid and not warp.saturated
    assert rm.rnd(warp.xw, 4) == 590 and warp.yi == 12 and warp.yi - co.ey // 16 == 72

    # flat road: the previous frame's census at (12, 590) equals the point's, cost 3 elsewhere
    grid = [[v for v in row[:40]] for row in random_frame(55, 1, 32)]
    census, _ = rm.census_code(grid, 20, 20)

    def entry(row, column):
        code = census if (row, column) == (12, 590) else census ^ 0b111
        return (code << 16) | 4

    def reader(settings):
        rows = {r: rm.band_row(settings, 15, r, lambda column: entry(r, column)) for r in range(co.rows)}

        def read_entry(row, column):
            band_column = rm.band_column(settings, 15, row, column)
            assert 0 <= band_column <= 47, (row, column, band_column)
            return (rows[row][band_column // 2] >> (32 * (band_column % 2))) & 0xFFFFFFFF
        return read_entry

    # all offsets 0: candidate 0 lies left of the band, k = +2 and +3 are valid
    cands = rm.candidates(co, sizes, warp, 15, 20)
    assert [(c.k, c.column, c.valid) for c in cands if c.k >= 0] == [
        (0, 590, False), (1, 594, False), (2, 598, True), (3, 601, True)]
    point = rm.process_point(co, sizes, 15, 20, 20, grid, reader(co))
    fields = rm.unpack_result(point.word)
    assert point.search.costs == [17, 17, 17, 17, 17, 3, 3]
    assert not point.match and fields["flags"] & rm.FLAG_MATCH == 0
    assert (fields["h"], fields["conf"], fields["r1"], fields["w1"]) == (0, 0, 0, 0), fields

    # fitted offsets: the band starts at 566, candidate 0 is valid and matches
    shifted = rm.Coefficients(**{**co.__dict__, **fitted})
    assert rm.column_offset(shifted, 15, 12) == -30 and rm.band_first_column(shifted, 15, 12) == 566
    cands = rm.candidates(shifted, sizes, warp, 15, 20)
    assert all(c.valid for c in cands)
    assert cands[3].band_column == 24
    point = rm.process_point(shifted, sizes, 15, 20, 20, grid, reader(shifted))
    assert point.match and point.search.kb == 0 and point.search.c0 == 0
    assert point.search.p == 0 and point.m == 0
    assert point.search.conf == 8 * 16 + 8 * 3

    # a saturated offset reads nothing and does not set the saturated flag
    far = rm.Coefficients(**{**co.__dict__, "oa": 32767})
    point = rm.process_point(far, sizes, 15, 20, 20, grid, lambda row, column: 0)
    assert rm.column_offset(far, 15, 12) == 127
    assert not point.match and not point.saturated
    assert all(c.band_column < 0 for c in rm.candidates(far, sizes, warp, 15, 20))


def test_identity_stream_matches():
    # a frame whose band is its own census matches every point at k = 0
    rows = 12
    co = rm.Coefficients(strips=2, rows=rows)
    grid_frame = random_frame(12345, 2, rows)
    prev, strip_grids = census_band(co, grid_frame)
    luma = rm.frame_packet(co) + pixel_beats(grid_frame, 2, rows)
    results = rm.run_stream(luma, prev, 3)
    assert len(results) == 2 * rows * 40
    for point in results:
        fields = rm.unpack_result(point.word)
        assert point.match and point.search.kb == 0 and point.search.c0 == 0, (point.x, point.y)
        assert fields["census"] == rm.census_code(strip_grids[point.strip], point.x % 40, point.y)[0]
        assert fields["w1"] == 8
    assert results[0].c_index == 21 + 5 * 20 + 1
    assert results[0].b_index == 24 * 11 + 23
    assert results[-1].c_index == len(luma) - 1

    # cutting the prev stream stops the output at the first point that lacks its band
    cut = rm.run_stream(luma, prev[:24 * 12 + 23], 3)
    assert len(cut) == rows * 40


def test_offset_stream():
    # the band moves right by 0 to 6 columns down strip 0 and left by as much down strip 1
    rows = 12
    co = rm.Coefficients(strips=2, rows=rows, ob=8937, ojb=-2 * 8937, ex=320, ey=-480)
    offsets = [[rm.column_offset(co, strip, r) for r in range(rows)] for strip in range(2)]
    assert offsets[0] == [0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6], offsets[0]
    assert offsets[1] == [-c for c in offsets[0]], offsets[1]

    grid_frame = random_frame(999, 2, rows)
    prev, _ = census_band(co, grid_frame)
    luma = rm.frame_packet(co) + pixel_beats(grid_frame, 2, rows)
    results = rm.run_stream(luma, prev, 3)
    assert len(results) == 2 * rows * 40

    # a point matches exactly when its own column lies in its row's band
    misses = 0
    for point in results:
        c = offsets[point.strip][point.y]
        inside = -4 + c <= point.x % 40 <= 43 + c
        assert point.match == inside, (point.x, point.y, c)
        if inside:
            assert point.search.kb == 0 and point.search.c0 == 0, (point.x, point.y)
        else:
            misses += 1
            assert rm.unpack_result(point.word)["conf"] == 0
            assert any(c.valid for c in rm.candidates(co, rm.Sizes(3), point.warp, point.strip, point.y))
    assert misses == 2 * (2 * 1 + 1 * 2), misses


TESTS = [
    test_rounding_and_saturation,
    test_subrow_table_formula,
    test_reciprocal_w_exact,
    test_reciprocal_d_exact,
    test_census_hand_window,
    test_grid_average,
    test_warp_identity_and_range,
    test_search_ties_and_confidence,
    test_filter_and_height,
    test_result_packing,
    test_band_location_and_residency,
    test_packet_layout,
    test_bad_packets,
    test_stopped_state,
    test_column_offset,
    test_outer_strip_example,
    test_identity_stream_matches,
    test_offset_stream,
]


def main():
    failures = 0
    for test in TESTS:
        try:
            test()
            print(f"PASS {test.__name__}", flush=True)
        except Exception:
            failures += 1
            print(f"FAIL {test.__name__}", flush=True)
            traceback.print_exc()
    print(f"{len(TESTS) - failures} of {len(TESTS)} model tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
