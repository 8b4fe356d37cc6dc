#!/usr/bin/env python3
"""Broken scan chain copies"""

import argparse
import re
import sys

import trace_chains


def statement_span(text, instance):
    """Start and end of the instance's statement in the netlist text."""
    spelled = instance + " " if instance.startswith("\\") else instance
    found = re.search(r"\s" + re.escape(spelled) + r"\s*\(", text)
    if not found:
        raise trace_chains.NetlistError(f"instance {instance} not found in the text")
    return found.start(), text.index(";", found.end())


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one scan chain broken, so that the scan checks can be seen to fail. "
                    "'swap' exchanges the SI and D nets of the chain's middle flop, which breaks the chain "
                    "itself; 'enable' ties that flop's SE low, which leaves the chain's wiring whole and "
                    "only the shift simulation can find")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--mode", choices=["swap", "enable"], required=True)
    parser.add_argument("--chain", type=int, default=4)
    parser.add_argument("--top", default="burrow_rhe")
    arguments = parser.parse_args()

    # Find the middle flop of the chain
    ports, instances, assigns = trace_chains.parse_netlist(arguments.netlist, arguments.top)
    sinks = trace_chains.build_graph(ports, instances, assigns)
    flops, _ = trace_chains.trace_chain(arguments.chain, sinks, "scan_in", "scan_out")
    victim = flops[len(flops) // 2]
    print(f"chain {arguments.chain}: breaking flop {len(flops) // 2} of {len(flops)}, {victim}")

    # Edit its connections
    with open(arguments.netlist) as handle:
        text = handle.read()
    start, end = statement_span(text, victim)
    statement = text[start:end]
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", statement))
    if arguments.mode == "swap":
        edited = statement.replace(f".SI({pins['SI']})", ".SI(@D@)").replace(f".D({pins['D']})", f".D({pins['SI']})")
        edited = edited.replace(".SI(@D@)", f".SI({pins['D']})")
        print(f"SI now {pins['D']}, D now {pins['SI']}")
    else:
        edited = statement.replace(f".SE({pins['SE']})", ".SE(1'b0)")
        print(f"SE now 1'b0 in place of {pins['SE']}")
    if edited == statement:
        print("the netlist was not changed")
        return 1

    with open(arguments.copy, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    print(f"wrote {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
