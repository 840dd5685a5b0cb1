#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation

# a pin or outline difference fails; the other statements and the obstructions are only listed
OUTLINE = ("SIZE", "ORIGIN")
LISTED = ("CLASS", "SITE", "FOREIGN", "SYMMETRY")


class LefError(Exception):
    pass


def tokens(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except OSError as error:
        raise LefError(f"{path}: {error.strerror}")
    return re.sub(r"#[^\n]*", "", text).split()


def number(text, path):
    try:
        return Decimal(text)
    except InvalidOperation:
        raise LefError(f"{path}: '{text}' is not a number")


def statement(words, position):
    end = words.index(";", position)
    return words[position:end], end + 1


def read_shapes(words, position, path, ends):
    shapes = []
    layer = None
    while words[position] not in ends:
        fields, position = statement(words, position)
        keyword = fields[0]
        if keyword == "LAYER":
            layer = fields[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise LefError(f"{path}: {keyword} before any LAYER")
            values = fields[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            shapes.append((layer, keyword, tuple(number(value, path) for value in values)))
        elif keyword == "VIA":
            shapes.append((layer, "VIA", tuple(fields[1:])))
        else:
            raise LefError(f"{path}: {keyword} is not read in a port or obstruction")
    return shapes, position + 1


def read_macros(path):
    words = tokens(path)
    macros = {}
    position = 0
    try:
        while position < len(words):
            if words[position] != "MACRO":
                position += 1
                continue
            name = words[position + 1]
            macro = {"statements": {}, "pins": {}, "obs": []}
            position += 2
            while not (words[position] == "END" and words[position + 1] == name):
                keyword = words[position]
                if keyword == "PIN":
                    pin_name = words[position + 1]
                    pin = {"statements": {}, "shapes": []}
                    position += 2
                    while not (words[position] == "END" and words[position + 1] == pin_name):
                        if words[position] == "PORT":
                            shapes, position = read_shapes(words, position + 1, path, ("END",))
                            pin["shapes"].extend(shapes)
                        else:
                            fields, position = statement(words, position)
                            pin["statements"][fields[0]] = " ".join(fields[1:])
                    macro["pins"][pin_name] = pin
                    position += 2
                elif keyword == "OBS":
                    shapes, position = read_shapes(words, position + 1, path, ("END",))
                    macro["obs"].extend(shapes)
                else:
                    fields, position = statement(words, position)
                    macro["statements"][keyword] = fields[1:]
            macros[name] = macro
            position += 2
    except (IndexError, ValueError):
        raise LefError(f"{path}: the LEF ends inside a macro or a statement")
    if not macros:
        raise LefError(f"{path}: no MACRO")
    return macros


def pick(macros, name, path):
    if name:
        if name not in macros:
            raise LefError(f"{path}: no macro {name}, only {' '.join(sorted(macros))}")
        return macros[name]
    if len(macros) != 1:
        raise LefError(f"{path}: {len(macros)} macros, name one with --macro")
    return next(iter(macros.values()))


def statement_value(macro, keyword):
    fields = macro["statements"].get(keyword)
    if fields is None:
        return "0 0" if keyword == "ORIGIN" else "(none)"
    return " ".join(str(Decimal(field).normalize()) if re.fullmatch(r"-?[0-9.]+", field) else field for field in fields)


def shape_text(shape):
    layer, kind, values = shape
    return f"{layer} {kind} {' '.join(str(value) for value in values)}"


def obstruction_summary(shapes):
    summary = {}
    for layer, kind, values in shapes:
        entry = summary.setdefault(layer, {"shapes": 0, "area": Decimal(0), "box": None})
        entry["shapes"] += 1
        if kind == "RECT":
            x1, y1, x2, y2 = values
            entry["area"] += abs((x2 - x1) * (y2 - y1))
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            old = entry["box"]
            entry["box"] = box if old is None else (min(old[0], box[0]), min(old[1], box[1]),
                                                   max(old[2], box[2]), max(old[3], box[3]))
    return {layer: f"{entry['shapes']} shapes, {entry['area'].normalize()} um2 of rectangles, bounding box "
                   f"{' '.join(str(value) for value in entry['box']) if entry['box'] else 'none'}"
            for layer, entry in summary.items()}


def size(macro, path):
    fields = macro["statements"].get("SIZE", [])
    if len(fields) != 3 or fields[1] != "BY":
        raise LefError(f"{path}: the macro has no SIZE w BY h")
    return number(fields[0], path), number(fields[2], path)


def pin_box(pin):
    points = []
    for layer, kind, values in pin["shapes"]:
        if kind in ("RECT", "POLYGON"):
            points.extend(zip(values[0::2], values[1::2]))
    if not points:
        return None
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def signal_pin(pin):
    return pin["statements"].get("USE", "SIGNAL") not in ("POWER", "GROUND")


# edge of a signal pin and its position along that edge, counted from the south-west corner
def pin_place(pin, outline):
    box = pin_box(pin)
    if box is None:
        return None
    width, height = outline
    x0, y0, x1, y1 = box
    distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
    edge = min(distances, key=distances.get)
    along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
    return edge, along


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


# Pin positions of two outlines, by edge and by bus, and the order of the pins along each edge, which must agree.
def compare_places(first, second, first_name, second_name, common, failing):
    places = []
    for macro, path in ((first, first_name), (second, second_name)):
        outline = size(macro, path)
        place = {}
        for name in common:
            pin = macro["pins"][name]
            if not signal_pin(pin):
                continue
            where = pin_place(pin, outline)
            if where is None:
                failing.append(f"pin {name}: no shape in {path}")
            else:
                place[name] = where
        places.append(place)
    first_place, second_place = places
    names = sorted(set(first_place) & set(second_place))
    for name in names:
        if first_place[name][0] != second_place[name][0]:
            failing.append(f"pin {name}: on the {first_place[name][0]} edge in {first_name}, "
                           f"the {second_place[name][0]} edge in {second_name}")

    rows = [("edge", "bus", "pins", "layers", f"first to last (um), {first_name}", f"{second_name}")]
    for edge in ("west", "east", "south", "north"):
        orders = []
        for place in (first_place, second_place):
            on_edge = [name for name in names if place[name][0] == edge]
            orders.append(sorted(on_edge, key=lambda name: (place[name][1], name)))
        if orders[0] != orders[1]:
            if len(orders[0]) != len(orders[1]):
                failing.append(f"order on the {edge} edge: {len(orders[0])} pins in {first_name}, "
                               f"{len(orders[1])} in {second_name}")
            else:
                index = next(index for index, (a, b) in enumerate(zip(*orders)) if a != b)
                failing.append(f"order on the {edge} edge: pin {index + 1} from the "
                               f"{'south' if edge in ('west', 'east') else 'west'} end is {orders[0][index]} "
                               f"in {first_name}, {orders[1][index]} in {second_name}")
        groups = {}
        for name in orders[0]:
            groups.setdefault(bus(name), []).append(name)
        for group, members in groups.items():
            spans = []
            for place in (first_place, second_place):
                positions = [place[name][1] for name in members]
                spans.append(f"{min(positions).normalize():f} to {max(positions).normalize():f}")
            layers = sorted({shape[0] for name in members for shape in first["pins"][name]["shapes"]})
            rows.append((edge, group, str(len(members)), " ".join(layers), spans[0], spans[1]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    for row in rows:
        print("position: " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def compare(first, second, first_name, second_name, list_placement=False):
    failing = []
    listed = []

    # outline and macro statements
    for keyword in OUTLINE + LISTED:
        a, b = statement_value(first, keyword), statement_value(second, keyword)
        if a == b:
            print(f"same: {keyword} {a}")
        else:
            line = f"{keyword}: {a} in {first_name}, {b} in {second_name}"
            (failing if keyword in OUTLINE and not list_placement else listed).append(line)
    for keyword in sorted(set(first["statements"]) | set(second["statements"])):
        if keyword in OUTLINE + LISTED:
            continue
        a, b = statement_value(first, keyword), statement_value(second, keyword)
        if a != b:
            listed.append(f"{keyword}: {a} in {first_name}, {b} in {second_name}")

    # pins
    first_pins, second_pins = first["pins"], second["pins"]
    for name in sorted(set(first_pins) - set(second_pins)):
        failing.append(f"pin {name}: only in {first_name}")
    for name in sorted(set(second_pins) - set(first_pins)):
        failing.append(f"pin {name}: only in {second_name}")
    common = sorted(set(first_pins) & set(second_pins))
    moved = 0
    for name in common:
        a, b = first_pins[name], second_pins[name]
        for keyword in sorted(set(a["statements"]) | set(b["statements"])):
            value_a = a["statements"].get(keyword, "(none)")
            value_b = b["statements"].get(keyword, "(none)")
            if value_a != value_b:
                failing.append(f"pin {name}: {keyword} {value_a} in {first_name}, {value_b} in {second_name}")
        layers_a = sorted({shape[0] for shape in a["shapes"]})
        layers_b = sorted({shape[0] for shape in b["shapes"]})
        if layers_a != layers_b:
            failing.append(f"pin {name}: layers {' '.join(layers_a)} in {first_name}, {' '.join(layers_b)} in {second_name}")
        shapes_a, shapes_b = Counter(a["shapes"]), Counter(b["shapes"])
        if list_placement:
            moved += shapes_a != shapes_b
            continue
        for shape in sorted(shapes_a - shapes_b, key=shape_text):
            failing.append(f"pin {name}: {shape_text(shape)} only in {first_name}")
        for shape in sorted(shapes_b - shapes_a, key=shape_text):
            failing.append(f"pin {name}: {shape_text(shape)} only in {second_name}")
    order_a = [name for name in first_pins if name in second_pins]
    order_b = [name for name in second_pins if name in first_pins]
    if order_a != order_b:
        place = next(index for index, (a, b) in enumerate(zip(order_a, order_b)) if a != b)
        listed.append(f"pin order: pin {place + 1} of those in both is {order_a[place]} in {first_name}, "
                      f"{order_b[place]} in {second_name}")
    shape_count = sum(len(first_pins[name]["shapes"]) for name in common)
    print(f"pins: {len(first_pins)} in {first_name}, {len(second_pins)} in {second_name}, {len(common)} in both "
          f"with {shape_count} shapes in {first_name}")
    if list_placement:
        compare_places(first, second, first_name, second_name, common, failing)
        if moved:
            listed.append(f"pin shapes: {moved} of {len(common)} pins in both differ in place or size")

    # obstructions, layer by layer
    summary_a, summary_b = obstruction_summary(first["obs"]), obstruction_summary(second["obs"])
    for layer in sorted(set(summary_a) | set(summary_b)):
        a, b = summary_a.get(layer, "none"), summary_b.get(layer, "none")
        if a == b:
            print(f"same: OBS {layer}: {a}")
        else:
            listed.append(f"OBS {layer}: {a} in {first_name}; {b} in {second_name}")

    for line in listed:
        print(f"differs: {line}")
    for line in failing:
        print(f"fail: {line}")
    return failing, listed


def main():
    parser = argparse.ArgumentParser(description="Differences between two LEF macros.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--macro", default="")
    parser.add_argument("--list-placement", action="store_true",
                        help="list outline and pin-position differences; names, directions, layers, edges and the "
                             "order of the pins along each edge must still agree")
    arguments = parser.parse_args()
    try:
        first = pick(read_macros(arguments.first), arguments.macro, arguments.first)
        second = pick(read_macros(arguments.second), arguments.macro, arguments.second)
        failing, listed = compare(first, second, arguments.first, arguments.second, arguments.list_placement)
    except LefError as error:
        print(f"error: {error}")
        print("CHECK compare_lef FAIL check could not run")
        return 2
    verdict = "FAIL" if failing else "PASS"
    kind = "name, direction, layer, edge or order" if arguments.list_placement else "pin or outline"
    print(f"CHECK compare_lef {verdict} {len(failing)} {kind} differences, {len(listed)} other differences")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
