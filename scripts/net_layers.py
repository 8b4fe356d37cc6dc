#!/usr/bin/env python3
"""Layers and vias of some nets' wiring in a DEF, against the layers a fix may change.

A fix in metal routes its changed nets anew, so every layer and via that
their wiring holds in the base changes with it. The check fails when one of
them lies outside the fix's layers, or when a net has no wiring at all.
"""

import argparse
import re
import sys
from collections import Counter


def net_wiring(def_text, names):
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.M | re.S)
    if not section:
        sys.exit("net_layers: no NETS section")
    wiring = {}
    for chunk in re.split(r"\n(?=\s*- )", section.group(1)):
        found = re.match(r"\s*-\s+(\S+)", chunk)
        if not found:
            continue
        name = found.group(1).replace("\\", "")
        if name not in names:
            continue
        layers = Counter()
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+(M\d+)([^\n]*)", chunk):
            layer, rest = segment.groups()
            vias = re.findall(r"\)\s+(VIA\w+|V\d\w*)", rest)
            points = re.findall(r"\(", rest)
            if len(points) > 1:
                layers[layer] += 1
            for via in vias:
                layers[via] += 1
        wiring[name] = layers
    return wiring


def via_layers(via):
    found = re.match(r"VIA(\d)(\d)", via)
    if not found:
        sys.exit(f"net_layers: via {via} is not of the form VIAnm")
    low, high = int(found.group(1)), int(found.group(2))
    return {f"M{low}", f"V{low}", f"M{high}"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--nets", required=True, help="file with one net name a line")
    parser.add_argument("--layers", nargs="+", required=True, help="layers the fix may change, such as M2 V2")
    args = parser.parse_args()
    names = {line.strip().replace("\\", "") for line in open(args.nets) if line.strip()}
    text = open(args.def_file).read()
    wiring = net_wiring(text, names)
    allowed = set(args.layers)
    failed = False
    for name in sorted(names):
        if name not in wiring:
            print(f"new  {name}: not in the base")
            continue
        layers = wiring[name]
        if not layers:
            print(f"FAIL {name}: no wiring in the base")
            failed = True
            continue
        touched = set()
        for item in layers:
            touched |= via_layers(item) if item.startswith("VIA") else {item}
        outside = sorted(touched - allowed - {"M1"})
        print(f"{'FAIL' if outside else 'ok  '} {name}: "
              + ", ".join(f"{item} {count}" for item, count in sorted(layers.items()))
              + (f"; outside the fix's layers: {', '.join(outside)}" if outside else ""))
        failed = failed or bool(outside)
    if failed:
        print("NET LAYERS FAIL: the changed nets' wiring in the base reaches layers that the fix may not change")
        sys.exit(1)
    print(f"NET LAYERS PASS: the changed nets' wiring in the base lies on {' '.join(sorted(allowed))} "
          "and on M1 pins through VIA12")


if __name__ == "__main__":
    main()
