#!/usr/bin/env python3
import argparse
import bisect
import collections
import filecmp
import gzip
import os
import re
import sys

ARC_TOLERANCE = 5.0
CAPACITANCE_TOLERANCE = 0.01
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SHOWN_FAILURES = 40


class Part:
    def __init__(self, name):
        self.name = name
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        if self.failures <= SHOWN_FAILURES:
            print("fail: " + message)
        elif self.failures == SHOWN_FAILURES + 1:
            print("note: further failures are counted, not shown")

    def note(self, message):
        print("note: " + message)

    def end(self, figure):
        if self.failures > SHOWN_FAILURES:
            figure += ", %d failures" % self.failures
        verdict = "PASS" if self.failures == 0 else "FAIL"
        print("PART views %s %s %s" % (self.name, verdict, figure))
        return 0 if self.failures == 0 else 1


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", encoding="utf-8", errors="replace") as handle:
        return handle.read()


def microns(text):
    return float(text)


# lef

LEF_TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')


def read_lef(path):
    tokens = LEF_TOKEN.findall(re.sub(r"#[^\n]*", "", read_text(path)))
    macros = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        token = tokens[position]
        if token == "MACRO":
            name = tokens[position + 1]
            position += 2
            macro = {"name": name, "foreign": None, "origin": None, "size": None, "pins": {}}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                word = tokens[position]
                if word == "PIN":
                    pin, position = read_lef_pin(tokens, position)
                    macro["pins"][pin["name"]] = pin
                elif word == "OBS":
                    while tokens[position] != "END":
                        position += 1
                    position += 1
                else:
                    fields = statement()
                    if fields[0] == "FOREIGN":
                        macro["foreign"] = (fields[1], tuple(map(microns, fields[2:4])) if len(fields) > 2 else (0.0, 0.0))
                    elif fields[0] == "ORIGIN":
                        macro["origin"] = tuple(map(microns, fields[1:3]))
                    elif fields[0] == "SIZE":
                        macro["size"] = (microns(fields[1]), microns(fields[3]))
            position += 2
            macros[name] = macro
        else:
            position += 1
    return macros


def read_lef_pin(tokens, position):
    name = tokens[position + 1]
    position += 2
    pin = {"name": name, "direction": "", "use": "SIGNAL", "shapes": [], "unread": []}
    while not (tokens[position] == "END" and tokens[position + 1] == name):
        word = tokens[position]
        if word == "PORT":
            position += 1
            layer = None
            while tokens[position] != "END":
                fields = []
                while tokens[position] != ";":
                    fields.append(tokens[position])
                    position += 1
                position += 1
                if fields[0] == "LAYER":
                    layer = fields[1]
                elif fields[0] == "RECT":
                    numbers = [field for field in fields[1:] if field != "MASK"]
                    if fields[1] == "MASK":
                        numbers = numbers[1:]
                    x1, y1, x2, y2 = map(microns, numbers[:4])
                    pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                elif fields[0] != "CLASS":
                    pin["unread"].append(fields[0])
            position += 1
        else:
            fields = []
            while tokens[position] != ";":
                fields.append(tokens[position])
                position += 1
            position += 1
            if fields[0] == "DIRECTION":
                pin["direction"] = fields[1]
            elif fields[0] == "USE":
                pin["use"] = fields[1]
    return pin, position + 2


# def

DEF_TOKEN = re.compile(r"\(|\)|;|[^\s();]+")


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def orient_point(orientation, x, y):
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x), "FN": (-x, y), "FS": (x, -y)}
    if orientation not in turns:
        raise ValueError("pin orientation %s is not handled" % orientation)
    return turns[orientation]


def read_def(path):
    text = read_text(path)
    head = text[:text.find("\nCOMPONENTS")] if "\nCOMPONENTS" in text else text[:200000]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", head, re.M)
    design = re.search(r"^DESIGN (\S+)\s*;", head, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", head, re.M)
    if not (units and design and die):
        raise ValueError("%s has no UNITS, DESIGN or DIEAREA line" % path)
    scale = float(units.group(1))
    corners = [tuple(int(value) for value in point.split()) for point in re.findall(r"\(([^)]*)\)", die.group(1))]
    if len(corners) != 2:
        raise ValueError("DIEAREA of %s is a polygon" % path)
    die_box = tuple(value / scale for value in (min(corners[0][0], corners[1][0]), min(corners[0][1], corners[1][1]),
                                                max(corners[0][0], corners[1][0]), max(corners[0][1], corners[1][1])))
    pins_text = def_section(text, "PINS")
    special_text = def_section(text, "SPECIALNETS")
    if pins_text is None:
        raise ValueError("%s has no PINS section" % path)
    pins = read_def_pins(pins_text, scale)
    straps = read_def_special(special_text or "", scale)
    return {"design": design.group(1), "scale": scale, "die": die_box, "pins": pins, "straps": straps}


def read_def_pins(text, scale):
    pins = {}
    for entry in text.split(";"):
        tokens = DEF_TOKEN.findall(entry)
        if not tokens or tokens[0] != "-":
            continue
        pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "shapes": [], "unread": []}
        ports = [[[], None]]
        position = 2
        while position < len(tokens):
            if tokens[position] != "+":
                position += 1
                continue
            word = tokens[position + 1]
            if word == "PORT":
                if ports[-1][0] or ports[-1][1]:
                    ports.append([[], None])
                position += 2
            elif word == "LAYER":
                layer = tokens[position + 2]
                position += 3
                while tokens[position] != "(":
                    position += 1
                x1, y1 = int(tokens[position + 1]), int(tokens[position + 2])
                x2, y2 = int(tokens[position + 5]), int(tokens[position + 6])
                ports[-1][0].append((layer, x1, y1, x2, y2))
                position += 8
            elif word in ("FIXED", "PLACED", "COVER"):
                ports[-1][1] = (int(tokens[position + 3]), int(tokens[position + 4]), tokens[position + 6])
                position += 7
            elif word == "DIRECTION":
                pin["direction"] = tokens[position + 2]
                position += 3
            elif word == "USE":
                pin["use"] = tokens[position + 2]
                position += 3
            elif word == "SPECIAL":
                pin["special"] = True
                position += 2
            elif word in ("POLYGON", "VIA"):
                pin["unread"].append(word)
                position += 2
            else:
                position += 2
        for shapes, place in ports:
            if shapes and place is None:
                pin["unread"].append("unplaced port")
                continue
            for layer, x1, y1, x2, y2 in shapes:
                ax, ay = orient_point(place[2], x1, y1)
                bx, by = orient_point(place[2], x2, y2)
                pin["shapes"].append((layer, (min(ax, bx) + place[0]) / scale, (min(ay, by) + place[1]) / scale,
                                      (max(ax, bx) + place[0]) / scale, (max(ay, by) + place[1]) / scale))
        pins[pin["name"]] = pin
    return pins


# special wires of each net as rectangles, which end flush with their points
def read_def_special(text, scale):
    straps = collections.defaultdict(list)
    for entry in text.split(";"):
        tokens = DEF_TOKEN.findall(entry)
        if not tokens or tokens[0] != "-":
            continue
        net = tokens[1]
        position = 2
        layer = None
        width = 0
        points = []

        def flush():
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                half = width / 2
                if ax == bx:
                    box = (ax - half, min(ay, by), ax + half, max(ay, by))
                elif ay == by:
                    box = (min(ax, bx), ay - half, max(ax, bx), ay + half)
                else:
                    continue
                straps[net].append((layer,) + tuple(value / scale for value in box))

        while position < len(tokens):
            token = tokens[position]
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 2 < len(tokens):
                flush()
                points = []
                if token == "SHIELD":
                    position += 1
                layer = tokens[position + 1]
                try:
                    width = int(tokens[position + 2])
                except ValueError:
                    width = 0
                position += 3
            elif token == "(" and layer is None:
                while tokens[position] != ")":
                    position += 1
                position += 1
            elif token == "(":
                x, y = tokens[position + 1], tokens[position + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                position += 3
                while tokens[position] != ")":
                    position += 1
                position += 1
            else:
                position += 1
        flush()
    return straps


def rounded(shape, scale):
    return (shape[0],) + tuple(int(round(value * scale)) for value in shape[1:])


def side(shape, die):
    layer, x1, y1, x2, y2 = shape
    sides = []
    for name, hit in (("west", abs(x1 - die[0]) < 1e-6), ("east", abs(x2 - die[2]) < 1e-6),
                      ("south", abs(y1 - die[1]) < 1e-6), ("north", abs(y2 - die[3]) < 1e-6)):
        if hit:
            sides.append(name)
    return "/".join(sides) or "inside"


def shape_text(shape, die):
    return "%s (%g %g %g %g) %s" % (shape + (side(shape, die),))


def check_lef(arguments):
    part = Part("lef")
    layout = read_def(arguments.def_file)
    macros = read_lef(arguments.lef)
    scale = layout["scale"]
    die = layout["die"]
    if len(macros) != 1:
        part.fail("the LEF holds %d macros, one expected" % len(macros))
    if layout["design"] not in macros:
        part.fail("the LEF has no macro %s" % layout["design"])
        return part.end("no macro")
    macro = macros[layout["design"]]

    # outline and origin
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None or any(abs(a - b) > 0.5 / scale for a, b in zip(macro["size"], (width, height))):
        part.fail("size: LEF %s, DEF die %g by %g" % (macro["size"], width, height))
    if macro["foreign"] is None or macro["foreign"][0] != layout["design"] or macro["foreign"][1] != (0.0, 0.0):
        part.fail("foreign: LEF %s, %s at 0 0 expected" % (macro["foreign"], layout["design"]))
    if macro["origin"] not in (None, (0.0, 0.0)):
        part.fail("origin: LEF %s, 0 0 expected" % (macro["origin"],))

    # LEF shapes are relative to the die's lower left corner
    def placed(shape):
        return (shape[0], shape[1] + die[0], shape[2] + die[1], shape[3] + die[0], shape[4] + die[1])

    lef_pins = macro["pins"]
    def_pins = layout["pins"]
    supplies = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    def_supplies = {name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")}
    for name in sorted(set(def_pins) - set(lef_pins)):
        part.fail("pin %s is in the DEF, not in the LEF" % name)
    for name in sorted(set(lef_pins) - set(def_pins) - supplies):
        part.fail("pin %s is in the LEF, not in the DEF" % name)

    # signal pins
    signals = 0
    for name in sorted(set(lef_pins) & set(def_pins) - supplies - def_supplies):
        signals += 1
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        for pin, source in ((lef_pin, "LEF"), (def_pin, "DEF")):
            if pin["unread"]:
                part.fail("pin %s: %s shapes of kind %s are not compared" % (name, source, ", ".join(pin["unread"])))
        if lef_pin["direction"] != def_pin["direction"]:
            part.fail("pin %s: direction %s in the LEF, %s in the DEF" % (name, lef_pin["direction"], def_pin["direction"]))
        lef_shapes = sorted(rounded(placed(shape), scale) for shape in lef_pin["shapes"])
        def_shapes = sorted(rounded(shape, scale) for shape in def_pin["shapes"])
        if not lef_shapes:
            part.fail("pin %s has no shape in the LEF" % name)
        elif lef_shapes != def_shapes:
            part.fail("pin %s: LEF %s, DEF %s" % (
                name, "; ".join(shape_text(placed(shape), die) for shape in lef_pin["shapes"]),
                "; ".join(shape_text(shape, die) for shape in def_pin["shapes"])))

    # supply pins against the DEF's supply pins and the grid's straps on the same layer
    supply_figures = []
    for name in sorted(supplies | def_supplies):
        if name not in lef_pins:
            part.fail("supply %s is in the DEF, not in the LEF" % name)
            continue
        if lef_pins[name]["unread"]:
            part.fail("supply %s: LEF shapes of kind %s are not compared" % (name, ", ".join(lef_pins[name]["unread"])))
        lef_shapes = sorted(rounded(placed(shape), scale) for shape in lef_pins[name]["shapes"])
        if not lef_shapes:
            part.fail("supply %s has no shape in the LEF" % name)
            continue
        layers = sorted({shape[0] for shape in lef_shapes})
        if name in def_pins:
            def_shapes = sorted(rounded(shape, scale) for shape in def_pins[name]["shapes"])
            if lef_shapes != def_shapes:
                missing = [shape for shape in def_shapes if shape not in lef_shapes]
                extra = [shape for shape in lef_shapes if shape not in def_shapes]
                part.fail("supply %s: %d shapes on %s in the LEF, %d in the DEF's pin; %d of the DEF's missing, %d not in the DEF" % (
                    name, len(lef_shapes), "/".join(layers), len(def_shapes), len(missing), len(extra)))
        straps = sorted(rounded(shape, scale) for shape in layout["straps"].get(name, []) if shape[0] in layers)
        if lef_shapes != straps:
            stray = [shape for shape in lef_shapes if shape not in straps]
            part.fail("supply %s: %d shapes on %s in the LEF, the grid has %d straps there; %d LEF shapes lie on no strap%s" % (
                name, len(lef_shapes), "/".join(layers), len(straps), len(stray),
                " (first %s)" % shape_text((stray[0][0],) + tuple(v / scale for v in stray[0][1:]), die) if stray else ""))
        supply_figures.append("%s %d on %s" % (name, len(lef_shapes), "/".join(layers)))
    if not supply_figures:
        part.fail("the LEF has no supply pin")
    return part.end("size %g by %g, %d pins, supplies %s" % (width, height, signals, ", ".join(supply_figures) or "none"))


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|//[^\n]*|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def read_liberty(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(read_text(path))
              if not token.startswith(("/*", "//")) and token != "\\\n"]
    position = 0

    def body(group):
        nonlocal position
        while tokens[position] != "}":
            name = tokens[position]
            following = tokens[position + 1]
            if following == ":":
                value = tokens[position + 2]
                position += 3
                if tokens[position] == ";":
                    position += 1
                group.attributes.setdefault(name, []).append(unquote(value))
            elif following == "(":
                position += 2
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(unquote(tokens[position]))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    child = Group(name, arguments)
                    body(child)
                    group.groups.append(child)
                else:
                    if tokens[position] == ";":
                        position += 1
                    group.attributes.setdefault(name, []).append(arguments)
            else:
                raise ValueError("%s: cannot read the Liberty text at '%s %s'" % (path, name, following))
        position += 1

    if tokens[0] != "library" or tokens[1] != "(":
        raise ValueError("%s does not start with a library group" % path)
    library = Group("library", [unquote(tokens[2])])
    position = 5
    body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0]) if group.arguments else None
        self.variables = []
        self.indices = []
        for number in (1, 2, 3):
            variable = template.attribute("variable_%d" % number) if template else None
            index = group.attribute("index_%d" % number) or (template.attribute("index_%d" % number) if template else None)
            if variable is None:
                break
            self.variables.append(variable)
            self.indices.append(numbers(index[0]))
        rows = [numbers(row) for row in group.attribute("values")]
        if len(self.variables) <= 1:
            self.values = [value for row in rows for value in row]
        else:
            self.values = rows
        if len(self.variables) > 2:
            raise ValueError("a table of %d variables is not handled" % len(self.variables))

    # linear interpolation on each axis between the two nearest entries, extrapolated past the ends
    def lookup(self, conditions):
        if not self.variables:
            return self.values[0]
        points = []
        for variable in self.variables:
            if variable not in conditions:
                raise ValueError("no value for the table variable %s" % variable)
            points.append(conditions[variable])

        def weights(index, value):
            if len(index) == 1:
                return 0, 0, 0.0
            low = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
            return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

        first = weights(self.indices[0], points[0])
        if len(self.variables) == 1:
            return self.values[first[0]] + first[2] * (self.values[first[1]] - self.values[first[0]])
        second = weights(self.indices[1], points[1])

        def row(number):
            cells = self.values[number]
            return cells[second[0]] + second[2] * (cells[second[1]] - cells[second[0]])

        return row(first[0]) + first[2] * (row(first[1]) - row(first[0]))


def read_view(path):
    library = read_liberty(path)
    templates = {group.arguments[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ValueError("%s holds %d cells, one expected" % (path, len(cells)))
    pins = {}
    for group in cells[0].groups:
        members = [group] if group.kind == "pin" else group.children("pin") if group.kind == "bus" else []
        for pin in members:
            pins[pin.arguments[0]] = pin
    view = {"name": cells[0].arguments[0], "clocks": {}, "constraints": {}, "delays": {}, "inputs": set(), "outputs": set()}
    for name, pin in pins.items():
        direction = pin.attribute("direction")
        if pin.attribute("clock") == "true":
            ranges = [value for key in ("rise_capacitance_range", "fall_capacitance_range")
                      for value in map(float, (pin.attribute(key) or []))]
            capacitance = float(pin.attribute("capacitance", "nan"))
            view["clocks"][name] = (min(ranges) if ranges else capacitance, capacitance)
            continue
        view["inputs" if direction == "input" else "outputs"].add(name)
        for timing in pin.children("timing"):
            kind = timing.attribute("timing_type", "combinational")
            related = timing.attribute("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                for edge in ("rise", "fall"):
                    for table in timing.children("%s_constraint" % edge):
                        key = (name, related, kind.split("_")[0], edge)
                        view["constraints"].setdefault(key, []).append(Table(table, templates))
            elif kind == "rising_edge":
                # the view keeps its early delays in the arcs that carry an sdf_cond; an arc without a twin is both
                has_twin = sum(1 for other in pin.children("timing") if other.attribute("related_pin") == related
                               and other.attribute("timing_type") == "rising_edge") > 1
                kinds = ["early" if timing.attribute("sdf_cond") is not None else "late"] if has_twin else ["early", "late"]
                for edge in ("rise", "fall"):
                    for table in timing.children("cell_%s" % edge):
                        for which in kinds:
                            view["delays"].setdefault((name, related, which, edge), []).append(Table(table, templates))
            elif kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                view.setdefault("unread", []).append("%s %s" % (name, kind))
    return view


def read_measures(path):
    measures = {"clocks": {}, "inputs": {}, "outputs": {}, "constraints": {}, "delays": {}, "through": []}
    complete = False
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "corner":
                measures["corner"] = fields[1]
            elif kind == "clock":
                measures["clocks"][fields[1]] = {"slew": (float(fields[3]), float(fields[4])),
                                                 "capacitance": (float(fields[6]), float(fields[7]))}
            elif kind == "input":
                measures["inputs"][fields[1]] = (float(fields[3]), float(fields[4]))
            elif kind == "output":
                measures["outputs"][fields[1]] = float(fields[3])
            elif kind == "constraint":
                measures["constraints"][tuple(fields[1:5])] = float(fields[5])
            elif kind == "delay":
                measures["delays"][tuple(fields[1:5])] = float(fields[5])
            elif kind == "through":
                measures["through"].append((fields[1], fields[2]))
            elif kind == "end":
                complete = True
            else:
                raise ValueError("%s:%d: unread line '%s'" % (path, number, line.strip()))
    if not complete:
        raise ValueError("%s ends before its last line" % path)
    return measures


def compare_corner(part, corner, view, measures):
    worst = 0.0
    if measures.get("corner") != corner:
        part.fail("%s: the timing session measured corner %s" % (corner, measures.get("corner")))
    for entry in view.get("unread", []):
        part.fail("%s: arc %s is not compared" % (corner, entry))
    for start, end in measures["through"]:
        part.fail("%s: a path runs from %s to %s, and the view has no combinational arc" % (corner, start, end))

    # clock pins
    for clock in sorted(set(view["clocks"]) | set(measures["clocks"])):
        if clock not in view["clocks"] or clock not in measures["clocks"]:
            part.fail("%s: clock %s is %s" % (corner, clock, "not a clock pin of the view" if clock not in view["clocks"]
                                               else "no clock of the constraints"))
            continue
        low, high = view["clocks"][clock]
        layout_low, layout_high = measures["clocks"][clock]["capacitance"]
        if abs(low - layout_low) > CAPACITANCE_TOLERANCE or abs(high - layout_high) > CAPACITANCE_TOLERANCE:
            part.fail("%s: %s capacitance %.4f to %.4f fF in the view, %.4f to %.4f fF on the layout" % (
                corner, clock, low, high, layout_low, layout_high))

    # input constraints at the port's and the clock's own transition
    for key in sorted(set(view["constraints"]) | set(measures["constraints"])):
        port, clock, kind, edge = key
        if key not in measures["constraints"]:
            part.fail("%s: %s %s %s against %s is in the view, the layout has no such path" % (corner, port, kind, edge, clock))
            continue
        if key not in view["constraints"]:
            part.fail("%s: %s %s %s against %s is missing from the view" % (corner, port, kind, edge, clock))
            continue
        if clock not in measures["clocks"] or port not in measures["inputs"]:
            part.fail("%s: %s against %s has no measured transition" % (corner, port, clock))
            continue
        data_slew = measures["inputs"][port][0 if edge == "rise" else 1]
        conditions = {"related_pin_transition": measures["clocks"][clock]["slew"][0],
                      "constrained_pin_transition": data_slew}
        value = max(table.lookup(conditions) for table in view["constraints"][key])
        layout = measures["constraints"][key]
        worst = max(worst, abs(value - layout))
        if abs(value - layout) > ARC_TOLERANCE:
            part.fail("%s: %s %s %s against %s: view %.2f ps, layout %.2f ps" % (corner, port, kind, edge, clock, value, layout))

    # clock-to-output delays at the clock's transition and the port's load
    # The load is the total capacitance of the port's net in the session, the SDC's load and the wire. The view gives
    # that wire as the pin's capacitance, which a top adds to its own load, so both read the same entry.
    for key in sorted(set(view["delays"]) | set(measures["delays"])):
        port, clock, kind, edge = key
        if key not in measures["delays"]:
            part.fail("%s: %s %s %s delay from %s is in the view, the layout has no such path" % (corner, port, kind, edge, clock))
            continue
        if key not in view["delays"]:
            part.fail("%s: %s %s %s delay from %s is missing from the view" % (corner, port, kind, edge, clock))
            continue
        conditions = {"input_net_transition": measures["clocks"][clock]["slew"][0],
                      "total_output_net_capacitance": measures["outputs"][port]}
        values = [table.lookup(conditions) for table in view["delays"][key]]
        value = max(values) if kind == "late" else min(values)
        layout = measures["delays"][key]
        worst = max(worst, abs(value - layout))
        if abs(value - layout) > ARC_TOLERANCE:
            part.fail("%s: %s %s %s delay from %s: view %.2f ps, layout %.2f ps" % (corner, port, kind, edge, clock, value, layout))

    timed_inputs = {key[0] for key in measures["constraints"]}
    timed_outputs = {key[0] for key in measures["delays"]}
    untimed = sorted((set(measures["inputs"]) - timed_inputs) | (set(measures["outputs"]) - timed_outputs))
    if untimed:
        part.note("%s: %d ports have no arc in the view or the layout: %s" % (
            corner, len(untimed), " ".join(untimed[:20]) + (" ..." if len(untimed) > 20 else "")))
    for port in sorted((view["inputs"] | view["outputs"]) - set(measures["inputs"]) - set(measures["outputs"])):
        part.fail("%s: pin %s of the view is no port of the layout" % (corner, port))
    return "%s %d constraints and %d delays within %.2f ps" % (
        corner, len(measures["constraints"]), len(measures["delays"]), worst)


def check_liberty(arguments):
    part = Part("liberty")
    figures = []
    for corner, view_path, measures_path in arguments.corner:
        view = read_view(view_path)
        measures = read_measures(measures_path)
        figures.append(compare_corner(part, corner, view, measures))
    return part.end(", ".join(figures))


# netlist

VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|//[^\n]*|/\*.*?\*/|(\S)", re.S)


def read_netlist(path):
    tokens = []
    for match in VERILOG_TOKEN.finditer(read_text(path)):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif name is not None:
            tokens.append(("name", name))
        elif number is not None:
            tokens.append(("number", number))
        elif mark is not None:
            tokens.append(("mark", mark))
    statements = []
    current = []
    for token in tokens:
        if token == ("mark", ";"):
            statements.append(current)
            current = []
        else:
            current.append(token)
    modules = [statement for statement in statements if statement and statement[0] == ("name", "module")]
    if len(modules) != 1:
        raise ValueError("%s holds %d modules, one expected" % (path, len(modules)))

    declared = {}
    ports = {}
    instances = {}
    connections = []
    for statement in statements:
        if not statement:
            continue
        word = statement[0][1]
        if word in ("module", "endmodule"):
            continue
        if word in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            bounds = None
            if rest and rest[0] == ("mark", "["):
                bounds = (int(rest[1][1]), int(rest[3][1]))
                rest = rest[5:]
            for kind, name in rest:
                if kind == "name":
                    declared[name] = bounds
                    if word != "wire":
                        ports[name] = word
            continue
        if word == "assign":
            raise ValueError("%s: assign statements are not read" % path)
        cell, instance, body = statement[0][1], statement[1][1], statement[2:]
        instances[instance] = cell
        position = 0
        while position < len(body):
            if body[position] != ("mark", "."):
                position += 1
                continue
            pin = body[position + 1][1]
            depth = 1
            position += 3
            expression = []
            while depth:
                token = body[position]
                depth += {("mark", "("): 1, ("mark", ")"): -1}.get(token, 0)
                if depth:
                    expression.append(token)
                position += 1
            connections.append((instance, pin, expression))
    return {"module": modules[0][1][1], "declared": declared, "ports": ports, "instances": instances,
            "connections": connections}


def bits(declared, name):
    bounds = declared.get(name)
    if bounds is None:
        return [name]
    step = -1 if bounds[0] > bounds[1] else 1
    return ["%s[%d]" % (name, index) for index in range(bounds[0], bounds[1] + step, step)]


# net bits of the netlist and the pins on each, with a bus pin's bits counted from its msb
def netlist_nets(netlist):
    declared = netlist["declared"]
    nets = {}
    for name in declared:
        for bit in bits(declared, name):
            nets[bit] = set()
    for name in netlist["ports"]:
        for bit in bits(declared, name):
            nets[bit].add(("", bit))
    for instance, pin, expression in netlist["connections"]:
        references = []
        position = 0
        while position < len(expression):
            kind, text = expression[position]
            if kind == "name":
                if position + 1 < len(expression) and expression[position + 1] == ("mark", "["):
                    references.append("%s[%s]" % (text, expression[position + 2][1]))
                    position += 4
                    continue
                references.extend(bits(declared, text))
            elif kind == "number":
                references.append(None)
            position += 1
        bus = len(references) > 1 or ("mark", "{") in expression
        for offset, reference in enumerate(references):
            if reference is None:
                continue
            name = "%s[%d]" % (pin, len(references) - 1 - offset) if bus else pin
            nets.setdefault(reference, set()).add((instance, name))
    return nets


SPEF_ESCAPE = re.compile(r"\\(.)")


def read_spef(path):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                current = SPEF_ESCAPE.sub(r"\1", names.get(fields[1], fields[1]))
                if current in nets:
                    raise ValueError("%s: net %s has two *D_NET sections" % (path, current))
                nets[current] = set()
                section = "net"
                continue
            if section == "map" and line.startswith("*") and not line.startswith("*D"):
                fields = line.split(None, 1)
                if len(fields) == 2:
                    names[fields[0]] = fields[1].strip()
            elif section == "net" and line.startswith(("*I ", "*P ")):
                fields = line.split()
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                if fields[0] == "*P":
                    nets[current].add(("", SPEF_ESCAPE.sub(r"\1", names.get(fields[1], fields[1])), ""))
                else:
                    instance, pin = fields[1].rsplit(":", 1)
                    nets[current].add((SPEF_ESCAPE.sub(r"\1", names.get(instance, instance)), SPEF_ESCAPE.sub(r"\1", pin), cell))
    if not nets:
        raise ValueError("%s has no *D_NET" % path)
    return nets


# sdc

SDC_OBJECT = re.compile(r"\[\s*(get_ports|get_clocks|get_pins|get_cells|get_nets|get_lib_cells)((?:\s+-\S+)*)\s+(\{[^}]*\}|[^\]\s]+)\s*\]")
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_driving_cell", "set_load", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_false_path", "set_multicycle_path",
    "set_max_delay", "set_min_delay", "set_disable_timing", "group_path", "set_units", "set_clock_sense",
    "set_sense", "set_ideal_network", "set_dont_touch",
}
CLOCK_ARGUMENT_COMMANDS = {"set_clock_uncertainty", "set_propagated_clock", "set_clock_latency", "set_clock_transition"}


def name_pattern(text):
    if "*" not in text and "?" not in text:
        return None
    return re.compile("^" + re.escape(text).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def matches(text, names):
    pattern = name_pattern(text)
    if pattern is None:
        return text in names
    return any(pattern.match(name) for name in names)


def check_sdc(part, path, netlist, port_bits, pins):
    label = os.path.basename(path)
    text = read_text(path).replace("\\\n", " ")
    clocks = {}
    named = collections.Counter()
    for number, line in enumerate(text.split("\n"), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            part.fail("%s:%d: command %s is not read by the check" % (label, number, command))
            continue
        if command == "current_design":
            if line.split()[1] != netlist["module"]:
                part.fail("%s:%d: design %s, the netlist is %s" % (label, number, line.split()[1], netlist["module"]))
            continue
        if command in ("create_clock", "create_generated_clock"):
            name = re.search(r"-name\s+(\{[^}]*\}|\S+)", line)
            if name is None:
                part.fail("%s:%d: a clock without -name" % (label, number))
            else:
                clocks[name.group(1).strip("{}")] = number

        # objects named by the command
        for kind, options, argument in SDC_OBJECT.findall(line):
            for item in argument.strip("{}").split():
                named[kind] += 1
                if kind == "get_ports" and not matches(item, port_bits):
                    part.fail("%s:%d: port %s is not in the netlist" % (label, number, item))
                elif kind == "get_clocks" and not matches(item, clocks):
                    part.fail("%s:%d: clock %s is not defined" % (label, number, item))
                elif kind == "get_pins" and not matches(item, pins):
                    part.fail("%s:%d: pin %s is not in the netlist" % (label, number, item))
                elif kind == "get_cells" and not matches(item, netlist["instances"]):
                    part.fail("%s:%d: cell %s is not in the netlist" % (label, number, item))
                elif kind == "get_nets" and not matches(item, netlist["nets"]):
                    part.fail("%s:%d: net %s is not in the netlist" % (label, number, item))
        bare = SDC_OBJECT.sub(" ", line).split()
        references = re.findall(r"-clock\s+([^\s\[-]\S*)", line)
        if command in CLOCK_ARGUMENT_COMMANDS and len(bare) > 1 and bare[-1][0].isalpha():
            references.append(bare[-1])
        for item in references:
            named["get_clocks"] += 1
            if not matches(item.strip("{}"), clocks):
                part.fail("%s:%d: clock %s is not defined" % (label, number, item))
    if not clocks:
        part.fail("%s defines no clock" % label)
    return "%s %d ports, %d pins, %d clock references" % (label, named["get_ports"], named["get_pins"], named["get_clocks"])


def check_names(arguments):
    part = Part("names")
    netlist = read_netlist(arguments.netlist)
    nets = netlist_nets(netlist)
    netlist["nets"] = nets
    spef = read_spef(arguments.spef)
    instances = netlist["instances"]

    # A net that joins two or more pins (a port counts as one) must carry a parasitic, and every SPEF net must be
    # in the netlist. Pins of the cells that the netlist leaves out (taps, fill, decaps) are ignored.
    for net in sorted(set(spef) - set(nets)):
        cells = {cell for instance, pin, cell in spef[net] if instance}
        if cells and all(PHYSICAL_CELLS.match(cell) for cell in cells):
            continue
        part.fail("SPEF net %s is not in the netlist" % net)
    unloaded = 0
    for net in sorted(set(nets) - set(spef)):
        if len(nets[net]) >= 2:
            part.fail("net %s joins %d pins and has no parasitic" % (net, len(nets[net])))
        else:
            unloaded += 1

    # the pins on each net agree
    for net in sorted(set(nets) & set(spef)):
        spef_pins = {(instance, pin) for instance, pin, cell in spef[net] if not PHYSICAL_CELLS.match(cell)}
        for instance, pin in sorted(spef_pins - nets[net]):
            part.fail("SPEF net %s holds %s, which the netlist does not connect to it" % (net, "%s/%s" % (instance, pin) if instance else "port " + pin))
        for instance, pin in sorted(nets[net] - spef_pins):
            part.fail("net %s reaches %s in the netlist, not in the SPEF" % (net, "%s/%s" % (instance, pin) if instance else "port " + pin))
    if unloaded:
        part.note("%d nets of the netlist are on one pin and have no parasitic" % unloaded)

    # constraints
    port_bits = {bit for name in netlist["ports"] for bit in bits(netlist["declared"], name)}
    pins = {"%s/%s" % (instance, pin) for members in nets.values() for instance, pin in members if instance}
    figures = [check_sdc(part, path, netlist, port_bits, pins) for path in arguments.sdc]
    part.note("library cells named by the constraints are not netlist objects and are not checked")

    # the netlist, SPEF and GDS are copies of the final layout's
    for pair in arguments.copy or []:
        view, final = pair.split("=", 1)
        if not filecmp.cmp(view, final, shallow=False):
            part.fail("%s differs from %s" % (view, final))
    return part.end("%d nets, %d with parasitics; %s" % (len(nets), len(set(nets) & set(spef)), "; ".join(figures)))


# probe of one constraint arc (scripts/view_arc_probe.tcl): the view's value as each cell arc of the worst path is
# given the timer's delay; it diagnoses and judges nothing

def probe_arc(arguments):
    manifest = {"views": []}
    complete = False
    with open(arguments.manifest, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("corner", "endpoint", "timer") and len(fields) == 2:
                manifest[fields[0]] = fields[1]
            elif fields[0] == "arc" and len(fields) == 5:
                manifest["arc"] = tuple(fields[1:])
            elif fields[0] == "slews" and len(fields) == 3:
                manifest["slews"] = (float(fields[1]), float(fields[2]))
            elif fields[0] == "view" and len(fields) == 3:
                manifest["views"].append((fields[1], fields[2]))
            elif fields[0] == "end" and len(fields) == 1:
                complete = True
            else:
                raise ValueError("%s:%d: unread line '%s'" % (arguments.manifest, number, line.strip()))
    if not complete or "arc" not in manifest or "timer" not in manifest or not manifest["views"]:
        raise ValueError("%s is incomplete" % arguments.manifest)
    port, clock, kind, edge = manifest["arc"]
    timer = float(manifest["timer"])
    data_slew, clock_slew = manifest["slews"]
    conditions = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
    print("%s: %s %s %s against %s, worst path to %s" % (manifest.get("corner"), port, kind, edge, clock,
                                                      manifest.get("endpoint")))
    print("timer (no derate): %.2f ps" % timer)
    print("%-12s %9s %9s  %s" % ("view", "ps", "gap", "cell arcs given the timer's delay, from the port on"))
    for label, path in manifest["views"]:
        view = read_view(path)
        tables = view["constraints"].get((port, clock, kind, edge))
        if not tables:
            raise ValueError("%s has no %s %s arc of %s" % (path, kind, edge, port))
        value = max(table.lookup(conditions) for table in tables)
        name = os.path.basename(path)
        print("%-12s %9.2f %+9.2f  %s" % (name, value, value - timer, "" if label in ("none",) else label))
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "VIEW", "MEASURES"))
    names = commands.add_parser("names")
    names.add_argument("--netlist", required=True)
    names.add_argument("--spef", required=True)
    names.add_argument("--sdc", action="append", required=True)
    names.add_argument("--copy", action="append", metavar="VIEW=FINAL")
    probe = commands.add_parser("probe")
    probe.add_argument("manifest")
    arguments = parser.parse_args()
    run = {"lef": check_lef, "liberty": check_liberty, "names": check_names, "probe": probe_arc}[arguments.command]
    try:
        return run(arguments)
    except Exception as error:
        print("error: %s: %s" % (type(error).__name__, error))
        print("PART views %s FAIL check could not run" % arguments.command)
        return 2


if __name__ == "__main__":
    sys.exit(main())
