import math
import sys

import klayout.db as db
import klayout.lay as lay

grid_file, image_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# gcell grid of the routed stage
macros = []
gcells = []
for line in open(grid_file):
    fields = line.split()
    if not fields or fields[0] == "#":
        continue
    if fields[0] == "die":
        die = db.DBox(*map(float, fields[1:5]))
    elif fields[0] == "macro":
        macros.append((fields[1], db.DBox(*map(float, fields[2:6]))))
    elif fields[0] == "columns":
        columns = [float(value) for value in fields[1:]]
    elif fields[0] == "rows":
        rows = [float(value) for value in fields[1:]]
    elif fields[0] == "layers":
        layers = fields[1:]
    elif fields[0] == "gcell":
        gcells.append([int(value) for value in fields[1:]])
    else:
        raise SystemExit(f"{grid_file}: unknown line {line.strip()}")

# Each gcell shows its worst layer: the demand of the nets over the tracks left to them. The blocked count is
# capped at the routed usage, because the route without nets also counts the SRAMs' own M4 pins as obstructions.
# An overflow is what the router counts as one, routed usage over capacity on a layer.
bins = [
    (0.1, 0x202070, "under 10%"),
    (0.2, 0x2840a8, "10 to 20%"),
    (0.3, 0x2868d8, "20 to 30%"),
    (0.4, 0x1890d8, "30 to 40%"),
    (0.5, 0x18b0a8, "40 to 50%"),
    (0.6, 0x40c060, "50 to 60%"),
    (0.7, 0xa0d030, "60 to 70%"),
    (0.8, 0xf0d020, "70 to 80%"),
    (0.9, 0xf89020, "80 to 90%"),
    (1.0, 0xe83018, "90 to 100%"),
    (math.inf, 0xff50ff, "over 100%"),
]
counts = [0] * len(bins)
totals = {name: [0, 0] for name in layers}
overflows = []
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
bin_layers = [layout.layer(index + 1, 0) for index in range(len(bins))]
for cell in gcells:
    i, j = cell[0], cell[1]
    worst = None
    for index, name in enumerate(layers):
        capacity, usage, blocked = cell[2 + 3 * index:5 + 3 * index]
        blocked = min(blocked, usage)
        free = capacity - blocked
        demand = usage - blocked
        totals[name][0] += demand
        totals[name][1] += free
        if usage > capacity:
            x = (columns[i] + (columns[i + 1] if i + 1 < len(columns) else die.right)) / 2
            y = (rows[j] + (rows[j + 1] if j + 1 < len(rows) else die.top)) / 2
            overflows.append((x, y, name))
        if free > 0:
            ratio = demand / free
        elif demand > 0:
            ratio = math.inf
        else:
            continue
        worst = ratio if worst is None else max(worst, ratio)
    if worst is None:
        continue
    index = next(k for k, (edge, color, text) in enumerate(bins) if worst < edge or (edge == 1.0 and worst == 1.0))
    counts[index] += 1
    x1 = columns[i + 1] if i + 1 < len(columns) else die.right
    y1 = rows[j + 1] if j + 1 < len(rows) else die.top
    top.shapes(bin_layers[index]).insert(db.DBox(columns[i], rows[j], x1, y1))

# SRAMs, die and overflow marks over the map
outline_layer = layout.layer(100, 0)
text_layer = layout.layer(101, 0)
top.shapes(outline_layer).insert(die)
for name, box in macros:
    top.shapes(outline_layer).insert(box)
    label = name.split(".")[-2] if "." in name else name
    top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(box.left + 2, box.top - 6))))
marks = []
for x, y, name in overflows:
    if any(abs(x - mark_x) < 3 and abs(y - mark_y) < 3 and name == mark_name for mark_x, mark_y, mark_name in marks):
        continue
    marks.append((x, y, name))
    top.shapes(outline_layer).insert(db.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
    top.shapes(text_layer).insert(db.DText(name, db.DTrans(db.DVector(x + 2.5, y - 1.5))))

# legend right of the die
legend_x = die.right + 8
legend_y = die.top - 17
top.shapes(text_layer).insert(db.DText("worst layer of M2 to M7,", db.DTrans(db.DVector(legend_x, die.top - 4))))
top.shapes(text_layer).insert(db.DText("demand over free tracks", db.DTrans(db.DVector(legend_x, die.top - 9))))
top.shapes(text_layer).insert(db.DText("and gcells in each band", db.DTrans(db.DVector(legend_x, die.top - 14))))
for index, (edge, color, text) in enumerate(bins):
    y = legend_y - 9 * (index + 1)
    top.shapes(bin_layers[index]).insert(db.DBox(legend_x, y, legend_x + 6, y + 6))
    top.shapes(text_layer).insert(db.DText(f"{text}  {counts[index]}", db.DTrans(db.DVector(legend_x + 9, y + 1))))
y = legend_y - 9 * (len(bins) + 1)
top.shapes(outline_layer).insert(db.DBox(legend_x, y, legend_x + 6, y + 6))
top.shapes(text_layer).insert(db.DText(f"boxed, over capacity  {len(overflows)}", db.DTrans(db.DVector(legend_x + 9, y + 1))))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffffff")
view.set_config("default-text-size", "4")
view.set_config("text-font", "2")
view.clear_layers()
for index, (edge, color, text) in enumerate(bins):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, color in (("100/0", 0xffffff), ("101/0", 0xffffff)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 1
    properties.width = 2
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
area = db.DBox(die.left - 4, die.bottom - 4, die.right + 100, die.top + 4)
view.zoom_box(area)
view.save_image(image_file, width, round(width * area.height() / area.width()))

worst_bin = max(k for k in range(len(bins)) if counts[k] > 0)
print(f"congestion picture: {len(gcells)} gcells, worst in {bins[worst_bin][2]}, {sum(counts[8:])} at 80% or more, "
      f"{len(overflows)} gcell layers over capacity")
for name in layers:
    print(f"congestion picture: {name} demand {totals[name][0]} over {totals[name][1]} free tracks")
