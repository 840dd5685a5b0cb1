"""Windows of the die that sign-off's DRC runs read, and their markers by rule.

Each window file of a run holds the shapes that touch one window of a grid of 10 um windows over the die (25 by 25
on the square die, 22 by 28 on the tall derivative's), with whole cells at its edges. A window is placed between the far edge of its shapes that lies lowest and the near edge that lies
highest. The markers come from the run's violations.txt.

With --touched, a file of "column row" lines (flow/change_windows.tcl), it also says which of those windows each
run read and which no run read.

usage: drc_windows.py [--touched WINDOWS] DRC_FOLDER [DRC_FOLDER ...]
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


def main():
    arguments = sys.argv[1:]
    touched = None
    if arguments[:1] == ["--touched"]:
        if len(arguments) < 2:
            raise SystemExit(__doc__)
        touched = touched_windows(arguments[1])
        arguments = arguments[2:]
    folders = arguments
    if not folders:
        raise SystemExit(__doc__)
    die = None
    union = set()
    for folder in folders:
        if die is None:
            layout = db.Layout()
            layout.read(sorted(glob.glob(os.path.join(folder, "window*.gds")))[0])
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
    lines = [''.join('#' if (column, row) in union else '.' for column in range(columns)) for row in reversed(range(rows))]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
