#!/usr/bin/env python3
"""List a hand-off folder's views with their sizes and SHA-256 checksums.

Every view that a release hands off must be in the folder, not empty, and of
its kind: the GDS, the abstract LEF, Liberty at SS, TT and FF, the routed
netlist, the SPEF, one SDC per mode and the documents. The netlist must hold
the release's bank count. The list is written as MANIFEST.rst in the folder;
with --compare, the checksums are also compared with an earlier list, and
every difference is reported. The script exits non-zero when a view is
missing, empty, of the wrong kind or has the wrong bank count, or with
--compare when a listed view differs and is not named with --may-differ.
"""

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
DOCUMENTS = ("spec.rst", "interface.rst", "integration.rst")


def expected_views(top):
    """File name, kind and a test of the file's opening text."""
    views = [(f"{top}.gds", "GDS layout", lambda head: head[:4] == b"\x00\x06\x00\x02"),
             (f"{top}.lef", "abstract LEF", lambda head: re.search(rb"^MACRO " + top.encode() + rb"\b", head, re.M)),
             (f"{top}.v", "routed netlist", lambda head: re.search(rb"^module " + top.encode() + rb"\b", head, re.M)),
             (f"{top}.spef", "parasitics (SPEF)", lambda head: head.startswith(b"*SPEF"))]
    for corner in CORNERS:
        views.append((f"{top}_{corner}.lib", f"Liberty, {corner}",
                      lambda head, corner=corner: re.search(rb"library\s*\(\s*" + top.encode() + rb"_" +
                                                            corner.encode() + rb"\s*\)", head)))
    for mode in MODES:
        views.append((f"{top}_{mode}.sdc", f"constraints, {mode} mode",
                      lambda head: b"create_clock" in head or b"set_units" in head))
    for name in DOCUMENTS:
        views.append((name, "document", lambda head: len(head.strip()) > 0))
    return views


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def count_instances(path, master):
    pattern = re.compile(r"^\s*" + re.escape(master) + r"\s+\S+\s*\(")
    with open(path, errors="replace") as handle:
        return sum(1 for line in handle if pattern.match(line))


def read_manifest(path):
    sums = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"^(\S+)\s+.*\s(\d+)\s+([0-9a-f]{64})\s*$", line)
            if found:
                sums[found.group(1)] = found.group(3)
    if not sums:
        raise ValueError(f"{path}: no view listed")
    return sums


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--handoff", required=True, help="hand-off folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--release", required=True)
    parser.add_argument("--banks", type=int, required=True, help="bank instances the netlist must hold")
    parser.add_argument("--bank-master", default="fakeregfile_128x64")
    parser.add_argument("--compare", help="an earlier MANIFEST.rst to compare the checksums with")
    parser.add_argument("--may-differ", nargs="*", default=[], help="views whose checksum may differ")
    arguments = parser.parse_args()

    problems = []
    rows = []
    views = expected_views(arguments.top)
    listed = {name for name, _, _ in views}
    for name, kind, test in views:
        path = os.path.join(arguments.handoff, name)
        if not os.path.isfile(path):
            problems.append(f"{name}: missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            problems.append(f"{name}: empty")
            continue
        with open(path, "rb") as handle:
            head = handle.read(1 << 16)
        if not test(head):
            problems.append(f"{name}: not a {kind} file for {arguments.top}")
        rows.append((name, kind, size, checksum(path)))
    # Further files, such as earlier releases' notes, are listed too
    for name in sorted(os.listdir(arguments.handoff)):
        path = os.path.join(arguments.handoff, name)
        if name in listed or name == "MANIFEST.rst" or not os.path.isfile(path):
            continue
        rows.append((name, "document" if name.endswith(".rst") else "other", os.path.getsize(path), checksum(path)))

    netlist = os.path.join(arguments.handoff, f"{arguments.top}.v")
    if os.path.isfile(netlist):
        banks = count_instances(netlist, arguments.bank_master)
        print(f"{netlist}: {banks} instances of {arguments.bank_master}")
        if banks != arguments.banks:
            problems.append(f"{arguments.top}.v: {banks} instances of {arguments.bank_master}, "
                            f"release {arguments.release} has {arguments.banks}")

    width = max(len(row[0]) for row in rows) if rows else 10
    kind_width = max(len(row[1]) for row in rows) if rows else 10
    rule = f"{'=' * width}  {'=' * kind_width}  {'=' * 12}  {'=' * 64}"
    lines = [f"Hand-off views of release {arguments.release}", "=" * len(f"Hand-off views of release {arguments.release}"),
             "", f"Generated by scripts/handoff_manifest.py from the folder's files; "
             f"{arguments.banks} instances of {arguments.bank_master} in the netlist.", "", rule,
             f"{'File':<{width}}  {'Kind':<{kind_width}}  {'Bytes':>12}  SHA-256", rule]
    for name, kind, size, digest in rows:
        lines.append(f"{name:<{width}}  {kind:<{kind_width}}  {size:>12}  {digest}")
    lines += [rule, ""]
    manifest = os.path.join(arguments.handoff, "MANIFEST.rst")
    with open(manifest, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines))

    if arguments.compare:
        try:
            earlier = read_manifest(arguments.compare)
        except (OSError, ValueError) as error:
            problems.append(f"cannot read {arguments.compare}: {error}")
            earlier = {}
        now = {name: digest for name, _, _, digest in rows}
        for name in sorted(set(earlier) | set(now)):
            if earlier.get(name) == now.get(name):
                print(f"same       {name}")
            elif name in arguments.may_differ:
                print(f"differs    {name} (allowed)")
            else:
                print(f"DIFFERS    {name}: {earlier.get(name, 'not listed')[:16]} then, {now.get(name, 'missing')[:16]} now")
                problems.append(f"{name}: checksum differs from {arguments.compare}")

    for problem in problems:
        print(f"FAIL {problem}")
    print(f"MANIFEST {'PASS' if not problems else 'FAIL'}: {len(rows)} files listed in {manifest}")
    return 0 if not problems else 1


if __name__ == "__main__":
    sys.exit(main())
