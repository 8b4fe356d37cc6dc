#!/usr/bin/env python3
"""Liberty views against the routed block"""

import argparse
import bisect
import os
import re
import sys

import sta_session

SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_liberty.tcl")

# A view written by the same timer as the block agreed within 0.3 ps, which is
# the interpolation between its table points. 2 ps leaves room for that and
# stays below the block's hold margin of 3 ps, so a view that passes cannot
# hide a hold miss at the parent.
TOLERANCE_PS = 2.0


def parse_liberty(text):
    """Return the groups of a Liberty file as nested (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            word = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if tokens[position] == ";":
                    position += 1
                attributes[word] = value
                continue
            # Group or complex attribute: word ( arguments ) then { or ;
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                children.append(group(word, arguments[0] if arguments else ""))
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                attributes.setdefault(word, arguments)
        return (kind, name, attributes, children)

    # The file holds one group: library ( name ) { ... }
    if tokens[:2] != ["library", "("] or tokens[3:5] != [")", "{"]:
        raise ValueError("no library group at the start")
    position = 5
    return group("library", tokens[2].strip('"'))


def numbers(words):
    return [float(value) for word in words for value in word.split(",") if value.strip()]


def interpolate(axis, values, point):
    """Linear interpolation along one axis, extrapolating at the ends."""
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    share = (point - axis[index]) / (axis[index + 1] - axis[index])
    return values[index] + share * (values[index + 1] - values[index])


def table_value(table, templates, point):
    """Value of a table at the named variables in point, such as {'total_output_net_capacitance': 5.76}."""
    _, template_name, attributes, _ = table
    template = templates.get(template_name, {})
    variables = [template.get(f"variable_{axis}") for axis in (1, 2)]
    indexes = [numbers(attributes.get(f"index_{axis}", template.get(f"index_{axis}", []))) for axis in (1, 2)]
    rows = [numbers([row]) for row in attributes["values"]]
    at = [point.get(variable, 0.0) for variable in variables]
    if len(rows) == 1 and not indexes[1]:
        return interpolate(indexes[0], rows[0], at[0]) if indexes[0] else rows[0][0]
    column = [interpolate(indexes[1], row, at[1]) for row in rows]
    return interpolate(indexes[0], column, at[0])


def view_figures(path, load):
    """Figures of the view for each arc, named as the session names them."""
    with open(path) as handle:
        library = parse_liberty(handle.read())
    templates = {}
    cells = []
    for child in library[3]:
        if child[0] == "lu_table_template":
            templates[child[1]] = child[2]
        elif child[0] == "cell":
            cells.append(child)
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the view")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins += [grandchild for grandchild in child[3] if grandchild[0] == "pin"]
    figures = {}
    for _, pin, pin_attributes, children in pins:
        # The parent's timer adds the pin's own capacitance to the load
        point = {"total_output_net_capacitance": load + float(pin_attributes.get("capacitance", 0.0))}
        for timing in (child for child in children if child[0] == "timing"):
            kind = timing[2].get("timing_type")
            tables = {child[0]: child for child in timing[3]}
            value = {name: table_value(table, templates, point) for name, table in tables.items()
                     if name in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in value:
                        figures[(f"{check}:{pin}", edge)] = value[f"{edge}_constraint"]
            elif kind == "rising_edge":
                # The early arcs are the ones with an sdf_cond
                if "sdf_cond" in timing[2]:
                    figures[(f"output_min:{pin}", "any")] = min(value["cell_rise"], value["cell_fall"])
                else:
                    figures[(f"output_max:{pin}", "any")] = max(value["cell_rise"], value["cell_fall"])
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                side = kind.split("_")[0]
                figures[(f"insertion_{side}:{pin}", "rise")] = value["cell_rise"]
    return figures


def arc_label(arc, edge):
    kind, _, pin = arc.partition(":")
    labels = {"setup": "setup", "hold": "hold", "output_max": "clock to output, late",
              "output_min": "clock to output, early", "insertion_min": "insertion, early",
              "insertion_max": "insertion, late"}
    label = f"{pin} {labels[kind]}"
    return f"{label}, {edge}" if edge in ("rise", "fall") and not kind.startswith("insertion") else label


def main():
    parser = argparse.ArgumentParser(
        description="Compare the arcs of the block's Liberty views with the block's own timing on the "
                    "hand-off netlist, parasitics and constraints, one session of the open timer a corner")
    sta_session.add_arguments(parser)
    parser.add_argument("--mode", default="func", help="mode whose constraints the views were made from")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="+", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--load", type=float, default=5.76, help="output load in fF")
    parser.add_argument("--bank", required=True, help="master of the bank, whose view is typical only")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--table", help="file for the table as reStructuredText")
    arguments = parser.parse_args()
    arguments.libs = {entry[0]: entry[1:] for entry in arguments.liberty}

    # Every input must be there before any session starts
    failures = [f"no Liberty given for {corner}" for corner in arguments.corners if corner not in arguments.libs]
    sdc = os.path.join(arguments.handoff, f"{arguments.top}_{arguments.mode}.sdc")
    needed = [os.path.join(arguments.handoff, f"{arguments.top}.{kind}") for kind in ("v", "spef")] + [sdc]
    needed += [os.path.join(arguments.handoff, f"{arguments.top}_{corner}.lib") for corner in arguments.corners]
    needed += [path for corner in arguments.corners for path in arguments.libs.get(corner, [])]
    failures += sta_session.find_inputs(needed)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    rows = []
    for corner in arguments.corners:
        view_path = os.path.join(arguments.handoff, f"{arguments.top}_{corner}.lib")
        work = os.path.join(arguments.work, corner)
        os.makedirs(work, exist_ok=True)
        print(f"== {corner}: {view_path} against the block, log {work}/session.log")
        try:
            view = view_figures(view_path, arguments.load)
        except (ValueError, KeyError, IndexError) as error:
            failures.append(f"{corner}: cannot read the view: {error}")
            continue
        variables = {
            "HANDOFF_SDC": sdc,
            "VIEW_CLOCK": arguments.clock,
            "VIEW_INPUTS": " ".join(arguments.inputs),
            "VIEW_OUTPUTS": " ".join(arguments.outputs),
            "VIEW_LOAD": str(arguments.load),
            "VIEW_BANK": arguments.bank,
            "VIEW_WORK": work,
        }
        log, problem = sta_session.run(arguments, SESSION_SCRIPT, corner, variables, os.path.join(work, "session.log"))
        if problem:
            failures.append(f"{corner}: {problem}")
        if log is None:
            continue
        failures += [f"{corner}: {failure}" for failure in sta_session.judge_log(log, arguments.physical_only)]

        block = {}
        for found in re.finditer(r"^FIGURE (\S+) (\S+) (-?\d+\.\d+) (bank|cells)$", log, re.MULTILINE):
            block[(found.group(1), found.group(2))] = (float(found.group(3)), found.group(4) == "bank")
        expected = [(f"{kind}:{port}", edge) for port in arguments.inputs for kind in ("setup", "hold")
                    for edge in ("rise", "fall")]
        expected += [(f"{kind}:{port}", "any") for port in arguments.outputs for kind in ("output_max", "output_min")]
        expected += [(f"insertion_{side}:{arguments.clock}", "rise") for side in ("min", "max")]
        for key in expected:
            if key not in block:
                failures.append(f"{corner}: the session gave no figure for {arc_label(*key)}")
                continue
            if key not in view:
                failures.append(f"{corner}: the view has no arc for {arc_label(*key)}")
                continue
            measured, bank = block[key]
            difference = view[key] - measured
            passed = abs(difference) <= TOLERANCE_PS
            rows.append((corner, key, view[key], measured, bank, passed))
            if not passed:
                failures.append(f"{corner}: {arc_label(*key)}: view {view[key]:.2f} ps, block {measured:.2f} ps, "
                                f"{difference:+.2f} ps apart")

    # Print every edge, then the table for the integration notes
    print()
    print(format_table([(corner, arc_label(*key) + (" (estimate)" if bank else ""), view, measured, passed)
                        for corner, key, view, measured, bank, passed in rows]))
    if arguments.table:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.table)), exist_ok=True)
        with open(arguments.table, "w") as handle:
            handle.write(format_table(worst_edges(rows)) + "\n")
        print(f"table of the worse edge of each arc written to {arguments.table}")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    passed = sum(row[5] for row in rows)
    print(f"views: {passed} passed, {len(rows) - passed} failed (arcs and edges, at most {TOLERANCE_PS:.0f} ps apart)")
    return 1 if failures else 0


def worst_edges(rows):
    """One row an arc: the larger of the rise and fall requirements, in the view and in the block."""
    merged = {}
    for corner, (arc, edge), view, measured, bank, passed in rows:
        key = (corner, arc)
        if key in merged:
            old_view, old_measured, old_bank, old_passed = merged[key]
            merged[key] = (max(old_view, view), max(old_measured, measured), old_bank or bank, old_passed and passed)
        else:
            merged[key] = (view, measured, bank, passed)
    return [(corner, arc_label(arc, "any") + (" (estimate)" if bank else ""), view, measured, passed)
            for (corner, arc), (view, measured, bank, passed) in merged.items()]


def format_table(rows):
    header = ("Corner", "Arc", "View (ps)", "Block (ps)", "Difference (ps)")
    lines = [(corner, arc, f"{view:.1f}", f"{measured:.1f}",
              f"{round(view - measured, 1) + 0.0:+.1f}" + ("" if passed else " (over)"))
             for corner, arc, view, measured, passed in rows]
    widths = [max([len(header[column])] + [len(line[column]) for line in lines]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    table.append(rule)
    return "\n".join(table)


if __name__ == "__main__":
    sys.exit(main())
