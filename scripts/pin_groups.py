"""Edge, layer and first and last position of each port group of a DEF, as a table for the integration notes."""
import fnmatch
import re
import sys

GROUPS = [
    ("eq_", ["eq_*"]),
    ("clocks, resets, scan_en", ["clk", "axi_clk", "rst_n", "axi_rst_n", "scan_en"]),
    ("scan_in, scan_out", ["scan_in*", "scan_out*"]),
    ("s_axi_", ["s_axi_*"]),
    ("dr_", ["dr_*"]),
    ("thru_in_", ["thru_in_*"]),
    ("thru_out_", ["thru_out_*"]),
]


def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no PINS section")
    pins = {}
    for entry in section.group(1).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name or "USE POWER" in entry or "USE GROUND" in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not layer or not place:
            raise SystemExit(f"{path}: pin {name.group(1)} has no layer or place")
        pins[name.group(1)] = (layer.group(1), int(place.group(1)), int(place.group(2)))
    return units, die, pins


def main():
    units, die, pins = read_pins(sys.argv[1])
    seen = set()
    print(f"die {die[2] / units:.3f} x {die[3] / units:.3f} um, {len(pins)} signal pins")
    print("| group | pins | edge | layer | first (um) | last (um) |")
    print("|---|---|---|---|---|---|")
    for label, patterns in GROUPS:
        names = [n for n in pins if any(fnmatch.fnmatchcase(n, p) for p in patterns)]
        if not names:
            raise SystemExit(f"no pin in group {label}")
        seen.update(names)
        edges = set()
        layers = set()
        along = []
        for n in names:
            layer, x, y = pins[n]
            layers.add(layer)
            distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
            edge = min(distances, key=distances.get)
            edges.add(edge)
            along.append((x if edge in ("south", "north") else y) / units)
        if len(edges) != 1:
            raise SystemExit(f"group {label} lies on edges {sorted(edges)}")
        edge = edges.pop()
        coordinate = "x" if edge in ("south", "north") else "y"
        print(f"| {label} | {len(names)} | {edge} | {', '.join(sorted(layers))} | {coordinate} {min(along):.3f} | {coordinate} {max(along):.3f} |")
    left = sorted(set(pins) - seen)
    if left:
        raise SystemExit(f"pins in no group: {left[:5]}")


if __name__ == "__main__":
    main()
