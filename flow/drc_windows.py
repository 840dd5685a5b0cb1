"""Windows of the die that sign-off's DRC runs read, and their markers by rule.

Each window file of a run holds the shapes that touch one window of a grid of 10 um windows over the die (25 by 25
on the square die, 22 by 28 on the tall derivative's), with whole cells at its edges. A window is placed between the far edge of its shapes that lies lowest and the near edge that lies
highest. The markers come from the run's violations.txt.

With --touched, a file of "column row" lines (flow/change_windows.tcl), it also says which of those windows each
run read and which no run read. With --macros, a DEF and the LEF of its macros, it counts the windows that no run
read by whether they lie wholly or partly over a placed macro.

usage: drc_windows.py [--touched WINDOWS] [--macros DEF LEF] DRC_FOLDER [DRC_FOLDER ...]
"""
import collections
import glob
import math
import os
import sys

import klayout.db as db

WINDOW = 10.0
BOUNDARY = (235, 0)


def grid(die):
    return math.ceil(die.width() / WINDOW - 1e-6), math.ceil(die.height() / WINDOW - 1e-6)


def windows(folder, die):
    found = set()
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        raise SystemExit(f"{folder}: no window files")
    for path in files:
        layout = db.Layout()
        layout.read(path)
        # every shape touches the window, so the window spans at least from the lowest far edge to the highest near edge
        low_x = low_y = float("inf")
        high_x = high_y = float("-inf")
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer == BOUNDARY[0]:
                continue
            for shape in layout.top_cell().each_shape(layer):
                box = shape.dbbox()
                low_x, low_y = min(low_x, box.right), min(low_y, box.top)
                high_x, high_y = max(high_x, box.left), max(high_y, box.bottom)
        if low_x == float("inf"):
            raise SystemExit(f"{path}: no shapes to place the window")
        x, y = (low_x + high_x) / 2, (low_y + high_y) / 2
        columns, rows = grid(die)
        found.add((min(columns - 1, int(x / WINDOW)), min(rows - 1, int(y / WINDOW))))
    return len(files), found


def markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.exists(path):
        raise SystemExit(f"{folder}: no violations.txt")
    counts = collections.Counter()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: unread line")
            counts[fields[0]] += 1
    return counts


def touched_windows(path):
    found = set()
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                raise SystemExit(f"{path}:{number}: unread line")
            found.add((int(fields[0]), int(fields[1])))
    if not found:
        raise SystemExit(f"{path}: no windows")
    return found


def macro_boxes(def_path, lef_path):
    """(x0, y0, x1, y1) in um of every component of the DEF whose master is a macro of the LEF."""
    sizes = {}
    name = None
    with open(lef_path) as lef:
        for line in lef:
            fields = line.split()
            if fields[:1] == ["MACRO"] and len(fields) > 1:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name is not None:
                sizes[name] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise SystemExit(f"{lef_path}: no macro sizes")
    units = None
    boxes = []
    with open(def_path) as design:
        for line in design:
            fields = line.replace("(", " ").replace(")", " ").split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif len(fields) > 2 and fields[0] == "-" and fields[2] in sizes and ("FIXED" in fields or "PLACED" in fields):
                if units is None:
                    raise SystemExit(f"{def_path}: components before UNITS")
                at = fields.index("FIXED") if "FIXED" in fields else fields.index("PLACED")
                x, y, orient = float(fields[at + 1]) / units, float(fields[at + 2]) / units, fields[at + 3]
                width, height = sizes[fields[2]]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise SystemExit(f"{def_path}: no placed macro of {lef_path}")
    return boxes


def main():
    arguments = sys.argv[1:]
    touched = None
    macros = None
    while arguments[:1] in (["--touched"], ["--macros"]):
        if arguments[0] == "--touched":
            if len(arguments) < 2:
                raise SystemExit(__doc__)
            touched = touched_windows(arguments[1])
            arguments = arguments[2:]
        else:
            if len(arguments) < 3:
                raise SystemExit(__doc__)
            macros = macro_boxes(arguments[1], arguments[2])
            arguments = arguments[3:]
    folders = arguments
    if not folders:
        raise SystemExit(__doc__)
    die = None
    union = set()
    for folder in folders:
        if die is None:
            files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
            if not files:
                raise SystemExit(f"{folder}: no window files")
            layout = db.Layout()
            layout.read(files[0])
            die = layout.top_cell().dbbox()
        count, found = windows(folder, die)
        union |= found
        counts = markers(folder)
        print(f"{folder}: {count} window files, {len(found)} distinct windows, {sum(counts.values())} markers")
        if touched is not None:
            read = sorted(touched & found)
            print(f"  reads {len(read)} of the {len(touched)} touched windows: " + " ".join(f"{c},{r}" for c, r in read))
        for rule, number in sorted(counts.items()):
            print(f"  {rule:16s} {number:7d}")
    columns, rows = grid(die)
    print(f"all runs: {len(union)} of {columns * rows} windows read")
    if touched is not None:
        unread = sorted(touched - union)
        print(f"touched windows read by no run: {len(unread)} of {len(touched)}: " + " ".join(f"{c},{r}" for c, r in unread))
    if macros is not None:
        whole = partly = 0
        for column in range(columns):
            for row in range(rows):
                if (column, row) in union:
                    continue
                x0, y0, x1, y1 = column * WINDOW, row * WINDOW, (column + 1) * WINDOW, (row + 1) * WINDOW
                if any(a <= x0 and x1 <= c and b <= y0 and y1 <= d for a, b, c, d in macros):
                    whole += 1
                elif any(min(x1, c) > max(x0, a) and min(y1, d) > max(y0, b) for a, b, c, d in macros):
                    partly += 1
        unread = columns * rows - len(union)
        print(f"windows read by no run: {unread}, {whole} wholly over one of {len(macros)} macros, {partly} partly, "
              f"{unread - whole - partly} clear of them")
    lines = [''.join('#' if (column, row) in union else '.' for column in range(columns)) for row in reversed(range(rows))]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
