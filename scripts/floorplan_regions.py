"""Where each unit was placed, and how crowded the global route left each region, for the tall derivative's
floorplans.

Usage: floorplan_regions.py PLACED_DEF CONGESTION_GRID

The regions come from the SRAM field as placed: the west, east, south and north strips, the channels between
the SRAM columns, the mid-channel between the rows, and the SRAMs themselves. A strip takes the core's full width
(west, east) or the field's width (south, north). Each placed cell counts in the region that holds its origin,
under the unit named by the first part of its instance name; cells with no unit in their name (repair, hold and
tree buffers, ties, spares) count as "other". The congestion grid is the one that flow/congestion_grid.tcl writes
from the global route; each gcell counts in the region that holds its centre, with the demand of its worst layer
over the tracks left free there, as the congestion picture shows it.
"""
import math
import re
import sys

if len(sys.argv) != 3:
    raise SystemExit(__doc__)
def_path, grid_path = sys.argv[1:]

# placed DEF: units, die, components
units = 1000.0
components = []
macros = []
in_components = False
with open(def_path) as stream:
    text = stream.read()
match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not match:
    raise SystemExit(f"{def_path}: no UNITS line")
units = float(match.group(1))
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    raise SystemExit(f"{def_path}: no COMPONENTS section")
for entry in section.group(1).split(";"):
    entry = entry.strip()
    if not entry:
        continue
    fields = entry.split()
    if fields[0] != "-":
        raise SystemExit(f"{def_path}: unread component entry {entry[:80]}")
    name, master = fields[1], fields[2]
    placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
    if not placed:
        continue
    x, y = int(placed.group(1)) / units, int(placed.group(2)) / units
    components.append((name, master, x, y))
if not components:
    raise SystemExit(f"{def_path}: no placed component")

# congestion grid: die, SRAMs, gcells
die = None
columns = rows = layers = None
gcells = []
with open(grid_path) as stream:
    for line in stream:
        fields = line.split()
        if not fields or fields[0] == "#":
            continue
        if fields[0] == "die":
            die = tuple(map(float, fields[1:5]))
        elif fields[0] == "macro":
            macros.append((fields[1], tuple(map(float, fields[2:6]))))
        elif fields[0] == "columns":
            columns = [float(value) for value in fields[1:]]
        elif fields[0] == "rows":
            rows = [float(value) for value in fields[1:]]
        elif fields[0] == "layers":
            layers = fields[1:]
        elif fields[0] == "gcell":
            gcells.append([int(value) for value in fields[1:]])
        else:
            raise SystemExit(f"{grid_path}: unknown line {line.strip()}")
if die is None or columns is None or rows is None or layers is None or not gcells:
    raise SystemExit(f"{grid_path}: die, columns, rows, layers or gcells missing")
if len(macros) != 8:
    raise SystemExit(f"{grid_path}: {len(macros)} SRAMs, not 8")

# field and its gaps, from the SRAMs
field = (min(box[0] for _, box in macros), min(box[1] for _, box in macros),
         max(box[2] for _, box in macros), max(box[3] for _, box in macros))
column_spans = sorted({(round(box[0], 3), round(box[2], 3)) for _, box in macros})
row_spans = sorted({(round(box[1], 3), round(box[3], 3)) for _, box in macros})
if len(column_spans) != 4 or len(row_spans) != 2:
    raise SystemExit(f"{grid_path}: the SRAMs do not stand in four columns and two rows")
letters = "ABCD"
channels = []
for index in range(3):
    left, right = column_spans[index][1], column_spans[index + 1][0]
    if right - left > 1.0:
        channels.append((f"{letters[index]}-{letters[index + 1]} channel", left, right))
mid = (row_spans[0][1], row_spans[1][0])


def region(x, y):
    if x < field[0]:
        return "west strip"
    if x >= field[2]:
        return "east strip"
    if y < field[1]:
        return "south strip"
    if y >= field[3]:
        return "north strip"
    for name, box in macros:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return "over SRAMs"
    for name, left, right in channels:
        if left <= x < right:
            return name
    if mid[0] <= y < mid[1]:
        return "mid-channel"
    return "field, other"


order = ["west strip", "east strip", "south strip", "north strip"] + [name for name, _, _ in channels] + \
    ["mid-channel", "field, other", "over SRAMs"]

print(f"placed design {def_path}")
print("field %.3f %.3f to %.3f %.3f um; strips west %.3f, east %.3f, south %.3f, north %.3f um" % (
    *field, field[0] - 1.08, die[2] - 1.08 - field[2], field[1] - 1.08, die[3] - 1.08 - field[3]))

# cells and flip-flops of each unit in each region
counts = {}
for name, master, x, y in components:
    if master.startswith("fakeram") or master.startswith("TAPCELL") or master.startswith("FILLER") \
            or master.startswith("DECAP"):
        continue
    unit = name.split(".")[0] if "." in name else "other"
    if unit.startswith("\\"):
        unit = unit[1:]
    flop = master.startswith("SDF") or master.startswith("DFF") or master.startswith("DHL") \
        or master.startswith("DLL")
    key = (unit, region(x, y))
    cells, flops = counts.get(key, (0, 0))
    counts[key] = (cells + 1, flops + (1 if flop else 0))
unit_names = sorted({unit for unit, _ in counts}, key=lambda unit: (unit == "other", unit))
used = [name for name in order if any((unit, name) in counts for unit in unit_names)]
print("cells (flip-flops) of each unit by region")
print("  %-18s" % "unit" + "".join("%17s" % name for name in used) + "%10s" % "total")
for unit in unit_names:
    row = "  %-18s" % unit
    total = 0
    for name in used:
        cells, flops = counts.get((unit, name), (0, 0))
        total += cells
        row += "%17s" % (f"{cells} ({flops})" if cells else "-")
    print(row + "%10d" % total)

# congestion by region: each gcell's worst layer, demand over free tracks, as the picture reads it
ratios = {}
over = {}
for cell in gcells:
    i, j = cell[0], cell[1]
    x1 = columns[i + 1] if i + 1 < len(columns) else die[2]
    y1 = rows[j + 1] if j + 1 < len(rows) else die[3]
    x, y = (columns[i] + x1) / 2, (rows[j] + y1) / 2
    if not (1.08 <= x < die[2] - 1.08 and 1.08 <= y < die[3] - 1.08):
        continue
    worst = None
    overflowing = False
    for index in range(len(layers)):
        capacity, usage, blocked = cell[2 + 3 * index:5 + 3 * index]
        blocked = min(blocked, usage)
        free = capacity - blocked
        demand = usage - blocked
        if usage > capacity:
            overflowing = True
        if free > 0:
            ratio = demand / free
        elif demand > 0:
            ratio = math.inf
        else:
            continue
        worst = ratio if worst is None else max(worst, ratio)
    name = region(x, y)
    if worst is not None:
        ratios.setdefault(name, []).append(min(worst, 10.0))
    if overflowing:
        over[name] = over.get(name, 0) + 1
print(f"congestion {grid_path}: worst layer's demand over free tracks, by gcell")
print("  %-18s%8s%8s%8s%10s%11s" % ("region", "gcells", "mean", "90th", "over 80%", "over cap."))
for name in order:
    values = sorted(ratios.get(name, []))
    if not values:
        continue
    tenth = values[min(len(values) - 1, int(0.9 * len(values)))]
    print("  %-18s%8d%7.0f%%%7.0f%%%10d%11d" % (name, len(values), 100 * sum(values) / len(values), 100 * tenth,
                                             sum(1 for value in values if value > 0.8), over.get(name, 0)))
