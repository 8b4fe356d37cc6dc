#!/usr/bin/env python3
"""Spare islands of a placed or routed design"""

import argparse
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

import numpy

from check_floorplan import CHAIN_SPREAD, Report
from layout_reader import LayoutError, Def, pin_nets, read_lefs

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan"))
from trace_chains import NetlistError, build_graph, parse_netlist, trace_chain  # noqa: E402

SETTINGS = ["spare_grid", "spare_reach", "clock_port", "scan_enable_port", "scan_chains",
            "scan_in_port", "scan_out_port"]
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
PASSING = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")

# An island's cells must lie within this many um of its grid point, across
# and up: room for its three rows and a run moved a few sites off a blocked spot
COMPACT_X = 5.0
COMPACT_Y = 1.0
SHARE_RANGE = (1.0, 2.0)


def read_plan(path):
    """The settings that the checks need, and the planned island: suffix, master and tie of each cell."""
    script = (
        "if {[catch {\n"
        f"  source {path}\n"
        + "".join(f'  puts "setting {name} [set {name}]"\n' for name in SETTINGS)
        + "  foreach line $spare_rows { foreach { suffix master tie } $line { puts \"cell $suffix $master $tie\" } }\n"
        "} message]} { puts stderr $message; exit 1 }\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise ValueError(f"cannot read the spare settings from {path}: {result.stderr.strip()}")
    settings = {}
    plan = {}
    for line in result.stdout.splitlines():
        kind, name, value = line.split(" ", 2)
        if kind == "setting":
            settings[name] = value
        elif kind == "cell":
            master, tie = value.split()
            plan[name] = (master, tie)
        else:
            raise ValueError(f"{path} printed a line that is not understood: {line}")
    if not plan:
        raise ValueError(f"{path} plans no spare cells")
    return settings, plan


def cell_box(design, lef, name):
    """A placed component's outline, in um."""
    master, place = design.components[name]
    width, height = lef.macro(master)["size"]
    if place[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = place[0] / design.units, place[1] / design.units
    return (x, y, x + width, y + height)


def core_and_sites(design, lef):
    """The core outline, and each row of sites as (x, y, count, step, site width, site height) in um."""
    rows = []
    for row in design.rows:
        if row["site"] not in lef.sites:
            raise LayoutError(f"row {row['name']} has site {row['site']}, which no LEF defines")
        width, height = lef.sites[row["site"]]
        step_x = row["step_x"] / design.units or width
        step_y = row["step_y"] / design.units or height
        x0, y0 = row["x"] / design.units, row["y"] / design.units
        for level in range(row["count_y"]):
            rows.append((x0, y0 + level * step_y, row["count_x"], step_x, width, height))
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + (row[2] - 1) * row[3] + row[4] for row in rows),
            max(row[1] + row[5] for row in rows))
    return core, rows


def drivers_of(design, lef, net):
    found = []
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            if design.pins.get(pin, {}).get("direction") == "INPUT":
                found.append((inst, pin))
        elif lef.macro(design.components[inst][0])["pins"].get(pin, {}).get("direction") == "OUTPUT":
            found.append((inst, pin))
    return found


def trace_to_port(design, lef, nets, net, port):
    """Follow a net back through buffers and inverters to a port: (stages, inversions) or an error."""
    stages = 0
    inversions = 0
    seen = set()
    while net not in seen:
        seen.add(net)
        drivers = drivers_of(design, lef, net)
        if len(drivers) != 1:
            return f"net {net} has {len(drivers)} drivers"
        inst, pin = drivers[0]
        if inst == "PIN":
            return (stages, inversions) if pin == port else f"reaches port {pin}, not {port}"
        master = design.components[inst][0]
        if CLOCK_GATE.match(master):
            return f"gated by {inst} ({master})"
        if not PASSING.match(master):
            return f"driven through {inst} ({master})"
        stages += 1
        inversions += bool(INVERTING.match(master))
        net = nets.get((inst, "A"))
        if net is None:
            return f"{inst} has no input net"
    return f"loops at net {net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--netlist", help="netlist written with the DEF, for the scan chains")
    arguments = parser.parse_args()

    print(f"Checking {arguments.def_file} against the spare plan")
    report = Report()
    try:
        settings, plan = read_plan(arguments.settings)
        lef = read_lefs(arguments.lef)
        design = Def(arguments.def_file)
    except (OSError, ValueError, LayoutError) as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)
    print(f"read {len(design.components)} components, {len(design.nets)} nets and {len(design.rows)} rows")
    try:
        check(arguments, settings, plan, lef, design, report)
    except LayoutError as error:
        print(f"FAIL inputs: {error}")
        sys.exit(1)

    if report.failed:
        print(f"{len(report.failed)} spare checks failed: {', '.join(report.failed)}")
        sys.exit(1)
    print("Every spare check passed")


def check(arguments, settings, plan, lef, design, report):
    columns, rows = (int(value) for value in settings["spare_grid"].split())
    reach = float(settings["spare_reach"])
    nets = pin_nets(design)

    # Islands and their cells
    islands = defaultdict(dict)
    strays = []
    for name, (master, place) in design.components.items():
        found = SPARE_NAME.match(name)
        if found:
            islands[(int(found.group(1)), int(found.group(2)))][found.group(3)] = name
        elif name.startswith("spare_"):
            strays.append(name)
    wanted = {(row, column) for row in range(rows) for column in range(columns)}
    missing = sorted(wanted - set(islands))
    extra = sorted(set(islands) - wanted)
    report.check("island count", not missing and not extra and not strays,
                 f"{len(islands)} islands, want {columns} x {rows} = {len(wanted)}"
                 + (f"; missing {', '.join(f'spare_{r}_{c}' for r, c in missing[:5])}" if missing else "")
                 + (f"; off the grid {', '.join(f'spare_{r}_{c}' for r, c in extra[:5])}" if extra else "")
                 + (f"; {len(strays)} spare_ cells outside the naming, such as {strays[0]}" if strays else ""))

    planned = Counter(master for master, _ in plan.values())
    wrong = []
    unplaced = []
    for key in sorted(islands):
        cells = islands[key]
        masters = {suffix: design.components[name][0] for suffix, name in cells.items()}
        differ = sorted(set(masters.items()) ^ {(suffix, master) for suffix, (master, _) in plan.items()})
        if differ:
            wrong.append(f"spare_{key[0]}_{key[1]} holds {len(cells)} cells, "
                         + ", ".join(f"{suffix} {master}" for suffix, master in differ[:3]) + " differ")
        unplaced += [name for name in cells.values() if design.components[name][1] is None]
    report.check("island mix", not wrong and not unplaced and bool(islands),
                 f"{len(plan)} cells an island: "
                 + ", ".join(f"{count} {master.split('_')[0]}" for master, count in sorted(planned.items()))
                 + f"; {len(wrong)} islands differ" + (f" ({wrong[0]})" if wrong else "")
                 + (f"; {len(unplaced)} spare cells unplaced" if unplaced else ""))
    if unplaced:
        raise LayoutError(f"{len(unplaced)} spare cells have no place, such as {unplaced[0]}")

    # Islands on their grid points
    core, site_rows = core_and_sites(design, lef)
    pitch_x = (core[2] - core[0]) / columns
    pitch_y = (core[3] - core[1]) / rows
    boxes = {}
    widest = 0.0
    tallest = 0.0
    far = []
    for key, cells in islands.items():
        centre_x = core[0] + pitch_x * (key[1] + 0.5)
        centre_y = core[1] + pitch_y * (key[0] + 0.5)
        boxes[key] = [cell_box(design, lef, name) for name in cells.values()]
        across = max(max(abs(box[0] - centre_x), abs(box[2] - centre_x)) for box in boxes[key])
        up = max(max(abs(box[1] - centre_y), abs(box[3] - centre_y)) for box in boxes[key])
        widest, tallest = max(widest, across), max(tallest, up)
        if across > COMPACT_X or up > COMPACT_Y:
            far.append(f"spare_{key[0]}_{key[1]} ({across:.3f}, {up:.3f})")
    report.check("island compact", not far and bool(islands),
                 f"cells within {widest:.3f} um across and {tallest:.3f} um up or down of the grid points "
                 f"(pitch {pitch_x:.3f} x {pitch_y:.3f} um from core corner {core[0]:.3f}, {core[1]:.3f}), "
                 f"limit {COMPACT_X} and {COMPACT_Y} um"
                 + (f"; {len(far)} outside, such as {far[0]}" if far else ""))

    check_cover(site_rows, boxes, reach, report)
    check_ties(design, lef, nets, islands, plan, report)
    check_flops(design, lef, nets, islands, plan, settings, report)
    check_chains(arguments, design, nets, islands, plan, settings, report)

    # Area against the logic cells
    spare_area = 0.0
    cell_area = 0.0
    for name, (master, _) in design.components.items():
        macro = lef.macro(master)
        area = macro["size"][0] * macro["size"][1]
        if SPARE_NAME.match(name):
            spare_area += area
        if macro["class"].startswith("CORE") and macro["class"] not in PHYSICAL_CLASSES:
            cell_area += area
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    row_area = sum(row[2] * row[3] * row[5] for row in site_rows)
    report.check("area share", SHARE_RANGE[0] <= share <= SHARE_RANGE[1],
                 f"islands {spare_area:.2f} um2, {share:.2f}% of {cell_area:.2f} um2 of standard cells "
                 f"(every CORE cell, spares included, without fill, decap and tap cells), "
                 f"{100.0 * spare_area / row_area:.2f}% of {row_area:.0f} um2 of rows; "
                 f"plan {SHARE_RANGE[0]:g}% to {SHARE_RANGE[1]:g}%")


def check_cover(site_rows, boxes, reach, report):
    """Manhattan distance from every site's centre to the nearest spare cell."""
    runs = []
    for cells in boxes.values():
        for box in sorted(cells, key=lambda box: (box[1], box[0])):
            last = runs[-1] if runs else None
            if last and abs(last[1] - box[1]) < 1e-6 and abs(last[2] - box[0]) < 1e-6:
                runs[-1] = (last[0], last[1], box[2], max(last[3], box[3]))
            else:
                runs.append(box)
    if not runs:
        report.check("site cover", False, "no spare cells to measure from")
        return
    runs = numpy.array(runs)
    sites = 0
    beyond = 0
    worst = (-1.0, 0.0, 0.0)
    for x0, y0, count, step, width, height in site_rows:
        xs = x0 + step * numpy.arange(count) + width / 2
        y = y0 + height / 2
        dy = numpy.maximum(numpy.maximum(runs[:, 1] - y, y - runs[:, 3]), 0.0)
        dx = numpy.maximum(numpy.maximum(runs[None, :, 0] - xs[:, None], xs[:, None] - runs[None, :, 2]), 0.0)
        nearest = (dx + dy[None, :]).min(axis=1)
        sites += count
        beyond += int((nearest > reach).sum())
        index = int(nearest.argmax())
        if nearest[index] > worst[0]:
            worst = (float(nearest[index]), float(xs[index]), y)
    report.check("site cover", beyond == 0 and sites > 0,
                 f"{sites} sites of {len(site_rows)} rows, farthest at ({worst[1]:.3f}, {worst[2]:.3f}) um, "
                 f"{worst[0]:.3f} um from a spare cell, {beyond} sites beyond {reach:g} um (Manhattan)")


def check_ties(design, lef, nets, islands, plan, report):
    wrong_inputs = []
    wrong_ties = []
    connected = []
    for key, cells in sorted(islands.items()):
        tie_nets = {}
        for suffix, tie in (("tiehi", "high"), ("tielo", "low")):
            name = cells.get(suffix)
            if name is None:
                wrong_ties.append(f"spare_{key[0]}_{key[1]} has no {suffix}")
                continue
            master = lef.macro(design.components[name][0])
            outputs = [pin for pin, entry in master["pins"].items() if entry["direction"] == "OUTPUT"]
            tie_nets[tie] = nets.get((name, outputs[0])) if len(outputs) == 1 else None
            if tie_nets[tie] is None:
                wrong_ties.append(f"{name} drives no net")
        expected = defaultdict(set)
        for suffix, name in cells.items():
            master_name = design.components[name][0]
            if TIE.match(master_name) or suffix not in plan:
                continue
            master = lef.macro(master_name)
            tie = plan[suffix][1]
            for pin, entry in master["pins"].items():
                if entry["use"] not in ("SIGNAL", ""):
                    continue
                net = nets.get((name, pin))
                if SCAN_FLOP.match(master_name):
                    if pin == "D":
                        expected["low"].add((name, pin))
                        if net is None or net != tie_nets.get("low"):
                            wrong_inputs.append(f"{name}/D on {net}")
                    continue
                if entry["direction"] == "INPUT":
                    expected[tie].add((name, pin))
                    if net is None or net != tie_nets.get(tie):
                        wrong_inputs.append(f"{name}/{pin} on {net}, want the island's {tie} net")
                elif entry["direction"] == "OUTPUT" and net is not None and len(design.nets[net]) > 1:
                    connected.append(f"{name}/{pin} on {net}")
        # Each tie net holds its tie cell and the island's planned inputs, nothing else
        for tie, net in tie_nets.items():
            if net is None:
                continue
            members = set(design.nets[net])
            drivers = drivers_of(design, lef, net)
            loads = members - set(drivers)
            if len(drivers) != 1 or drivers[0][0] != cells.get("tiehi" if tie == "high" else "tielo"):
                wrong_ties.append(f"{net} has drivers {drivers}")
            if loads != expected[tie]:
                strangers = sorted(loads - expected[tie])
                wrong_ties.append(f"{net} holds {len(loads)} loads, want {len(expected[tie])}"
                                  + (f", such as {strangers[0]}" if strangers else ""))
    report.check("tied inputs", not wrong_inputs and bool(islands),
                 f"every spare gate input and flop D on its own island's tie net; {len(wrong_inputs)} not"
                 + (f", such as {wrong_inputs[0]}" if wrong_inputs else ""))
    report.check("tie nets", not wrong_ties and bool(islands),
                 f"{2 * len(islands)} tie nets, each driven by its own tie cell alone and holding only its "
                 f"island's inputs; {len(wrong_ties)} problems" + (f", such as {wrong_ties[0]}" if wrong_ties else ""))
    report.check("open outputs", not connected and bool(islands),
                 f"{len(connected)} spare gate outputs connected" + (f", such as {connected[0]}" if connected else ""))


def spare_flops(design, islands, plan):
    return sorted(name for cells in islands.values() for suffix, name in cells.items()
                  if SCAN_FLOP.match(design.components[name][0]))


def check_flops(design, lef, nets, islands, plan, settings, report):
    flops = spare_flops(design, islands, plan)
    scan = []
    clock = []
    depths = Counter()
    for name in flops:
        driven = nets.get((name, "SI"))
        if driven is None or not drivers_of(design, lef, driven):
            scan.append(f"{name}/SI undriven")
        loaded = nets.get((name, "QN"))
        if loaded is None or len(design.nets[loaded]) < 2:
            scan.append(f"{name}/QN drives nothing")
        enable = nets.get((name, "SE"))
        traced = trace_to_port(design, lef, nets, enable, settings["scan_enable_port"]) if enable else "no net"
        if isinstance(traced, str) or traced[1] % 2:
            scan.append(f"{name}/SE {traced if isinstance(traced, str) else 'inverted'}")
        clocked = nets.get((name, "CLK"))
        traced = trace_to_port(design, lef, nets, clocked, settings["clock_port"]) if clocked else "no net"
        if isinstance(traced, str) or traced[1] % 2:
            clock.append(f"{name}/CLK {traced if isinstance(traced, str) else 'inverted'}")
        else:
            depths[traced[0]] += 1
    report.check("flop scan pins", not scan and bool(flops),
                 f"{len(flops)} spare flops with SI driven, QN loaded and SE from {settings['scan_enable_port']} "
                 f"through buffers; {len(scan)} problems" + (f", such as {scan[0]}" if scan else ""))
    report.check("flop clock", not clock and bool(flops),
                 f"{sum(depths.values())} spare flops clocked from {settings['clock_port']} through "
                 + (", ".join(f"{depth} buffers ({count})" for depth, count in sorted(depths.items())) or "nothing")
                 + f" with no clock gate or inversion; {len(clock)} not" + (f", such as {clock[0]}" if clock else ""))


def check_chains(arguments, design, nets, islands, plan, settings, report):
    flops = spare_flops(design, islands, plan)
    if not arguments.netlist:
        report.check("scan chains", False, "no netlist given, so the chains were not traced")
        return
    try:
        ports, instances, assigns = parse_netlist(arguments.netlist, design.design)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        report.check("scan chains", False, f"cannot read {arguments.netlist}: {error}")
        return

    # The netlist must be the DEF's own
    spares_there = {name: cell for name, (cell, _) in instances.items() if name.startswith("spare_")}
    spares_here = {name: design.components[name][0] for cells in islands.values() for name in cells.values()}
    differ = sorted(set(spares_there.items()) ^ set(spares_here.items()))
    here = defaultdict(dict)
    for (inst, pin), net in nets.items():
        if inst in spares_here:
            here[inst][pin] = net
    pins_differ = [name for name in spares_here if name in instances
                   and {pin: net for pin, net in instances[name][1].items() if net} != here[name]]
    report.check("netlist matches", not differ and not pins_differ,
                 f"{len(spares_there)} spare instances in {arguments.netlist}, {len(spares_here)} in the DEF, "
                 f"{len(differ)} names or masters and {len(pins_differ)} pin connections differ"
                 + (f", such as {differ[0][0]}" if differ else f", such as {pins_differ[0]}" if pins_differ else ""))

    sinks = build_graph(ports, instances, assigns)
    count = int(settings["scan_chains"])
    lengths = {}
    problems = []
    member = {}
    for chain in range(count):
        try:
            chain_flops, _ = trace_chain(chain, sinks, settings["scan_in_port"], settings["scan_out_port"])
        except NetlistError as error:
            problems.append(str(error))
            continue
        lengths[chain] = len(chain_flops)
        for flop in chain_flops:
            member.setdefault(flop, chain)
    outside = [name for name in flops if name not in member]
    spread = (max(lengths.values()) - min(lengths.values())) / min(lengths.values()) \
        if len(lengths) == count and min(lengths.values()) else float("inf")
    per_chain = Counter(member[name] for name in flops if name in member)
    report.check("scan chains", not problems and not outside and bool(flops) and spread <= CHAIN_SPREAD,
                 f"{len(lengths)} of {count} chains traced, lengths "
                 + (f"{min(lengths.values())} to {max(lengths.values())}" if lengths else "none")
                 + (f" ({100 * spread:.1f}% apart, limit {100 * CHAIN_SPREAD:.0f}%)" if len(lengths) == count
                    else " (balance not judged)")
                 + f"; {len(flops) - len(outside)} of {len(flops)} spare flops on a chain ("
                 + ", ".join(f"{per_chain[chain]} on chain {chain}" for chain in sorted(per_chain)) + ")"
                 + (f"; {problems[0]}" if problems else "")
                 + (f"; off every chain: {outside[0]}" if outside else ""))


if __name__ == "__main__":
    if "PLATFORM_DIR" not in os.environ:
        sys.exit("PLATFORM_DIR is not set")
    main()
