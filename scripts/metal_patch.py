#!/usr/bin/env python3
"""Metal-only patch of the range-end rule onto spare cells of the routed base.

The rule clears s4_score where the best offset is an end of the search range.
At half-range 3 the offset register holds 3 (011) or -3 (101) exactly when
bit 0 is set and bits 2 and 1 differ, so the score's select, which today
passes the score only for a point with a match, passes it only for
match & ~(b0 & (b2 ^ b1)). The routed netlist holds the registers' inverted
outputs, so the new select is built from one island's spares as

    offset0   = INV(~b0)                          = b0
    parity    = XOR2(~b1, ~b2)                    = b1 ^ b2
    enable    = AOI22(offset0, parity, ~match, 1) = match & ~(b0 & (b1 ^ b2))
    enable_n  = INV(enable)

and every gate input in the score registers' cones that reads the match
register, or its inverter, takes the new select of the same polarity. The
island nearest the changed gates and registers is used; the AOI22's last input
keeps its tie to the island's high net.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_cones import Netlist, database_name  # noqa: E402

INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_\w+$")
SEARCH = "u_back.u_search."
MATCH = SEARCH + "s3_match$_DFF_P_"
OFFSET = [SEARCH + f"s3_best_offset[{bit}]$_DFF_P_" for bit in range(3)]
SCORE = [SEARCH + f"s4_score[{bit}]$_DFF_P_" for bit in range(5)]
NEEDED = {"inv0": "INVx", "inv1": "INVx", "xor": "XOR2x", "aoi22": "AOI22x"}


def cell(netlist, name):
    if name not in netlist.cells:
        sys.exit(f"metal_patch: {name} is not in the netlist")
    return netlist.cells[name]


def forward_registers(netlist, start, memo):
    """Registers and macro pins that a gate's output reaches."""
    if start in memo:
        return memo[start]
    memo[start] = set()
    master, pins = netlist.cells[start]
    reached = set()
    for pin, net in pins.items():
        if net is None or not netlist.is_output(master, pin):
            continue
        for load, load_pin in netlist.loads.get(net, []):
            if netlist.is_flop(load) or netlist.cells[load][0].startswith("fakeregfile"):
                reached.add(load)
            else:
                reached |= forward_registers(netlist, load, memo)
        if net in netlist.outputs:
            reached.add("port " + net)
    memo[start] = reached
    return reached


def read_components(path):
    """Placed instances of a DEF: name, master and lower-left corner in DEF units."""
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"metal_patch: no COMPONENTS section in {path}")
    places = {}
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1)):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    return places, int(units.group(1)) if units else 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--routed", required=True, help="netlist of the routed base")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed base")
    parser.add_argument("--tcl", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    routed = Netlist(args.routed)
    places, units = read_components(args.def_file)
    print(f"routed base: {len(routed.cells)} cells, {len(places)} placed instances")

    # Inverted outputs of the match and offset registers
    match_n = cell(routed, MATCH)[1]["QN"]
    offset_n = [cell(routed, name)[1]["QN"] for name in OFFSET]
    scores = set(SCORE)
    for name in SCORE:
        cell(routed, name)

    # Loads of the match register, directly or through inverters, that feed
    # the score registers alone
    moves = []
    kept = []
    memo = {}
    pending = [(match_n, True)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in routed.loads.get(net, []):
            master = routed.cells[load][0]
            if routed.is_flop(load) or master.startswith("fakeregfile"):
                kept.append((load, pin, net))
                continue
            reached = forward_registers(routed, load, memo)
            if reached and reached <= scores:
                moves.append((load, pin, net, inverted))
            elif reached & scores:
                if INVERTER.match(master):
                    pending.append((routed.cells[load][1]["Y"], not inverted))
                    kept.append((load, pin, net))
                else:
                    sys.exit(f"metal_patch: {load}/{pin} feeds the score and other registers: "
                             f"{sorted(reached - scores)[:4]}")
            else:
                kept.append((load, pin, net))
    if not moves:
        sys.exit("metal_patch: no gate of the score's select reads the match register")
    covered = set()
    for load, pin, net, inverted in moves:
        covered |= forward_registers(routed, load, memo)
    if covered != scores:
        sys.exit(f"metal_patch: the moved inputs reach {sorted(covered)}, not every score register")

    # Nearest island with the spares free
    involved = [load for load, _, _, _ in moves] + OFFSET + [MATCH]
    points = []
    for name in involved:
        if name not in places:
            sys.exit(f"metal_patch: {name} is not placed in {args.def_file}")
        points.append(places[name][1:])
    centre = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    islands = {}
    for name, (master, x, y) in places.items():
        found = re.match(r"^(spare_\d+_\d+)_(\w+)$", name)
        if found:
            islands.setdefault(found.group(1), {})[found.group(2)] = (master, x, y)
    if not islands:
        sys.exit("metal_patch: the base holds no spare island")
    ranked = []
    for island, members in islands.items():
        if not all(suffix in members and members[suffix][0].startswith(prefix) for suffix, prefix in NEEDED.items()):
            continue
        xs = [members[suffix][1] for suffix in NEEDED]
        ys = [members[suffix][2] for suffix in NEEDED]
        distance = abs(sum(xs) / len(xs) - centre[0]) + abs(sum(ys) / len(ys) - centre[1])
        ranked.append((distance, island))
    ranked.sort()
    distance, island = ranked[0]
    for suffix in NEEDED:
        name = f"{island}_{suffix}"
        for pin, net in cell(routed, name)[1].items():
            if routed.is_output(routed.cells[name][0], pin) and net is not None:
                sys.exit(f"metal_patch: spare {name} already drives {net}")

    # New nets and connections
    nets = {"offset0": "metal_offset0", "parity": "metal_offset_parity",
            "enable": "metal_score_enable", "enable_n": "metal_score_enable_n"}
    connections = [
        (f"{island}_inv0", "A", offset_n[0]), (f"{island}_inv0", "Y", nets["offset0"]),
        (f"{island}_xor", "A", offset_n[1]), (f"{island}_xor", "B", offset_n[2]),
        (f"{island}_xor", "Y", nets["parity"]),
        (f"{island}_aoi22", "A1", nets["offset0"]), (f"{island}_aoi22", "A2", nets["parity"]),
        (f"{island}_aoi22", "B1", match_n), (f"{island}_aoi22", "Y", nets["enable"]),
        (f"{island}_inv1", "A", nets["enable"]), (f"{island}_inv1", "Y", nets["enable_n"]),
    ]
    for load, pin, net, inverted in moves:
        connections.append((load, pin, nets["enable_n"] if inverted else nets["enable"]))

    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/metal_patch.py from the routed base; do not edit\n")
        out.write(f"set metal_island {island}\n")
        out.write("set metal_spares {" + " ".join(f"{island}_{suffix}" for suffix in sorted(NEEDED)) + "}\n")
        out.write("set metal_nets {" + " ".join(nets.values()) + "}\n")
        out.write("set metal_connections {\n")
        for name, pin, net in connections:
            out.write(f"  {{{database_name(name)} {pin} {database_name(net)}}}\n")
        out.write("}\n")

    lines = [
        f"island {island}, {distance / units:.2f} um (Manhattan) from the centre of the changed gates and registers",
        f"match register {MATCH}, inverted output {match_n}",
        "offset registers " + ", ".join(f"{name} ({net})" for name, net in zip(OFFSET, offset_n)),
        f"inputs moved to the new select: {len(moves)}",
    ]
    for load, pin, net, inverted in moves:
        lines.append(f"  {load}/{pin} ({routed.cells[load][0]}) from {net} to "
                     f"{nets['enable_n'] if inverted else nets['enable']}")
    lines.append(f"loads left on the match register's nets: {len(kept)}")
    for load, pin, net in kept:
        lines.append(f"  {load}/{pin} on {net}")
    lines.append("nearest islands: " + ", ".join(f"{name} {d / units:.2f} um" for d, name in ranked[:4]))
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
