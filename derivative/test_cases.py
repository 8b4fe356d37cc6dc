#!/usr/bin/env python3
# Checks of the six-bank derivative's cases against the reference model

import argparse
import os
import sys
import traceback

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
SOURCE = os.environ.get("H2_SRC", os.path.join(ROOT, "build", "h2", "src"))
sys.path.insert(0, os.path.join(SOURCE, "model"))

import rhe_model as rm  # noqa: E402

HALF_RANGE = 2
BANKS = 6
REACH = 14
NO_INDEX = 0xFFFFFFFF


# Case files

def read_case(folder):
    header = rm.read_hex(os.path.join(folder, "case.hex"))
    half_range, count = header[0], header[1]
    phases = []
    for number in range(count):
        luma_total, prev_total, expect_total, reset_after = header[2 + 4 * number:6 + 4 * number]
        phases.append(dict(
            luma=rm.read_hex(os.path.join(folder, f"luma_p{number}.hex"))[:luma_total],
            prev=rm.read_hex(os.path.join(folder, f"prev_p{number}.hex"))[:prev_total],
            expect=rm.read_hex(os.path.join(folder, f"expect_p{number}.hex"))[:expect_total],
            reset_after=reset_after))
    return half_range, phases


def run_model(phase):
    reuse = rm.ReadReuse(rm.Sizes(HALF_RANGE).banks)
    results = rm.run_stream(phase["luma"], phase["prev"], HALF_RANGE, reuse)
    frames = {frame.index: frame.coefficients for frame in rm.parse_luma(phase["luma"])[0]}
    return results, frames


def strip_bases(frames):
    """Running row count of the first row of each frame's strips."""
    bases = {}
    count = 0
    for index in sorted(frames):
        co = frames[index]
        for strip in range(co.strips):
            bases[(index, strip)] = count
            count += co.rows
    return bases


# Checks

def check_sizes():
    sizes = rm.Sizes(HALF_RANGE)
    assert (sizes.candidates, sizes.banks, sizes.band_rows, sizes.window_half) == (5, BANKS, 30, REACH)


def check_results(folder):
    """The case's results and schedule indices are the model's at half-range 2."""
    half_range, phases = read_case(folder)
    assert half_range == HALF_RANGE, f"{folder} was made for half-range {half_range}"
    for number, phase in enumerate(phases):
        results, frames = run_model(phase)
        if phase["reset_after"] == NO_INDEX:
            assert len(results) == len(phase["expect"]), (number, len(results), len(phase["expect"]))
        for index, line in enumerate(phase["expect"]):
            point = results[index]
            word, c_index, b_index = line >> 64, (line >> 32) & NO_INDEX, line & NO_INDEX
            assert (word, c_index) == (point.word, point.c_index), (number, index)

            # the specification leaves the band term out where the window holds no row of the frame
            if point.y + frames[point.frame].band_offset + REACH < 0:
                assert b_index == NO_INDEX, (number, index, b_index)
            else:
                assert b_index == point.b_index & NO_INDEX, (number, index, b_index, point.b_index)


def check_requests(folder, release_cases):
    """The case's bank request lists are the model's at half-range 2, six banks."""
    streams = folder if os.path.isfile(os.path.join(folder, "case.hex")) else \
        os.path.join(release_cases, os.path.basename(folder))
    half_range, phases = read_case(streams)
    assert half_range == HALF_RANGE, f"{streams} was made for half-range {half_range}"
    for number, phase in enumerate(phases):
        lines = rm.read_hex(os.path.join(folder, f"banks_p{number}.hex"))
        results, _ = run_model(phase)
        requests = [(index, request) for index, point in enumerate(results) for request in point.requests]
        assert lines[0] == (len(results) << 32) | len(requests), (number, hex(lines[0]))
        assert len(lines) == len(requests) + 1, (number, len(lines), len(requests))
        for line, (index, request) in zip(lines[1:], requests):
            fields = (line >> 32, (line >> 31) & 1, (line >> 27) & 0xF, (line >> 20) & 0x7F, line & 0xFFFFF)
            assert fields == (index, int(request.real), request.bank, request.address, request.count), (number, index)
            assert fields[2] < BANKS and fields[2] == fields[4] % BANKS, (number, index, fields)


def check_band_window(folder):
    """Every frame reaches the distance from y + s that it is made for, with the cut the window rule gives."""
    _, phases = read_case(folder)
    seen = set()
    for number, phase in enumerate(phases):
        results, frames = run_model(phase)
        bases = strip_bases(frames)
        for index, co in frames.items():
            points = [point for point in results if point.frame == index]
            distances = {point.warp.yi - point.y - co.band_offset for point in points}
            assert len(distances) == 1, (number, index, distances)
            distance = distances.pop()
            seen.add(distance)
            read_rows = set()
            missed = 0
            for point in points:
                low, high = point.y + co.band_offset - REACH, point.y + co.band_offset + REACH
                rows = {request.count - bases[(index, point.strip)] for request in point.requests}
                assert all(low <= row <= high for row in rows), (number, index, point.y, rows)
                read_rows |= {row - point.warp.yi for row in rows}
                centre_read = point.warp.yi in rows
                if abs(distance) > REACH:
                    assert not point.requests and not point.word >> 32 & rm.FLAG_MATCH, (number, index)
                elif 0 <= point.warp.yi + 2 <= co.rows - 1 and 0 <= point.warp.yi - 2 <= co.rows - 1:
                    far = [k for k in (-2, -1, 1, 2) if abs(distance + k) > REACH]
                    missed += bool(far) and centre_read and all(point.warp.yi + k not in rows for k in far)

            # frames within reach read every candidate row, the others never the cut ones
            cut = {k for k in range(-HALF_RANGE, HALF_RANGE + 1) if abs(distance + k) > REACH}
            if abs(distance) <= REACH:
                assert read_rows == set(range(-HALF_RANGE, HALF_RANGE + 1)) - cut, (number, index, read_rows)
                assert (missed > 0) == bool(cut), (number, index, missed)
            print(f"  phase {number} frame {index}: s = {co.band_offset:+d}, warped row {distance:+d} from y + s, "
                  f"rows read at k = {sorted(read_rows)}, cut k = {sorted(cut)}, "
                  f"{missed} points with candidate 0 read and the cut rows not", flush=True)
    assert seen == {-15, -14, -13, -12, 12, 13, 14, 15}, seen


def main():
    parser = argparse.ArgumentParser(description="Check the level's cases against the reference model.")
    parser.add_argument("--cases", default=os.path.join(HERE, "cases"))
    parser.add_argument("--own-cases", default=os.path.join(HERE, "own_cases"))
    parser.add_argument("--only", help="check this case alone")
    args = parser.parse_args()

    checks = [("sizes at half-range 2", check_sizes)]
    for name in sorted(os.listdir(args.cases)):
        folder = os.path.join(args.cases, name)
        if os.path.isdir(folder) and not os.path.islink(folder) and args.only in (None, name):
            checks.append((f"results of {name}", lambda folder=folder: check_results(folder)))
    if args.only in (None, "band_window"):
        checks.append(("band window of band_window",
                       lambda: check_band_window(os.path.join(args.cases, "band_window"))))
    for name in sorted(os.listdir(args.own_cases)):
        folder = os.path.join(args.own_cases, name)
        if os.path.isdir(folder) and args.only in (None, name):
            checks.append((f"bank requests of {name}", lambda folder=folder: check_requests(folder, args.cases)))

    failures = 0
    for label, check in checks:
        try:
            check()
            print(f"PASS {label}", flush=True)
        except Exception:
            failures += 1
            print(f"FAIL {label}", flush=True)
            traceback.print_exc()
    print(f"{len(checks) - failures} of {len(checks)} case checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
