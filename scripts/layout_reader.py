"""LEF and DEF reader for the layout checks"""

import re

# Every top-level statement of a DEF file that the reader knows, with or
# without a section behind it
DEF_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS",
                "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES",
                "PROPERTYDEFINITIONS")
DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY", "COMPONENTMASKSHIFT")
COMPONENT_OPTIONS = ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "VPIN", "SUBNET", "XTALK", "PATTERN",
               "ESTCAP", "ORIGINAL", "PROPERTY", "FREQUENCY", "FIXEDBUMP", "VOLTAGE")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class LayoutError(Exception):
    pass


# Placement transforms

def place_rect(rect, size, origin, orient):
    """A rectangle of a macro, in its own frame, where the macro is placed."""
    x0, y0, x1, y1 = rect
    width, height = size
    if orient == "N":
        corners = ((x0, y0), (x1, y1))
    elif orient == "S":
        corners = ((width - x1, height - y1), (width - x0, height - y0))
    elif orient == "FN":
        corners = ((width - x1, y0), (width - x0, y1))
    elif orient == "FS":
        corners = ((x0, height - y1), (x1, height - y0))
    elif orient == "W":
        corners = ((height - y1, x0), (height - y0, x1))
    elif orient == "E":
        corners = ((y0, width - x1), (y1, width - x0))
    elif orient == "FW":
        corners = ((y0, x0), (y1, x1))
    elif orient == "FE":
        corners = ((height - y1, width - x1), (height - y0, width - x0))
    else:
        raise LayoutError(f"unknown orientation {orient}")
    (a, b), (c, d) = corners
    return (origin[0] + a, origin[1] + b, origin[0] + c, origin[1] + d)


def orient_offset(rect, orient):
    """A rectangle about a via's origin, turned as the via is placed."""
    x0, y0, x1, y1 = rect
    points = [(x0, y0), (x1, y1)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (a, b), (c, d) = (turn(*point) for point in points)
    return (min(a, c), min(b, d), max(a, c), max(b, d))


# LEF

def lef_lines(path):
    """The lines of a LEF file as lists of words, comments removed and quoted strings joined."""
    pending = None
    for line in open(path):
        if pending is not None:
            pending += " " + line.strip()
            if pending.count('"') % 2 == 0 and ";" in pending.rsplit('"', 1)[-1]:
                yield re.findall(r'"[^"]*"|[^\s;]+', pending)
                pending = None
            continue
        if '"' not in line:
            line = line.split("#", 1)[0]
        # A property's quoted value may begin on the next line
        if line.count('"') % 2 or (line.split()[:1] == ["PROPERTY"] and ";" not in line):
            pending = line.strip()
            continue
        words = re.findall(r'"[^"]*"|[^\s;]+', line)
        if words:
            yield words


class Lef:
    def __init__(self):
        self.layers = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}
        self.sites = {}

    def read(self, path):
        block = None
        name = None
        pin = None
        shapes = None
        layer = None
        for words in lef_lines(path):
            head = words[0]
            if block is None:
                if head == "LAYER":
                    name, block = words[1], "layer"
                    self.layers[name] = {"name": name}
                    self.layer_order.append(name)
                elif head == "VIA":
                    name, block, layer = words[1], "via", None
                    self.vias[name] = {}
                elif head == "MACRO":
                    name, block = words[1], "macro"
                    self.macros[name] = {"class": "", "size": None, "pins": {}, "obs": []}
                elif head == "SITE":
                    name, block = words[1], "site"
                elif head in ("VIARULE", "UNITS", "PROPERTYDEFINITIONS", "SPACING", "NONDEFAULTRULE"):
                    name, block = words[1] if head in ("VIARULE", "NONDEFAULTRULE") else head, "skip"
                continue
            if head == "END" and len(words) > 1 and words[1] == name:
                block = None
                continue
            if block == "site":
                if head == "SIZE":
                    self.sites[name] = (float(words[1]), float(words[3]))
            elif block == "layer":
                self._layer_statement(self.layers[name], words)
            elif block == "via":
                if head == "LAYER":
                    layer = words[1]
                elif head == "RECT" and layer:
                    self.vias[name].setdefault(layer, []).append(rect_values(words))
            elif block == "macro":
                macro = self.macros[name]
                if head == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif head == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif head == "PIN":
                    pin, block = words[1], "pin"
                    macro["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": []}
                    shapes = macro["pins"][pin]["shapes"]
                elif head == "OBS":
                    block, shapes = "obs", macro["obs"]
            elif block in ("pin", "obs"):
                if head == "END" and (block == "obs" or words[1:] == [pin]):
                    block = "macro"
                elif head == "DIRECTION":
                    self.macros[name]["pins"][pin]["direction"] = words[1]
                elif head == "USE":
                    self.macros[name]["pins"][pin]["use"] = words[1]
                elif head == "LAYER":
                    layer = words[1]
                elif head == "RECT":
                    shapes.append((layer, rect_values(words)))
                elif head == "POLYGON":
                    raise LayoutError(f"{path}: macro {name}: POLYGON shapes are not read")
        if block is not None:
            raise LayoutError(f"{path}: {name} has no END line")
        return self

    @staticmethod
    def _layer_statement(layer, words):
        head = words[0]
        if head == "TYPE":
            layer["type"] = words[1]
        elif head == "WIDTH":
            layer["width"] = float(words[1])
        elif head == "SPACING" and len(words) == 2:
            layer["spacing"] = float(words[1])
        elif head == "PROPERTY" and words[1] == "LEF58_SPACING":
            rule = " ".join(words[2:]).strip('"')
            found = re.search(r"SPACING\s+(\S+)\s+ENDOFLINE\s+(\S+)\s+WITHIN\s+(\S+)(?:\s+ENDTOEND\s+(\S+))?",
                              rule)
            if found:
                spacing, width, within, end_to_end = found.groups()
                layer["end_of_line"] = {"spacing": float(spacing), "width": float(width),
                                        "within": float(within),
                                        "end_to_end": float(end_to_end) if end_to_end else float(spacing)}
        elif head == "PROPERTY" and words[1] == "LEF58_CORNERSPACING":
            found = re.search(r"CONVEXCORNER.*?SPACING\s+(\S+)", " ".join(words[2:]))
            if found:
                layer["corner_spacing"] = float(found.group(1))

    def macro(self, master):
        if master not in self.macros:
            raise LayoutError(f"no LEF macro for {master}")
        return self.macros[master]


def rect_values(words):
    values = words[3:7] if words[1] == "MASK" else words[1:5]
    return tuple(float(value) for value in values)


def read_lefs(paths):
    lef = Lef()
    for path in paths:
        try:
            lef.read(path)
        except (OSError, ValueError, IndexError) as error:
            raise LayoutError(f"cannot read {path}: {error}")
    return lef


# DEF

def def_statements(text):
    """A section's statements, split at semicolons, as lists of words."""
    for chunk in text.split(";"):
        words = chunk.split()
        if words:
            yield words


def corner_values(words, index):
    """Read '( x0 y0 ) ( x1 y1 )' at words[index] as a rectangle."""
    if words[index] != "(" or words[index + 3] != ")" or words[index + 4] != "(" or words[index + 7] != ")":
        raise LayoutError(f"expected a rectangle at '{' '.join(words[index:index + 8])}'")
    x0, y0, x1, y1 = (int(words[index + offset]) for offset in (1, 2, 5, 6))
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def layer_rect(words, index):
    """Read '+ RECT layer [+ MASK n] ( x0 y0 ) ( x1 y1 )' at words[index]; return the layer, the
    rectangle and the index past it."""
    layer = words[index + 2]
    start = index + 3
    if words[start] == "+" and words[start + 1] == "MASK":
        start += 3
    return layer, corner_values(words, start), start + 8


def parse_point(words, index, last):
    """Read '( x y [ext] )' at words[index]; '*' repeats the last value."""
    if words[index] != "(":
        raise LayoutError(f"expected a point at '{' '.join(words[index:index + 4])}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3):
        raise LayoutError(f"bad point '{' '.join(words[index:end + 1])}'")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = int(values[2]) if len(values) == 3 else None
    return (x, y), extension, end + 1


class Def:
    def __init__(self, path, lef=None, layers=()):
        """Read a DEF file. Given the LEF, keep the shapes of its wiring on the named layers."""
        self.path = path
        self.lef = lef
        self.wiring = lef is not None
        self.keep = set(layers)
        self.units = None
        self.design = None
        self.die = None
        self.rows = []
        self.tracks = []
        self.sections = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_use = {}
        self.blockages = []
        self.via_shapes = {}
        self.ndr_widths = {}
        self.shapes = []
        self.wired_nets = 0
        try:
            text = open(path).read()
        except (OSError, UnicodeDecodeError) as error:
            raise LayoutError(f"cannot read {path}: {error}")
        self._read(text)

    def _read(self, text):
        lines = text.splitlines()
        index = 0
        ended = False
        while index < len(lines):
            line = lines[index].strip()
            index += 1
            if not line or line.startswith("#"):
                continue
            words = line.split()
            head = words[0]
            if head == "END" and words[1:] == ["DESIGN"]:
                ended = True
                break
            if head in DEF_SECTIONS:
                count = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                start = index
                while index < len(lines) and lines[index].strip() != f"END {head}":
                    index += 1
                if index == len(lines):
                    raise LayoutError(f"{self.path}: section {head} has no END line")
                self.sections[head] = (count, "\n".join(lines[start:index]), start + 1)
                index += 1
                continue
            if head in DEF_STATEMENTS:
                if not line.endswith(";"):
                    raise LayoutError(f"{self.path} line {index}: statement not understood: {line[:80]}")
                self._statement(head, words[1:-1], index)
                continue
            raise LayoutError(f"{self.path} line {index}: statement not understood: {line[:80]}")
        if not ended:
            raise LayoutError(f"{self.path}: no END DESIGN line, the file is cut short")
        for name, value in (("UNITS", self.units), ("DIEAREA", self.die), ("DESIGN", self.design)):
            if value is None:
                raise LayoutError(f"{self.path}: no {name} statement")
        if not self.rows:
            raise LayoutError(f"{self.path}: no ROW statements")
        for name in ("COMPONENTS", "PINS", "NETS"):
            if name not in self.sections:
                raise LayoutError(f"{self.path}: no {name} section")
        if "VIAS" in self.sections:
            self._vias()
        if "NONDEFAULTRULES" in self.sections:
            self._rules()
        if self.wiring:
            self.use_technology(self.lef)
        self._components()
        self._pins()
        if "BLOCKAGES" in self.sections:
            self._blockages()
        self._nets()
        strangers = {inst for connections in self.nets.values() for inst, _ in connections
                     if inst != "PIN" and inst not in self.components}
        if strangers:
            raise LayoutError(f"{self.path}: nets name {len(strangers)} instances that are not components, "
                              f"such as {sorted(strangers)[0]}")
        if self.wiring:
            if "SPECIALNETS" not in self.sections:
                raise LayoutError(f"{self.path}: no SPECIALNETS section")
            self._special_nets()

    def _statement(self, head, words, number):
        try:
            if head == "UNITS":
                self.units = int(words[2])
            elif head == "DESIGN":
                self.design = words[0]
            elif head == "DIEAREA":
                values = [int(word) for word in words if word not in ("(", ")")]
                self.die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif head == "ROW":
                name, site, x, y, orient = words[:5]
                count_x, count_y, step_x, step_y = 1, 1, 0, 0
                if len(words) > 5:
                    if words[5] != "DO" or words[7] != "BY":
                        raise ValueError
                    count_x, count_y = int(words[6]), int(words[8])
                    if len(words) > 9:
                        if words[9] != "STEP":
                            raise ValueError
                        step_x, step_y = int(words[10]), int(words[11])
                self.rows.append({"name": name, "site": site, "x": int(x), "y": int(y), "orient": orient,
                                  "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y})
            elif head == "TRACKS":
                axis, start, _, count, _, step, _, *layers = words
                for layer in layers:
                    self.tracks.append((axis, int(start), int(count), int(step), layer))
        except (ValueError, IndexError):
            raise LayoutError(f"{self.path} line {number}: {head} statement not understood")

    def _section(self, name):
        count, text, line = self.sections[name]
        statements = list(def_statements(text))
        for words in statements:
            if words[0] != "-":
                raise LayoutError(f"{self.path}: {name} section near line {line}: not understood: "
                                  f"{' '.join(words[:8])}")
        if count is not None and count != len(statements):
            raise LayoutError(f"{self.path}: {name} declares {count} entries and holds {len(statements)}")
        return statements

    def _vias(self):
        for words in self._section("VIAS"):
            name = words[1]
            shapes = {}
            options = {}
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise LayoutError(f"{self.path}: via {name}: not understood at '{words[index]}'")
                key = words[index + 1]
                if key == "RECT":
                    layer, values, index = layer_rect(words, index)
                    shapes.setdefault(layer, []).append(values)
                elif key == "VIARULE":
                    options[key] = words[index + 2]
                    index += 3
                elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                    options[key] = (int(words[index + 2]), int(words[index + 3]))
                    index += 4
                elif key == "OFFSET":
                    options[key] = tuple(int(word) for word in words[index + 2:index + 6])
                    index += 6
                elif key == "ENCLOSURE":
                    options[key] = tuple(int(word) for word in words[index + 2:index + 6])
                    index += 6
                elif key == "LAYERS":
                    options[key] = tuple(words[index + 2:index + 5])
                    index += 5
                else:
                    raise LayoutError(f"{self.path}: via {name}: option {key} is not read")
            if "VIARULE" in options:
                shapes = generated_via(name, options)
            self.via_shapes[name] = shapes

    def _rules(self):
        count, text, _ = self.sections["NONDEFAULTRULES"]
        for words in def_statements(text):
            name = words[1]
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3])
            self.ndr_widths[name] = widths

    def _components(self):
        for words in self._section("COMPONENTS"):
            if len(words) < 3:
                raise LayoutError(f"{self.path}: component statement not understood: {' '.join(words)}")
            name, master = words[1], words[2]
            place = None
            index = 3
            while index < len(words):
                if words[index] != "+":
                    raise LayoutError(f"{self.path}: component {name}: not understood at '{words[index]}'")
                key = words[index + 1]
                if key in ("PLACED", "FIXED", "FIRM", "COVER"):
                    if words[index + 2] != "(" or words[index + 5] != ")" or words[index + 6] not in ORIENTS:
                        raise LayoutError(f"{self.path}: component {name}: placement not understood")
                    place = (int(words[index + 3]), int(words[index + 4]), words[index + 6], key)
                    index += 7
                elif key == "UNPLACED":
                    index += 2
                elif key in COMPONENT_OPTIONS:
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise LayoutError(f"{self.path}: component {name}: option {key} is not read")
            self.components[name] = (master, place)

    def _pins(self):
        for words in self._section("PINS"):
            name = words[1]
            entry = {"net": None, "direction": None, "use": None, "shapes": [], "places": []}
            ports = []
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise LayoutError(f"{self.path}: pin {name}: not understood at '{words[index]}'")
                key = words[index + 1]
                if key in ("NET", "DIRECTION", "USE"):
                    entry[key.lower()] = words[index + 2]
                    index += 3
                elif key in ("SPECIAL", "PORT"):
                    if key == "PORT" or not ports:
                        ports.append({"shapes": [], "place": None})
                    index += 2
                elif key == "LAYER":
                    if not ports:
                        ports.append({"shapes": [], "place": None})
                    layer = words[index + 2]
                    start = index + 3
                    while words[start] != "(":
                        start += 2
                    values = corner_values(words, start)
                    ports[-1]["shapes"].append((layer, values))
                    index = start + 8
                elif key in ("PLACED", "FIXED", "COVER"):
                    if not ports:
                        ports.append({"shapes": [], "place": None})
                    ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                    index += 7
                elif key.startswith("ANTENNA") or key in ("NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"):
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise LayoutError(f"{self.path}: pin {name}: option {key} is not read")
            for port in ports:
                if port["place"] is None:
                    continue
                x, y, orient = port["place"]
                for layer, (x0, y0, x1, y1) in port["shapes"]:
                    box = orient_offset((x0, y0, x1, y1), orient)
                    entry["shapes"].append((layer, (x + box[0], y + box[1], x + box[2], y + box[3])))
                entry["places"].append((x, y))
            self.pins[name] = entry

    def _blockages(self):
        for words in self._section("BLOCKAGES"):
            if words[1] != "LAYER":
                continue
            layer = words[2]
            index = 3
            while index < len(words):
                if words[index] == "RECT":
                    values = corner_values(words, index + 1)
                    self.blockages.append((layer, values))
                    index += 9
                elif words[index] == "POLYGON":
                    raise LayoutError(f"{self.path}: blockage polygons are not read")
                else:
                    index += 1

    def _nets(self):
        for words in self._section("NETS"):
            name = words[1]
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                if words[index + 3] == ")":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                elif words[index + 3] == "+" and words[index + 4] == "SYNTHESIZED" and words[index + 5] == ")":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 6
                else:
                    raise LayoutError(f"{self.path}: net {name}: connection not understood")
            if index < len(words) and words[index] == "MUSTJOIN":
                raise LayoutError(f"{self.path}: net {name}: MUSTJOIN is not read")
            rule = None
            while index < len(words):
                if words[index] != "+":
                    raise LayoutError(f"{self.path}: net {name}: not understood at '{words[index]}'")
                key = words[index + 1]
                if key in WIRING:
                    index += 2
                    start = index
                    while index < len(words) and not (words[index] == "+" and words[index + 1] in NET_OPTIONS + WIRING):
                        index += 1
                    if self.wiring:
                        self._regular_wiring(name, words[start:index], rule)
                        self.wired_nets += 1
                elif key in NET_OPTIONS:
                    if key == "USE":
                        self.net_use[name] = words[index + 2]
                    elif key == "NONDEFAULTRULE":
                        rule = words[index + 2]
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise LayoutError(f"{self.path}: net {name}: option {key} is not read")
            self.nets[name] = connections

    def _add_via(self, net, name, orient, point):
        if name not in self.via_shapes:
            raise LayoutError(f"{self.path}: net {net}: via {name} has no definition")
        for layer, rects in self.via_shapes[name].items():
            if layer in self.keep:
                for rect in rects:
                    box = orient_offset(rect, orient)
                    self.shapes.append((layer, net, (point[0] + box[0], point[1] + box[1],
                                                     point[0] + box[2], point[1] + box[3])))

    def _place_via(self, net, words, index, last):
        """Add the via named at words[index], turned as given; return the index past it."""
        name = words[index]
        orient = "N"
        if index + 1 < len(words) and words[index + 1] in ORIENTS:
            orient = words[index + 1]
            index += 1
        if last is None:
            raise LayoutError(f"{self.path}: net {net}: via {name} without a point")
        self._add_via(net, name, orient, last)
        return index + 1

    def _add_segment(self, net, layer, first, second, width, extensions):
        if layer not in self.keep:
            return
        half = width // 2 if width % 2 == 0 else width / 2
        start = half if extensions[0] is None else extensions[0]
        end = half if extensions[1] is None else extensions[1]
        (x0, y0), (x1, y1) = first, second
        if x0 != x1 and y0 != y1:
            raise LayoutError(f"{self.path}: net {net}: diagonal wire on {layer}")
        if x0 == x1:
            low, high = (start, end) if y0 <= y1 else (end, start)
            box = (x0 - half, min(y0, y1) - low, x0 + half, max(y0, y1) + high)
        else:
            low, high = (start, end) if x0 <= x1 else (end, start)
            box = (min(x0, x1) - low, y0 - half, max(x0, x1) + high, y0 + half)
        self.shapes.append((layer, net, box))

    def _regular_wiring(self, net, words, rule):
        """Shapes of a net's routing: paths of points, vias and patches, each begun by its layer."""
        paths = []
        current = []
        for word in words:
            if word == "NEW":
                paths.append(current)
                current = []
            else:
                current.append(word)
        paths.append(current)
        for path in paths:
            if not path:
                raise LayoutError(f"{self.path}: net {net}: empty wiring path")
            layer = path[0]
            index = 1
            width = self.layer_width(layer, rule)
            while index < len(path) and path[index] in ("TAPER", "TAPERRULE", "STYLE"):
                if path[index] == "TAPER":
                    width = self.layer_width(layer, None)
                    index += 1
                else:
                    index += 2
            last = None
            last_extension = None
            while index < len(path):
                word = path[index]
                if word == "(":
                    point, extension, index = parse_point(path, index, last or (0, 0))
                    if last is not None:
                        self._add_segment(net, layer, last, point, width, (last_extension, extension))
                    last, last_extension = point, extension
                elif word == "RECT":
                    values = [int(value) for value in path[index + 1:index + 7] if value not in ("(", ")")]
                    if last is None or len(values) != 4:
                        raise LayoutError(f"{self.path}: net {net}: patch not understood")
                    if layer in self.keep:
                        self.shapes.append((layer, net, (last[0] + values[0], last[1] + values[1],
                                                         last[0] + values[2], last[1] + values[3])))
                    index += 7
                elif word == "MASK":
                    index += 2
                elif word == "VIRTUAL":
                    last, _, index = parse_point(path, index + 1, last or (0, 0))
                    last_extension = None
                elif word in self.via_shapes:
                    index = self._place_via(net, path, index, last)
                    layer = self.via_other_layer(word, layer)
                    width = self.layer_width(layer, rule)
                else:
                    raise LayoutError(f"{self.path}: net {net}: wiring not understood at '{word}'")

    def _special_nets(self):
        for words in self._section("SPECIALNETS"):
            name = words[1]
            index = 2
            while index < len(words) and words[index] == "(":
                index = words.index(")", index) + 1
            while index < len(words):
                if words[index] != "+":
                    raise LayoutError(f"{self.path}: special net {name}: not understood at '{words[index]}'")
                key = words[index + 1]
                if key in WIRING:
                    index += 2
                    if key == "SHIELD":
                        index += 1
                    index = self._special_wiring(name, words, index)
                elif key == "RECT":
                    layer, values, index = layer_rect(words, index)
                    if layer in self.keep:
                        self.shapes.append((layer, name, values))
                elif key == "POLYGON":
                    raise LayoutError(f"{self.path}: special net {name}: polygons are not read")
                elif key in NET_OPTIONS or key in ("FIXEDBUMP",):
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise LayoutError(f"{self.path}: special net {name}: option {key} is not read")

    def _special_wiring(self, net, words, index):
        """Read special paths from words[index]; return where the wiring ends."""
        while True:
            layer, width = words[index], int(words[index + 1])
            index += 2
            while index < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
            last = None
            while index < len(words) and words[index] not in ("NEW", "+"):
                word = words[index]
                if word == "(":
                    point, extension, index = parse_point(words, index, last or (0, 0))
                    if last is not None:
                        # Special wires are taken to reach half their width past each end
                        self._add_segment(net, layer, last, point, width, (None, None))
                    last = point
                elif word == "MASK":
                    index += 2
                elif word in self.via_shapes:
                    index = self._place_via(net, words, index, last)
                else:
                    raise LayoutError(f"{self.path}: special net {net}: wiring not understood at '{word}'")
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    # Layers and vias of the technology

    def use_technology(self, lef):
        """Take the vias of the technology LEF, in database units, beside the DEF's own."""
        self.layer_widths = {name: round(layer["width"] * self.units)
                             for name, layer in lef.layers.items()
                             if "width" in layer and layer.get("type") == "ROUTING"}
        self.layer_order = lef.layer_order
        for name, shapes in lef.vias.items():
            if name not in self.via_shapes:
                self.via_shapes[name] = {layer: [tuple(round(value * self.units) for value in rect)
                                                 for rect in rects] for layer, rects in shapes.items()}

    def layer_width(self, layer, rule):
        if rule and layer in self.ndr_widths.get(rule, {}):
            return self.ndr_widths[rule][layer]
        if layer not in self.layer_widths:
            raise LayoutError(f"{self.path}: layer {layer} has no width in the LEF")
        return self.layer_widths[layer]

    def via_other_layer(self, via, layer):
        metals = [name for name in self.via_shapes[via] if name in self.layer_widths]
        others = [name for name in metals if name != layer]
        if len(others) != 1:
            raise LayoutError(f"{self.path}: via {via} does not join {layer} to one other layer")
        return others[0]


def generated_via(name, options):
    """Shapes of a via made by a VIARULE: a cut array inside its two enclosures."""
    try:
        bottom, cut, top = options["LAYERS"]
        cut_x, cut_y = options["CUTSIZE"]
        space_x, space_y = options["CUTSPACING"]
        bottom_x, bottom_y, top_x, top_y = options["ENCLOSURE"]
    except KeyError as error:
        raise LayoutError(f"generated via {name} has no {error}")
    rows, columns = options.get("ROWCOL", (1, 1))
    origin_x, origin_y = options.get("ORIGIN", (0, 0))
    offset = options.get("OFFSET", (0, 0, 0, 0))
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = origin_x - width // 2, origin_y - height // 2
    # Keep a cut array as its outline, which can only add to what blocks a point
    array = (left, low, left + width, low + height)
    cuts = [array]
    return {
        bottom: [(array[0] - bottom_x + offset[0], array[1] - bottom_y + offset[1],
                  array[2] + bottom_x + offset[0], array[3] + bottom_y + offset[1])],
        cut: cuts,
        top: [(array[0] - top_x + offset[2], array[1] - top_y + offset[3],
               array[2] + top_x + offset[2], array[3] + top_y + offset[3])],
    }


def pin_nets(design):
    """The net on each instance pin, and on each port as ('PIN', name)."""
    nets = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            nets[(inst, pin)] = net
    return nets
