#!/usr/bin/env python3
"""Scan chain tracer"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;=:~#]")
SCAN_FLOP = re.compile(r"^SDFH")
OTHER_FLOP = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINVDC)")


class NetlistError(Exception):
    pass


def tokens_of(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def net_name(tokens):
    """One-bit net of a connection, or None for a constant, a concatenation or nothing."""
    if not tokens or tokens[0] in ("{", "~") or tokens[0][0].isdigit():
        return None
    name = tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        return f"{name}[{tokens[2]}]"
    if len(tokens) == 1:
        return name
    return None


def parse_netlist(path, top):
    """Return the ports, the instances (type, pin to net) and the assigns of one module."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        raise NetlistError(f"module {top} not found in {path}")

    ports = {}
    instances = {}
    assigns = []
    for statement in statements(tokens_of(found.group(1))):
        if not statement or statement[0] == "(":
            continue
        head = statement[0]
        if head in ("input", "output", "inout"):
            width = None
            rest = statement[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in (token for token in rest if token != ","):
                if width is None:
                    ports[name] = head
                else:
                    low, high = sorted(width)
                    for bit in range(low, high + 1):
                        ports[f"{name}[{bit}]"] = head
        elif head in ("wire", "reg", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            equal = statement.index("=")
            assigns.append((statement[1:equal], statement[equal + 1:]))
        elif len(statement) > 2 and statement[2] == "(" or (len(statement) > 1 and statement[1] == "#"):
            cell, name = statement[0], statement[1]
            pins = {}
            position = 3
            while position < len(statement):
                if statement[position] == "." and position + 2 < len(statement):
                    pin = statement[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while end < len(statement):
                        if statement[end] in ("(", "{", "["):
                            depth += 1
                        elif statement[end] in (")", "}", "]"):
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = net_name(statement[start:end])
                    position = end + 1
                else:
                    position += 1
            instances[name] = (cell, pins)
        else:
            raise NetlistError(f"statement not understood: {' '.join(statement[:8])}")
    return ports, instances, assigns


def build_graph(ports, instances, assigns):
    """Edges of the chain graph: net to (kind, instance, output net, inverts)."""
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if SCAN_FLOP.match(cell):
            if pins.get("SI"):
                sinks[pins["SI"]].append(("flop", name, pins.get("QN"), True))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if pins.get("A"):
                sinks[pins["A"]].append(("gate", name, pins.get("Y"), bool(INVERTER.match(cell))))
    for left, right in assigns:
        target = net_name(left)
        if right and right[0] == "~":
            source, inverts = net_name(right[1:]), True
        else:
            source, inverts = net_name(right), False
        if target and source:
            sinks[source].append(("assign", f"assign {target}", target, inverts))
    return sinks


def leads_on(net, sinks, output_ports, seen):
    """True when the net reaches a scan flop's SI or a scan output through buffers alone."""
    if net in output_ports:
        return True
    for kind, _, out, _ in sinks.get(net, []):
        if kind == "flop":
            return True
        if out and out not in seen:
            seen.add(out)
            if leads_on(out, sinks, output_ports, seen):
                return True
    return False


def trace_chain(chain, sinks, scan_in, scan_out):
    """Walk one chain; return its flops in shift order and its inversion parity."""
    net = f"{scan_in}[{chain}]"
    end = f"{scan_out}[{chain}]"
    output_ports = {end}
    flops = []
    parity = 0
    visited = {net}
    while net != end:
        onward = [edge for edge in sinks.get(net, [])
                  if edge[0] == "flop" or (edge[2] and leads_on(edge[2], sinks, output_ports, {edge[2]}))]
        if not onward:
            where = f"after flop {flops[-1]}" if flops else "at its scan input"
            raise NetlistError(f"chain {chain} breaks {where}: net {net} reaches no scan flop and not {end}")
        if len(onward) > 1:
            names = ", ".join(edge[1] for edge in onward)
            raise NetlistError(f"chain {chain} forks at net {net}: {names}")
        kind, name, out, inverts = onward[0]
        if not out:
            raise NetlistError(f"chain {chain}: {name} has no output net")
        if out in visited:
            raise NetlistError(f"chain {chain} loops back at net {out}")
        visited.add(out)
        if kind == "flop":
            flops.append(name)
        parity ^= int(inverts)
        net = out
    return flops, parity


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="burrow_rhe")
    parser.add_argument("--chains", type=int, default=10)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--max-spread-pct", type=float, default=10.0,
                        help="largest allowed excess of the longest chain over the shortest")
    parser.add_argument("--plusargs", help="file for the testbench's plusargs")
    parser.add_argument("--plain", action="append", default=[],
                        help="name prefix of a flop that stays out of every chain on purpose")
    parser.add_argument("--reference",
                        help="chain table of an earlier release, whose polarity every chain keeps "
                             "and whose length it keeps within --max-spread-pct")
    parser.add_argument("--write-reference", help="file for this netlist's chain table")
    arguments = parser.parse_args()

    print(f"reading {arguments.netlist}", flush=True)
    try:
        ports, instances, assigns = parse_netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the netlist: {error}")
        return 1
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    other_flops = sorted(name for name, (cell, _) in instances.items()
                         if OTHER_FLOP.match(cell) and name not in scan_flops)
    print(f"{len(instances)} instances, {len(scan_flops)} scan flops, {len(assigns)} assigns")

    # Check the scan ports
    for chain in range(arguments.chains):
        for port, direction in ((arguments.scan_in, "input"), (arguments.scan_out, "output")):
            if ports.get(f"{port}[{chain}]") != direction:
                print(f"FAIL port {port}[{chain}] is not an {direction} of {arguments.top}")
                return 1

    # Trace every chain
    sinks = build_graph(ports, instances, assigns)
    failures = []
    lengths = {}
    parities = {}
    on_chain = set()
    for chain in range(arguments.chains):
        try:
            flops, parity = trace_chain(chain, sinks, arguments.scan_in, arguments.scan_out)
        except NetlistError as error:
            failures.append(str(error))
            print(f"chain {chain}: FAIL {error}", flush=True)
            continue
        twice = on_chain.intersection(flops)
        if twice:
            failures.append(f"chain {chain} shares {len(twice)} flops with another chain")
        on_chain.update(flops)
        lengths[chain] = len(flops)
        parities[chain] = parity
        polarity = "inverting" if parity else "non-inverting"
        print(f"chain {chain}: {len(flops)} flops, {polarity}, {flops[0] if flops else '-'} to "
              f"{flops[-1] if flops else '-'}", flush=True)

    # Coverage and balance
    missing = len(scan_flops - on_chain)
    print(f"{len(on_chain)} of {len(scan_flops)} scan flops are on a chain")
    if missing:
        failures.append(f"{missing} scan flops are on no chain")
    # Only the flops named as plain may lack a scan input
    allowed = [flop for flop in other_flops
               if any(flop.lstrip("\\").startswith(prefix) for prefix in arguments.plain)]
    for flop in allowed:
        print(f"plain flop, out of every chain on purpose: {flop}")
    other_flops = [flop for flop in other_flops if flop not in allowed]
    if other_flops:
        failures.append(f"{len(other_flops)} flops have no scan input, such as {other_flops[0]}")
    if len(lengths) == arguments.chains:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        if shortest == 0:
            failures.append("a chain has no flop")
        else:
            spread = 100.0 * (longest - shortest) / shortest
            verdict = "within" if spread <= arguments.max_spread_pct else "over"
            print(f"balance: longest {longest}, shortest {shortest}, spread {spread:.1f}% "
                  f"({verdict} the {arguments.max_spread_pct:g}% limit)")
            if spread > arguments.max_spread_pct:
                failures.append(f"chain lengths spread {spread:.1f}%, over {arguments.max_spread_pct:g}%")

    # Lengths and polarities against an earlier release
    if arguments.reference:
        try:
            reference = {}
            for line in open(arguments.reference):
                if line.strip() and not line.startswith("#"):
                    _, chain, _, length, _, polarity = line.split()
                    reference[int(chain)] = (int(length), polarity)
        except (OSError, ValueError) as error:
            print(f"FAIL cannot read the reference {arguments.reference}: {error}")
            return 1
        if sorted(reference) != list(range(arguments.chains)):
            failures.append(f"the reference {arguments.reference} does not list chains 0 to {arguments.chains - 1}")
        for chain in sorted(set(reference) & set(lengths)):
            length, polarity = reference[chain]
            now = "inverting" if parities[chain] else "non-inverting"
            change = 100.0 * (lengths[chain] - length) / length
            print(f"chain {chain}: {length} flops, {polarity} in the reference; now {lengths[chain]} "
                  f"({change:+.1f}%), {now}")
            if now != polarity:
                failures.append(f"chain {chain} polarity is {now}, the reference's is {polarity}")
            if abs(change) > arguments.max_spread_pct:
                failures.append(f"chain {chain} length changed {change:+.1f}%, over {arguments.max_spread_pct:g}%")

    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    if arguments.write_reference:
        with open(arguments.write_reference, "w") as handle:
            handle.write(f"# Scan chains of {arguments.netlist}, written by tests/scan/trace_chains.py\n")
            for chain in range(arguments.chains):
                polarity = "inverting" if parities[chain] else "non-inverting"
                handle.write(f"chain {chain} length {lengths[chain]} polarity {polarity}\n")
        print(f"wrote {arguments.write_reference}")

    # Write the plusargs for the shift testbench
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as handle:
            for chain in range(arguments.chains):
                handle.write(f"+length{chain}={lengths[chain]} +invert{chain}={parities[chain]}\n")
        print(f"wrote {arguments.plusargs}")
    print("trace passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
