#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(spare_g\d+)_\S+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")


def main():
    parser = argparse.ArgumentParser(description="Copy of a DEF without the spare groups that have a cell in a box.")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="box in um")
    arguments = parser.parse_args()
    with open(arguments.source, encoding="utf-8") as handle:
        lines = handle.readlines()

    # groups with a cell in the box
    units = 1000
    groups = set()
    for line in lines:
        if match := UNITS.match(line):
            units = int(match.group(1))
        elif match := COMPONENT.match(line):
            x, y = int(match.group(2)) / units, int(match.group(3)) / units
            x0, y0, x1, y1 = arguments.box
            if x0 <= x <= x1 and y0 <= y <= y1:
                groups.add(match.group(1))
    if not groups:
        print(f"{arguments.source}: no spare group in the box", file=sys.stderr)
        return 1

    # their components, and their pins on every net
    names = "|".join(sorted(groups))
    component = re.compile(r"^\s*-\s+(?:%s)_\S+\s" % names)
    connection = re.compile(r"\(\s*(?:%s)_\S+\s+\S+\s*\)\s?" % names)
    count = re.compile(r"^(\s*COMPONENTS\s+)(\d+)(\s*;)")
    section = ""
    kept = []
    removed = 0
    for line in lines:
        if match := re.match(r"^\s*(COMPONENTS|END COMPONENTS)\b", line):
            section = "" if match.group(1).startswith("END") else "components"
        elif section and component.match(line):
            removed += 1
            continue
        kept.append(connection.sub("", line))
    with open(arguments.target, "w", encoding="utf-8") as handle:
        for line in kept:
            if match := count.match(line):
                line = f"{match.group(1)}{int(match.group(2)) - removed}{match.group(3)}\n"
            handle.write(line)
    print(f"removed {len(groups)} spare groups ({removed} cells): {' '.join(sorted(groups))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
