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


def packet(packet_type, payload):
    return [rm.header_word(packet_type, len(payload))] + list(payload)


def test_packet_parsing():
    geometry = (12 << 8) | 2 | ((3 & 0x1F) << 24)
    stream = []
    stream += [0x12345678, 0xA5C4_0100]                 # bad sync, junk
    stream += packet(rm.TYPE_GEOMETRY, [geometry])
    stream += packet(rm.TYPE_START, [])
    frame_beats = 2 * 2 * 12 * 20
    stream += [0] * frame_beats
    stream += packet(0x07, [1, 2, 3])                   # unknown type
    stream += packet(rm.TYPE_START, [])
    stream += [0] * frame_beats
    stream += packet(rm.TYPE_START, [])
    stream += [0] * frame_beats
    stream += [rm.header_word(rm.TYPE_EPIPOLE, 2), 5, 6]   # wrong length
    stream += packet(rm.TYPE_GEOMETRY, [(4 << 8) | 2])     # R below 8
    stream += packet(rm.TYPE_GEOMETRY, [(8 << 8) | 17])    # S above 16
    stream += packet(rm.TYPE_GEOMETRY, [(8 << 8) | 1 | (0x10 << 24)])  # s = -16
    stream += packet(rm.TYPE_EPIPOLE, [0xFFF0_0010])
    stream += packet(rm.TYPE_START, [])
    stream += [0] * frame_beats

    frames, events = rm.parse_luma(stream)
    assert [f.packet_error for f in frames] == [True, True, False, True]
    co = frames[3].coefficients
    assert (co.strips, co.rows, co.band_offset) == (2, 12, 3)
    assert (co.ex, co.ey) == (16, -16)
    assert frames[0].first_beat == 5
    kinds = [e.kind for e in events if e.error]
    assert kinds == ["bad sync", "unknown type", "wrong length", "geometry out of range",
                     "geometry out of range", "geometry out of range"], kinds
    assert all(len(f.pixels) == frame_beats for f in frames)


def test_identity_stream_matches():
    # a frame whose band is its own census matches every point at k = 0
    rows = 12
    sizes = rm.Sizes(3)
    seed = 12345
    values = []
    for _ in range(2 * rows * 80):
        seed = (seed * 1103515245 + 12345) & 0x7FFFFFFF
        values.append((seed >> 16) & 0xFF)
    grid_frame = [[values[y * 80 + x] for x in range(80)] for y in range(rows)]

    # pixels repeat each grid value over its 2x2 block
    pixels = []
    for strip in range(2):
        for pixel_row in range(2 * rows):
            for beat in range(20):
                word = 0
                for lane in range(4):
                    x = 40 * strip + (4 * beat + lane) // 2
                    word |= grid_frame[pixel_row // 2][x] << (8 * lane)
                pixels.append(word)

    # band entries from the census of each strip
    strip_grids = [[row[40 * s:40 * s + 40] for row in grid_frame] for s in range(2)]
    prev = []
    for strip in range(2):
        for y in range(rows):
            entries = []
            for column in range(48):
                x = 40 * strip - 4 + column
                if 0 <= x < 80:
                    code, _ = rm.census_code(strip_grids[x // 40], x % 40, y)
                    entries.append((code << 16) | (5 << 4) | 7)
                else:
                    entries.append(0)
            for i in range(24):
                prev.append(entries[2 * i] | (entries[2 * i + 1] << 32))

    luma = packet(rm.TYPE_GEOMETRY, [(rows << 8) | 2]) + packet(rm.TYPE_START, []) + pixels
    results = rm.run_stream(luma, prev, sizes.half_range)
    assert len(results) == 2 * rows * 40
    for point in results:
        fields = rm.unpack_result(point.word)
        assert point.match and point.search.kb == 0 and point.search.c0 == 0, (point.x, point.y)
        assert fields["census"] == rm.census_code(strip_grids[point.strip], point.x % 40, point.y)[0]
        assert fields["w1"] == 8
    assert results[0].c_index == 3 + 5 * 20 + 1
    assert results[0].b_index == 24 * 11 + 23
    assert results[-1].c_index == len(luma) - 1

    # cutting the prev stream stops the output at the first point that lacks its band
    cut = rm.run_stream(luma, prev[:24 * 12 + 23], sizes.half_range)
    assert len(cut) == rows * 40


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
    test_packet_parsing,
    test_identity_stream_matches,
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
