#!/usr/bin/env python3
"""Compare two GDS files record by record, skipping only the dates.

A GDS file carries the time it was written in its library and structure
headers (BGNLIB, BGNSTR), so two writes of the same layout differ there. This
script reads both files as GDS records and compares every record, with the
date fields of those two headers left out. It exits non-zero when any other
record differs, when the record counts differ, or when a file is not GDS.
"""

import argparse
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR: twelve two-byte date fields each


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:4] != b"\x00\x06\x00\x02":
        raise ValueError(f"{path} does not start with a GDS HEADER record")
    found = []
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            raise ValueError(f"{path}: truncated record at byte {index}")
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            if length == 0 and not data[index:].strip(b"\x00"):
                break  # padding after ENDLIB
            raise ValueError(f"{path}: bad record length {length} at byte {index}")
        body = data[index + 4:index + length]
        found.append((kind, None if kind in DATED else body))
        index += length
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    try:
        first, second = records(arguments.first), records(arguments.second)
    except (OSError, ValueError) as error:
        print(f"GDS COMPARE FAIL: {error}")
        return 1
    differing = sum(1 for a, b in zip(first, second) if a != b) + abs(len(first) - len(second))
    dates = sum(1 for kind, _ in first if kind in DATED)
    verdict = "SAME" if differing == 0 else "DIFFER"
    print(f"GDS {verdict}: {len(first)} and {len(second)} records, {dates} dated headers compared without "
          f"their dates, {differing} records differ")
    return 0 if differing == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
