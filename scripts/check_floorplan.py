#!/usr/bin/env python3
"""Floorplan and scan targets of a placed design."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

SETTINGS = [
    "target_utilization", "aspect_ratio", "site_width", "bank_master", "bank_halo",
    "bank_channel", "clock_port", "west_ports", "east_ports", "south_ports",
    "pin_layers_horizontal", "pin_layers_vertical", "signal_layers", "scan_chains",
    "scan_in_port", "scan_out_port", "async_ports",
]
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01
CHANNEL_TOLERANCE = 1.0
CHAIN_SPREAD = 0.10
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
TOP_SIGNAL_LAYER = "M7"
DEF_ORIENT = {"MY": "FN", "R0": "N"}


def read_settings(path, names=SETTINGS, optional=("bank_single_side",)):
    script = f"source {path}\n" + "".join(
        f'puts "{name}\\t[set {name}]"\n' for name in names) + "".join(
        f'if {{[info exists {name}]}} {{ puts "{name}\\t[set {name}]" }}\n' for name in optional)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_pin_columns(paths, master_name):
    """x ranges of a macro's signal pins, in its own frame."""
    columns = set()
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro == master_name and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro == master_name and words[:1] == ["OBS"]:
                pin = None
            elif macro == master_name and pin and pin not in ("VDD", "VSS") and words[:1] == ["RECT"]:
                columns.add((float(words[1]), float(words[3])))
    return columns


def statements(text):
    """Split a DEF section into its '- ... ;' statements."""
    for chunk in re.split(r"^\s*-\s", text, flags=re.M)[1:]:
        yield chunk.split(";")[0].split()


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    design["rows"] = rows

    tracks = {}
    for match in re.finditer(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        origin, _, step, layer = match.groups()
        tracks[layer] = (int(origin) / units, int(step) / units)
    design["tracks_x"] = tracks

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for words in statements(section("COMPONENTS")):
        name, master = words[0], words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units,
                         words[index + 5], word)
        components[name] = (master, place)
    design["components"] = components

    pins = {}
    for words in statements(section("PINS")):
        name = words[0]
        if "POWER" in words or "GROUND" in words:
            continue
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]) / units, int(words[index + 3]) / units)
        pins[name] = (layer, place)
    design["pins"] = pins

    nets = {}
    for words in statements(section("NETS")):
        name = words[0]
        joined = " ".join(words[1:]).split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", joined)
    design["nets"] = nets
    return design


class Report:
    def __init__(self, skipped=()):
        self.failed = []
        self.skipped = dict(skipped)

    def check(self, name, passed, detail):
        if name in self.skipped:
            print(f"SKIP {name}: {detail}; not judged, because {self.skipped.pop(name)}")
            return
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failed.append(name)


def bracket(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def port_matches(name, patterns):
    return any(fnmatch.fnmatchcase(bracket(name), pattern) for pattern in patterns.split())


def layer_index(name):
    return LAYERS.index(name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--banks", type=int, default=8, help="bank count, two rows of half of it")
    parser.add_argument("--pin-order", help="pin table whose order along each edge the pins keep")
    parser.add_argument("--skip", nargs=2, action="append", default=[], metavar=("CHECK", "REASON"),
                        help="leave a check unjudged, for the reason given")
    args = parser.parse_args()

    print(f"Checking {args.def_file} against the floorplan and scan targets")
    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    design = read_def(args.def_file)
    report = Report(args.skip)

    # Outline
    die_lx, die_ly, die_ux, die_uy = design["die"]
    width, height = die_ux - die_lx, die_uy - die_ly
    aspect = float(settings["aspect_ratio"])
    report.check("outline", width > height and abs(width / height - aspect) <= ASPECT_TOLERANCE * aspect,
                 f"die {width:.3f} x {height:.3f} um, {width / height:.3f}:1, target {aspect}:1 east-west")

    # Core and utilization
    core_lx = min(row[0] for row in design["rows"])
    core_ly = min(row[1] for row in design["rows"])
    core_ux = max(row[2] for row in design["rows"])
    row_height = sizes.get("TAPCELL_ASAP7_75t_L", (0, 0.27))[1]
    core_uy = max(row[1] for row in design["rows"]) + row_height
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    bank_master = settings["bank_master"]
    cell_area = 0.0
    unknown = set()
    unplaced = []
    for name, (master, place) in design["components"].items():
        if master not in sizes:
            unknown.add(master)
            continue
        cell_area += sizes[master][0] * sizes[master][1]
        if place is None:
            unplaced.append(name)
    report.check("cells placed", not unknown and not unplaced,
                 f"{len(design['components'])} instances, {len(unplaced)} unplaced, "
                 f"masters without LEF: {sorted(unknown) or 'none'}")
    utilization = 100.0 * cell_area / core_area
    target = float(settings["target_utilization"])
    report.check("utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% of a {core_area:.0f} um2 core, target {target:.0f}% +-1")

    # Banks
    bank_width, bank_height = sizes[bank_master]
    banks = [(name, place) for name, (master, place) in design["components"].items()
             if master == bank_master]
    report.check("bank count", len(banks) == args.banks, f"{len(banks)} instances of {bank_master}, want {args.banks}")
    per_row = args.banks // 2
    south = sorted((place[0], name, place) for name, place in banks
                   if place and abs(place[1] - core_ly) < 1e-3)
    north = sorted((place[0], name, place) for name, place in banks
                   if place and abs(place[1] + bank_height - core_uy) < 1e-3)
    report.check("bank rows flush", len(south) == per_row and len(north) == per_row,
                 f"{len(south)} banks on the south core edge, {len(north)} on the north edge")
    columns = read_pin_columns(args.lef, bank_master)
    report.check("bank pin column", len(columns) == 1, f"{len(columns)} x ranges of {bank_master} signal pins")
    pin_column = next(iter(columns)) if columns else (0.0, 0.0)
    track_origin, track_step = design["tracks_x"].get("M5", (0.0, 1.0))
    report.check("M5 tracks", "M5" in design["tracks_x"], f"{len(design['tracks_x'])} layers with vertical tracks")

    # Face-to-face pairs, and with an odd count a row one bank at the named end
    wanted_orients = ["MY", "R0"] * (per_row // 2)
    if per_row % 2:
        side = settings.get("bank_single_side")
        wanted_orients = ["MY"] + wanted_orients if side == "west" else wanted_orients + ["R0"]
    wanted = [DEF_ORIENT[orient] for orient in wanted_orients]
    channel_after = [index for index in range(per_row - 1)
                     if wanted[index] == "FN" or wanted[index + 1] == "N"]
    for row_name, row in (("south", south), ("north", north)):
        orients = [place[2] for _, _, place in row]
        report.check(f"{row_name} bank orientation", orients == wanted,
                     f"{' '.join(orients)} from west to east, want {' '.join(wanted)} ({' '.join(wanted_orients)})")
        channels = [row[index + 1][0] - (row[index][0] + bank_width) for index in channel_after
                    if index + 1 < len(row)]
        channel = float(settings["bank_channel"])
        report.check(f"{row_name} pin channels",
                     len(row) == per_row and all(abs(value - channel) <= CHANNEL_TOLERANCE for value in channels),
                     "channels " + ", ".join(f"{value:.3f}" for value in channels) + f" um, target {channel} um")
        if row:
            middle = (row[0][0] + row[-1][0] + bank_width) / 2
            core_middle = (core_lx + core_ux) / 2
            report.check(f"{row_name} banks centred", abs(middle - core_middle) <= 0.05 * (core_ux - core_lx),
                         f"group middle at x {middle:.2f} um, core middle {core_middle:.2f} um")
        if row:
            centres = []
            for _, _, place in row:
                left, right = pin_column
                if place[2] == "FN":
                    left, right = bank_width - right, bank_width - left
                centres.append(place[0] + (left + right) / 2)
            offsets = [((centre - track_origin) / track_step) % 1.0 for centre in centres]
            report.check(f"{row_name} bank pins between M5 tracks",
                         all(abs(offset - 0.5) < 1e-3 for offset in offsets),
                         "pin columns at " + ", ".join(f"{centre:.3f}" for centre in centres)
                         + f" um, M5 tracks every {track_step:.3f} um from {track_origin:.3f} um")

    # Keep-outs
    halo_x, halo_y = (float(value) for value in settings["bank_halo"].split())
    zones = [(place[0] - halo_x, place[1] - halo_y, place[0] + bank_width + halo_x,
              place[1] + bank_height + halo_y) for _, place in banks if place]
    intruders = []
    for name, (master, place) in design["components"].items():
        if master == bank_master or master not in sizes or place is None:
            continue
        cell_w, cell_h = sizes[master]
        for zone in zones:
            if place[0] < zone[2] - 1e-4 and place[0] + cell_w > zone[0] + 1e-4 and \
                    place[1] < zone[3] - 1e-4 and place[1] + cell_h > zone[1] + 1e-4:
                intruders.append(name)
                break
    report.check("bank keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo_x} x {halo_y} um of a bank"
                 + (f", such as {intruders[0]}" if intruders else ""))

    # Pins
    edges = {"west": [], "east": [], "south": [], "north": []}
    unplaced_pins = []
    for name, (layer, place) in design["pins"].items():
        if place is None:
            unplaced_pins.append(name)
            continue
        x, y = place
        if abs(x - die_lx) < 1.0:
            edges["west"].append(name)
        elif abs(x - die_ux) < 1.0:
            edges["east"].append(name)
        elif abs(y - die_ly) < 1.0:
            edges["south"].append(name)
        elif abs(y - die_uy) < 1.0:
            edges["north"].append(name)
        else:
            unplaced_pins.append(name)
    signal_pins = [name for name in design["pins"] if name not in ("VDD", "VSS")]
    wanted = {"west": settings["west_ports"] + " " + settings["clock_port"],
              "east": settings["east_ports"], "south": settings["south_ports"]}
    misplaced = []
    for name in signal_pins:
        side = [edge for edge, patterns in wanted.items() if port_matches(name, patterns)]
        if len(side) != 1 or name not in edges[side[0]]:
            misplaced.append(f"{bracket(name)} ({side[0] if side else 'no side'})")
    report.check("pin sides", not misplaced and not unplaced_pins,
                 f"{len(signal_pins)} signal pins, {len(misplaced)} off their edge"
                 + (f": {', '.join(misplaced[:5])}" if misplaced else "")
                 + (f", {len(unplaced_pins)} not on an edge" if unplaced_pins else ""))
    if args.pin_order:
        check_pin_order(design, edges, args.pin_order, report)
    clock = design["pins"].get(settings["clock_port"])
    middle = (die_ly + die_uy) / 2
    report.check("clock pin", clock is not None and clock[1] is not None
                 and abs(clock[1][1] - middle) <= 0.05 * height,
                 f"at y {clock[1][1]:.2f} um, middle of the west edge {middle:.2f} um" if clock and clock[1]
                 else "missing")

    # Routing layers
    low, high = settings["signal_layers"].split("-")
    top = layer_index(TOP_SIGNAL_LAYER)
    pin_layers = {design["pins"][name][0] for name in signal_pins}
    allowed = layer_index(high) <= top and layer_index(low) >= 0 and \
        all(layer and layer_index(layer) <= top for layer in pin_layers)
    report.check("routing layers", allowed,
                 f"signals on {low}-{high}, pins on {' '.join(sorted(str(layer) for layer in pin_layers))}, "
                 f"limit M1-{TOP_SIGNAL_LAYER}")

    check_chains(design, settings, report)

    if report.skipped:
        print(f"FAIL --skip names checks that do not exist: {', '.join(report.skipped)}")
        sys.exit(1)
    if report.failed:
        print(f"{len(report.failed)} floorplan checks failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("Every floorplan check passed")


def check_pin_order(design, edges, table, report):
    """Each edge holds the table's pins of that edge, in the table's order."""
    entries = [line.split() for line in open(table) if line.strip() and not line.startswith("#")]
    width = max(int(words[5]) for words in entries)
    reference = {"west": [], "east": [], "south": [], "north": []}
    for name, _, _, x1, y1, x2, y2 in entries:
        x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
        edge = "west" if x1 == 0 else "east" if x2 == width else "south" if y1 == 0 else "north"
        place = (y1 + y2) / 2 if edge in ("west", "east") else (x1 + x2) / 2
        reference[edge].append((place, name))
    differ = []
    for edge, names in edges.items():
        axis = 1 if edge in ("west", "east") else 0
        here = [bracket(name) for _, name in sorted((design["pins"][name][1][axis], name) for name in names)]
        there = [name for _, name in sorted(reference[edge])]
        if here != there:
            differ.append(edge)
    report.check("pin order", not differ,
                 f"pins of each edge against {table}: "
                 + (f"{', '.join(differ)} differ" if differ else "same pins in the same order on every edge"))


# Repair may put buffers or pairs of inverters on a chain
PASSING = ("BUF", "INV", "HB")


def check_chains(design, settings, report):
    components = design["components"]
    loads = defaultdict(list)
    outputs = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
            if inst != "PIN" and pin in ("QN", "Y"):
                outputs[(inst, pin)] = net

    def next_flops(net, seen):
        """Scan inputs that a net reaches through buffers."""
        found = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                continue
            master = components[inst][0]
            if pin == "SI":
                found.append(inst)
            elif master.startswith(PASSING) and pin == "A" and (inst, "Y") in outputs \
                    and inst not in seen:
                seen.add(inst)
                found += next_flops(outputs[(inst, "Y")], seen)
        return found

    def drives_port(net, port, seen):
        for inst, pin in loads[net]:
            if inst == "PIN" and bracket(pin) == port:
                return True
            if inst != "PIN" and components[inst][0].startswith(PASSING) and pin == "A" \
                    and (inst, "Y") in outputs and inst not in seen:
                seen.add(inst)
                if drives_port(outputs[(inst, "Y")], port, seen):
                    return True
        return False

    port_nets = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[bracket(pin)] = net

    count = int(settings["scan_chains"])
    lengths = []
    problems = []
    members = defaultdict(int)
    for chain in range(count):
        port = f"{settings['scan_in_port']}[{chain}]"
        end_port = f"{settings['scan_out_port']}[{chain}]"
        net = port_nets.get(port)
        length = 0
        last = None
        while net is not None:
            following = next_flops(net, set())
            if drives_port(net, end_port, set()) and last is not None:
                break
            if len(following) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops")
                last = None
                break
            last = following[0]
            members[last] += 1
            length += 1
            net = outputs.get((last, "QN"))
            if length > len(components):
                problems.append(f"chain {chain} loops")
                break
        if last is None:
            problems.append(f"chain {chain} does not reach {end_port}")
        lengths.append(length)

    flops = [name for name, (master, _) in components.items() if master.startswith("SDFH")]
    missing = [name for name in flops if members[name] != 1]
    report.check("scan chains", not problems and not missing and len(lengths) == count,
                 f"{count} chains of {sum(lengths)} flops, {len(flops)} scan flops, "
                 f"{len(missing)} not in exactly one chain"
                 + (f"; {'; '.join(problems[:3])}" if problems else ""))
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report.check("chain balance", spread <= CHAIN_SPREAD,
                     f"lengths {min(lengths)} to {max(lengths)}, {100 * spread:.1f}% apart, limit 10%")
    else:
        report.check("chain balance", False, "a chain is empty")

    # The first stages of the synchronisers stay outside every chain
    firsts = set()
    for port in settings["async_ports"].split():
        seen = set()
        pending = [port_nets.get(port)]
        while pending:
            current = pending.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN":
                    continue
                if pin == "D":
                    firsts.add(inst)
                elif components[inst][0].startswith(PASSING) and pin == "A" and inst not in seen:
                    seen.add(inst)
                    pending.append(outputs.get((inst, "Y")))
    chained = [name for name in firsts if members[name] or components[name][0].startswith("SDFH")]
    report.check("synchroniser first stages", bool(firsts) and not chained,
                 f"{len(firsts)} found, {len(chained)} of them scan flops or in a chain")


if __name__ == "__main__":
    if "PLATFORM_DIR" not in os.environ:
        sys.exit("PLATFORM_DIR is not set")
    main()
