"""The flow's KLayout deck over the whole GDS, in tiles.

The deck takes hours on the whole die in one run, so the die is cut into tiles with a border, each tile is checked
on its own, and a marker counts in the tile whose inner part holds its centre. The markers that a cut makes lie in
the border and are dropped. This locates markers; it judges nothing.

TILES, a list such as 6:1,6:2 of tile rows and columns counted from the lower left, checks those tiles alone.

usage: drc_tiles.py GDS DECK OUT_DIR [TILE_UM] [JOBS] [TILES]
"""
import collections
import concurrent.futures
import os
import subprocess
import sys

import klayout.db as db
import klayout.rdb as rdb

BORDER_UM = 1.5


def cut(gds, out_dir, tile_um, wanted=None):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    box = top.dbbox()
    tiles = []
    y = box.bottom
    row = 0
    while y < box.top:
        x = box.left
        column = 0
        while x < box.right:
            if wanted is not None and (row, column) not in wanted:
                x += tile_um
                column += 1
                continue
            inner = db.DBox(x, y, min(x + tile_um, box.right), min(y + tile_um, box.top))
            outer = inner.enlarged(BORDER_UM, BORDER_UM) & box
            name = f"tile_{row:02d}_{column:02d}"
            cell = layout.clip(top.cell_index(), outer)
            layout.cell(cell).name = name
            options = db.SaveLayoutOptions()
            options.select_cell(cell)
            path = os.path.join(out_dir, name + ".gds")
            layout.write(path, options)
            tiles.append((name, inner, outer))
            x += tile_um
            column += 1
        y += tile_um
        row += 1
    return box, tiles


def check(deck, out_dir, name):
    gds = os.path.join(out_dir, name + ".gds")
    report = os.path.join(out_dir, name + ".lyrdb")
    with open(os.path.join(out_dir, name + ".log"), "w") as log:
        result = subprocess.run(["klayout", "-b", "-zz", "-rd", f"in_gds={gds}", "-rd", f"report_file={report}", "-r", deck],
                                stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(report):
        raise RuntimeError(f"the deck failed on {name}: see {name}.log")
    os.remove(gds)
    return name, report


def markers(report):
    """(cell, rule, box) of each marker; a marker of a cell's own layout is in that cell's coordinates."""
    database = rdb.ReportDatabase("")
    database.load(report)
    for item in database.each_item():
        category = database.category_by_id(item.category_id())
        # one category of the deck has a blank name, and its rule stands in its description
        name = category.name() if callable(category.name) else category.name
        description = category.description() if callable(category.description) else category.description
        rule = name if name.strip() else description
        cell = database.cell_by_id(item.cell_id()).name()
        for value in item.each_value():
            shape = value.box() if value.is_box() else value.polygon().bbox() if value.is_polygon() else \
                value.edge().bbox() if value.is_edge() else value.edge_pair().bbox() if value.is_edge_pair() else None
            if shape is None:
                raise RuntimeError(f"unread marker of {rule} in {report}")
            yield cell, rule.split(" ")[0], shape


def main():
    gds, deck, out_dir = (os.path.abspath(path) for path in sys.argv[1:4])
    tile_um = float(sys.argv[4]) if len(sys.argv) > 4 else 25.0
    jobs = int(sys.argv[5]) if len(sys.argv) > 5 else 8
    wanted = None
    if len(sys.argv) > 6:
        wanted = {tuple(int(part) for part in tile.split(":")) for tile in sys.argv[6].split(",")}
    os.makedirs(out_dir, exist_ok=True)
    die, tiles = cut(gds, out_dir, tile_um, wanted)
    if wanted is not None and len(tiles) != len(wanted):
        raise SystemExit(f"{len(wanted) - len(tiles)} of the tiles asked for lie outside the die")
    by_name = {name: (inner, outer) for name, inner, outer in tiles}
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        reports = list(pool.map(lambda name: check(deck, out_dir, name), by_name))
    # Markers of the tile's own cell are placed; those of an unclipped cell are of that cell's own layout, found
    # once whatever its instances; the cut makes clipped copies of cells (named with a $), whose markers are dropped.
    found = collections.defaultdict(list)
    in_cells = collections.defaultdict(set)
    for name, report in reports:
        inner, outer = by_name[name]
        for cell, rule, shape in markers(report):
            if cell == name:
                if inner.contains(shape.center()):
                    found[rule].append(shape)
            elif "$" not in cell:
                in_cells[rule].add(cell)
    with open(os.path.join(out_dir, "markers.txt"), "w") as listing:
        for rule in sorted(found):
            for shape in found[rule]:
                listing.write(f"{rule} {shape.left:.3f} {shape.bottom:.3f} {shape.right:.3f} {shape.top:.3f}\n")
    print(f"{len(tiles)} tiles of {tile_um:g} um over {die.width():.3f} x {die.height():.3f} um")
    print("markers between cells and in the wiring:")
    for rule in sorted(found, key=lambda rule: -len(found[rule])):
        print(f"  {rule:20s} {len(found[rule]):7d}")
    print("rules broken inside a cell's own layout:")
    for rule in sorted(in_cells):
        print(f"  {rule:20s} {' '.join(sorted(in_cells[rule]))}")


if __name__ == "__main__":
    main()
