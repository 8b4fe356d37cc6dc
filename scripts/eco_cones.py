#!/usr/bin/env python3
"""Functional patch of an ECO, from the resynthesised netlist onto the routed one.

Registers that the resynthesised netlist has and the routed netlist lacks are
the changed registers, and output ports that the routed netlist ties to a
constant while the resynthesised one drives them are the changed outputs.
Their fan-in cones are traced back to registers, input ports and macro
outputs, which map onto the routed netlist by register and port name, and the
gates of the cones are written out as a Tcl patch for the layout tool.
"""

import argparse
import re
import sys

FLOP_PATTERN = re.compile(r"^(DFFHQNx\d|SDFHx\d)_ASAP7_75t_\w+$")
TIE_PATTERN = re.compile(r"^TIE(LO|HI)x\d_ASAP7_75t_\w+$")
BUFFER_PATTERN = re.compile(r"^BUFx\d+\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


class Netlist:
    """Flat structural Verilog: cells with pin-to-net maps, and the ports."""

    def __init__(self, path):
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.macros = set()
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for statement in self._statements(text):
            self._read(statement)
        self.drivers = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.is_output(master, pin):
                    if net in self.drivers:
                        sys.exit(f"eco_cones: net {net} has two drivers in {path}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def _statements(text):
        statement = []
        for token in re.finditer(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[();,.:\[\]]|\S", text):
            word = token.group(0)
            statement.append(word)
            if word == ";":
                yield statement
                statement = []

    @staticmethod
    def _name(word):
        return word[1:] if word.startswith("\\") else word

    def _read(self, words):
        head = words[0]
        if head in ("module", "endmodule"):
            return
        if head in ("input", "output", "inout", "wire"):
            names = self._declared(words[1:])
            if head == "input":
                self.inputs.update(names)
            elif head == "output":
                self.outputs.update(names)
            return
        if head == "assign":
            sys.exit("eco_cones: assign statements are not expected in a flat netlist")
        master = head
        name = self._name(words[1])
        pins = {}
        position = words.index("(")
        body = words[position + 1:-2]
        index = 0
        while index < len(body):
            if body[index] == ".":
                pin = body[index + 1]
                close = body.index(")", index)
                inside = body[index + 3:close]
                if inside and inside[0] == "{":
                    items = self._concatenation(inside)
                    for bit, net in enumerate(reversed(items)):
                        pins[f"{pin}[{bit}]"] = net
                else:
                    pins[pin] = self._net(inside)
                index = close + 1
            else:
                index += 1
        self.cells[name] = (master, pins)

    def _concatenation(self, words):
        items, current = [], []
        for word in words[1:-1]:
            if word == ",":
                items.append(self._net(current))
                current = []
            else:
                current.append(word)
        items.append(self._net(current))
        return items

    def _declared(self, words):
        words = [word for word in words if word not in (",", ";")]
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            base = [self._name(word) for word in words[5:]]
            return {f"{item}[{bit}]" for item in base for bit in range(min(high, low), max(high, low) + 1)}
        return {self._name(word) for word in words}

    def _net(self, words):
        if not words:
            return None
        if len(words) == 1:
            word = words[0]
            if re.match(r"^\d+'[bh]", word):
                return word
            return self._name(word)
        if len(words) == 4 and words[1] == "[":
            return f"{self._name(words[0])}[{words[2]}]"
        sys.exit(f"eco_cones: unexpected connection {' '.join(words)}")

    def is_output(self, master, pin):
        if master.startswith("fakeregfile"):
            self.macros.add(master)
            return pin.startswith("rdata_out")
        return pin in OUTPUT_PINS

    def is_flop(self, name):
        return bool(FLOP_PATTERN.match(self.cells[name][0]))


def database_name(name):
    """Instance name as the layout database holds it, brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed release")
    parser.add_argument("--synth", required=True, help="resynthesised netlist of the patched RTL")
    parser.add_argument("--prefix", default="eco_", help="prefix of new gate and net names")
    parser.add_argument("--tcl", required=True, help="Tcl patch to write")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    routed = Netlist(args.routed)
    synth = Netlist(args.synth)
    print(f"routed netlist: {len(routed.cells)} cells; resynthesised netlist: {len(synth.cells)} cells")

    # Changed registers and outputs
    synth_flops = {name for name in synth.cells if synth.is_flop(name)}
    routed_flops = {name for name in routed.cells if routed.is_flop(name)}
    new_flops = sorted(synth_flops - routed_flops)
    lost_flops = sorted(routed_flops - synth_flops)
    if lost_flops:
        sys.exit(f"eco_cones: registers of the routed netlist missing after resynthesis: {lost_flops[:10]}")
    tied_outputs = {}
    for port in sorted(routed.outputs):
        driver = routed.drivers.get(port)
        if driver and TIE_PATTERN.match(routed.cells[driver[0]][0]):
            tied_outputs[port] = driver[0]
    changed_outputs = []
    for port, tie in tied_outputs.items():
        driver = synth.drivers.get(port)
        if driver is None:
            sys.exit(f"eco_cones: output {port} has no driver after resynthesis")
        if not TIE_PATTERN.match(synth.cells[driver[0]][0]):
            changed_outputs.append(port)
    print(f"changed registers: {len(new_flops)}; changed outputs: {', '.join(changed_outputs) or 'none'}")
    if not new_flops and not changed_outputs:
        sys.exit("eco_cones: nothing changed")

    # Input ports as the routed logic sees them, behind their input buffers
    buffered_inputs = {}
    for port in routed.inputs:
        for cell, pin in routed.loads.get(port, []):
            master, pins = routed.cells[cell]
            if BUFFER_PATTERN.match(master) and pin == "A":
                buffered_inputs[port] = pins["Y"]
        buffered_inputs.setdefault(port, port)

    # Trace the cones back to their boundary
    cone = []
    seen = set()
    boundary = {}
    pending = [synth.cells[flop][1]["D"] for flop in new_flops] + changed_outputs

    def new_net(net):
        return args.prefix + re.sub(r"\W", "_", net).strip("_")

    while pending:
        net = pending.pop()
        if net in boundary or net in seen:
            continue
        if re.match(r"^\d+'[bh]", net):
            sys.exit(f"eco_cones: constant {net} feeds a cone; tie it in the RTL")
        if net in synth.inputs:
            boundary[net] = buffered_inputs[net]
            continue
        driver = synth.drivers.get(net)
        if driver is None:
            sys.exit(f"eco_cones: net {net} has no driver in the resynthesised netlist")
        cell, pin = driver
        master, pins = synth.cells[cell]
        if cell in new_flops:
            boundary[net] = new_net(net)
            continue
        if synth.is_flop(cell) or master.startswith("fakeregfile"):
            if cell not in routed.cells:
                sys.exit(f"eco_cones: {cell} is not in the routed netlist")
            routed_net = routed.cells[cell][1].get(pin)
            if routed_net is None:
                sys.exit(f"eco_cones: {cell}/{pin} is open in the routed netlist")
            ported = routed_net in routed.inputs or routed_net in routed.outputs
            boundary[net] = routed_net if ported else database_name(routed_net)
            continue
        seen.add(net)
        cone.append(cell)
        for input_pin, input_net in pins.items():
            if input_net is not None and not synth.is_output(master, input_pin):
                pending.append(input_net)

    # Net of the patched layout for each net of the resynthesised one
    def patched_net(net):
        if net in boundary:
            return boundary[net]
        return new_net(net)

    # Write the patch
    cells = []
    connections = []
    for cell in sorted(cone):
        master, pins = synth.cells[cell]
        name = new_net(cell)
        cells.append((name, master))
        for pin, net in sorted(pins.items()):
            if net is not None:
                connections.append((name, pin, patched_net(net)))
    flops = []
    for flop in new_flops:
        master, pins = synth.cells[flop]
        match = re.match(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$", master)
        if not match:
            sys.exit(f"eco_cones: {flop} is a {master}, which has no scan twin here")
        name = database_name(flop)
        cells.append((name, f"SDFHx{match.group(1)}_{match.group(2)}"))
        flops.append(name)
        connections.append((name, "D", patched_net(pins["D"])))
        connections.append((name, "QN", new_net(pins["QN"])))
    outputs = [(port, patched_net(port), tied_outputs[port]) for port in changed_outputs]
    new_nets = sorted({net for _, _, net in connections if net.startswith(args.prefix)})
    touched = sorted({net for _, _, net in connections if not net.startswith(args.prefix)})

    with open(args.tcl, "w") as handle:
        handle.write("# ECO patch, generated by scripts/eco_cones.py from the resynthesised netlist\n")
        handle.write("set eco_cells {\n" + "".join(f"  {{{tcl_word(n)} {m}}}\n" for n, m in cells) + "}\n")
        handle.write("set eco_flops {\n" + "".join(f"  {tcl_word(n)}\n" for n in flops) + "}\n")
        handle.write("set eco_nets {\n" + "".join(f"  {tcl_word(n)}\n" for n in new_nets) + "}\n")
        handle.write("set eco_connections {\n"
                     + "".join(f"  {{{tcl_word(c)} {p} {tcl_word(n)}}}\n" for c, p, n in connections) + "}\n")
        handle.write("set eco_outputs {\n"
                     + "".join(f"  {{{tcl_word(p)} {tcl_word(n)} {tcl_word(t)}}}\n" for p, n, t in outputs) + "}\n")

    masters = {}
    for _, master in cells:
        masters[master] = masters.get(master, 0) + 1
    with open(args.report, "w") as handle:
        handle.write(f"changed registers ({len(new_flops)}): {' '.join(new_flops)}\n")
        handle.write(f"changed outputs ({len(outputs)}): "
                     + " ".join(f"{p} (tie {t})" for p, _, t in outputs) + "\n")
        handle.write(f"cells added from the cones: {len(cone)} gates and {len(flops)} flops\n")
        handle.write(f"new nets: {len(new_nets)}\n")
        handle.write(f"routed nets that gain loads ({len(touched)}): {' '.join(touched)}\n")
        handle.write("masters: " + ", ".join(f"{m} {c}" for m, c in sorted(masters.items())) + "\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
