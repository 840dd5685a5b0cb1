import argparse
import csv
import hashlib
import json
import os
import re
import statistics
import tomllib

BUS = re.compile(r"^(.*)\[(\d+)\]$")
RECT = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACE = re.compile(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")

INTERFACES = [
    ("clocks and resets", r"clk|axi_clk|rst_n|axi_rst_n"),
    ("equalizer stream", r"eq_.*"),
    ("derotated stream", r"dr_.*"),
    ("through bus in", r"thru_in_.*"),
    ("through bus out", r"thru_out_.*"),
    ("AXI4-Lite", r"s_axi_.*"),
    ("scan", r"scan_.*"),
]


def fail(message):
    raise SystemExit(f"report_integration: {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


# pin shapes in die coordinates, for every orientation that DEF allows
def transform(orientation, x, y):
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orientation not in table:
        fail(f"pin orientation {orientation} is not known")
    return table[orientation]


def read_pins(text, scale):
    pins = {}
    for statement in section(text, "PINS").split(";"):
        statement = statement.strip()
        if not statement:
            continue
        name = statement.split()[1]
        place = PLACE.search(statement)
        rects = RECT.findall(statement)
        if not place or not rects:
            fail(f"pin {name} has no placed shape")
        origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, *corners in rects:
            x1, y1 = transform(orientation, int(corners[0]), int(corners[1]))
            x2, y2 = transform(orientation, int(corners[2]), int(corners[3]))
            shapes.append((layer, (origin_x + min(x1, x2)) / scale, (origin_y + min(y1, y2)) / scale,
                           (origin_x + max(x1, x2)) / scale, (origin_y + max(y1, y2)) / scale))
        pins[name] = shapes
    return pins


def special_nets(text):
    nets = {}
    for statement in section(text, "SPECIALNETS").split(";"):
        fields = statement.split()
        if len(fields) > 1 and fields[0] == "-":
            nets[fields[1]] = statement
    if set(nets) != {"VDD", "VSS"}:
        fail(f"SPECIALNETS holds {sorted(nets)}, not VDD and VSS")
    return nets


def edge_of(shape, width, height):
    layer, x1, y1, x2, y2 = shape
    gaps = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(gaps, key=gaps.get)
    return edge, gaps[edge]


def steps(positions):
    ordered = sorted(positions)
    return [round(b - a, 4) for a, b in zip(ordered, ordered[1:])]


def describe_steps(values):
    if not values:
        return "single pin"
    return f"pitch min {min(values):.3f} median {statistics.median(values):.3f} max {max(values):.3f} um"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--record-name", default="shawville_cpe")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--signoff-report", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.def_file, "rb") as handle:
        raw = handle.read()
    digest = hashlib.sha256(raw).hexdigest()
    text = raw.decode()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        fail("the DEF has no UNITS or DIEAREA line")
    scale = int(units.group(1))
    width = (int(die.group(3)) - int(die.group(1))) / scale
    height = (int(die.group(4)) - int(die.group(2))) / scale
    pins = read_pins(text, scale)
    lines = [f"run {args.run}", f"layout {args.def_file}", f"layout sha256 {digest}",
             f"die {width:.3f} x {height:.3f} um", ""]

    # signal pins by interface and bus
    lines.append("pins")
    signal = {name: shapes for name, shapes in pins.items() if name not in ("VDD", "VSS")}
    for title, pattern in INTERFACES:
        members = sorted(name for name in signal if re.fullmatch(pattern, name))
        if not members:
            fail(f"no pin of the {title}")
        buses = {}
        for name in members:
            match = BUS.match(name)
            buses.setdefault(match.group(1) if match else name, []).append(name)
        lines.append(f"{title}: {len(members)} pins")
        for bus, names in sorted(buses.items()):
            shapes = [signal[name][0] for name in names]
            edges = sorted({edge_of(shape, width, height)[0] for shape in shapes})
            layers = sorted({shape[0] for shape in shapes})
            inset = max(edge_of(shape, width, height)[1] for shape in shapes)
            along = [((s[1] + s[3]) / 2 if edges[0] in ("south", "north") else (s[2] + s[4]) / 2) for s in shapes]
            size = {f"{s[3] - s[1]:.3f} x {s[4] - s[2]:.3f}" for s in shapes}
            lines.append(f"  {bus}: {len(names)} on {'/'.join(edges)} {'/'.join(layers)}, "
                         f"{min(along):.3f} to {max(along):.3f} um, {describe_steps(steps(along))}, "
                         f"shape {'/'.join(sorted(size))} um, at most {inset:.3f} um from the edge")

    # every edge as a whole, pins of all interfaces together
    by_edge = {}
    for name, shapes in signal.items():
        edge, _ = edge_of(shapes[0], width, height)
        shape = shapes[0]
        by_edge.setdefault(edge, []).append((shape[1] + shape[3]) / 2 if edge in ("south", "north") else (shape[2] + shape[4]) / 2)
    for edge in ("west", "east", "south", "north"):
        positions = by_edge.get(edge, [])
        lines.append(f"{edge} edge: {len(positions)} pins, {describe_steps(steps(positions))}")
    lines.append("")

    # through bus, each north pin over its south pin
    lines.append("through bus alignment")
    offsets = []
    for name in signal:
        if not name.startswith("thru_in_"):
            continue
        partner = name.replace("thru_in_", "thru_out_", 1)
        if partner not in signal:
            fail(f"{name} has no {partner}")
        south, north = signal[name][0], signal[partner][0]
        offsets.append((abs((north[1] + north[3]) / 2 - (south[1] + south[3]) / 2), name))
        if edge_of(south, width, height)[0] != "south" or edge_of(north, width, height)[0] != "north":
            fail(f"{name} or {partner} is not on its edge")
    outputs = [name for name in signal if name.startswith("thru_out_")]
    if len(outputs) != len(offsets):
        fail(f"{len(offsets)} thru_in pins against {len(outputs)} thru_out pins")
    worst, worst_name = max(offsets)
    lines.append(f"{len(offsets)} bits, largest x offset between a thru_out pin and its thru_in pin "
                 f"{worst:.3f} um ({worst_name})")
    lines.append("")

    # power pins and straps
    lines.append("power")
    for net in ("VDD", "VSS"):
        shapes = pins.get(net)
        if not shapes:
            fail(f"no pin {net}")
        layers = sorted({s[0] for s in shapes})
        centres = sorted((s[1] + s[3]) / 2 for s in shapes)
        widths = {round(s[3] - s[1], 3) for s in shapes}
        bottom = min(s[2] for s in shapes)
        top = max(s[4] for s in shapes)
        lines.append(f"{net} pins: {len(shapes)} straps on {'/'.join(layers)}, width {'/'.join(f'{w:.3f}' for w in sorted(widths))} um, "
                     f"first centre x {centres[0]:.3f} um, last {centres[-1]:.3f} um, {describe_steps(steps(centres))}, "
                     f"y {bottom:.3f} to {top:.3f} um")
    for net, statement in special_nets(text).items():
        for layer, horizontal in (("M8", True), ("M9", False)):
            found = [stripe for stripe in STRIPE.findall(statement) if stripe[0] == layer and int(stripe[1]) > 1000]
            if not found:
                fail(f"{net} has no {layer} straps in SPECIALNETS")
            extent = width if horizontal else height
            whole, partial = set(), 0
            for _, _, x1, y1, x2, y2 in found:
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                length = abs(int(x2) - int(x1) if horizontal else int(y2) - int(y1)) / scale
                if length < 0.9 * extent:
                    partial += 1
                else:
                    whole.add(int(y1 if horizontal else x1) / scale)
            lines.append(f"{net} {layer} straps: {len(whole)} {'horizontal' if horizontal else 'vertical'} over the core, "
                         f"width {int(found[0][1]) / scale:.3f} um, first at {min(whole):.3f} um, "
                         f"{describe_steps(steps(whole))}, {partial} shorter segments")
    pitches = steps(sorted((s[1] + s[3]) / 2 for s in pins["VDD"]))
    pitch = statistics.median(pitches)
    lines.append(f"die width over the VDD pitch: {width / pitch:.4f}, so copies side by side shift the pattern by "
                 f"{width % pitch:.3f} um")
    lines.append("")

    # scan chains from the order file
    lines.append("scan chain order file")
    lengths = {}
    with open(args.chains) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{args.chains}:{number} cannot be read")
            lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    lines.append(f"{args.chains}: {len(lengths)} chains, {sum(lengths.values())} flip-flops")
    for chain in sorted(lengths):
        lines.append(f"  chain {chain}: {lengths[chain]}")
    lines.append("")

    # sign-off figures as last recorded, and from a sign-off report where one is given
    lines.append("sign-off figures")
    with open(args.record) as handle:
        record = {row["figure"]: row["value"] for row in csv.DictReader(handle) if row["name"] == args.record_name}
    for figure in ("power_mw", "setup_slack_ns", "hold_slack_ns"):
        if figure not in record:
            fail(f"{args.record} has no {figure} of {args.record_name}")
        lines.append(f"record {args.record} ({args.record_name}): {figure} {record[figure]}")
    with open(args.limits, "rb") as handle:
        limit = tomllib.load(handle)["limits"]["ir_drop_pct"]
    lines.append(f"static drop limit {limit}% per rail ({args.limits})")
    if args.signoff_report:
        with open(args.signoff_report) as handle:
            report = json.load(handle)
        figures = report["figures"]
        read = [value for name, value in report["inputs"].items() if name.endswith(".def")]
        same = "the same layout" if digest in read else "another layout"
        lines.append(f"report {args.signoff_report}: verdict {report['verdict']}, read {same}")
        wanted = ["power_mw", "macro_power_mw", "clock_power_mw", "leakage_power_mw", "workload_ns", "ir_drop_pct",
                  "ir_drop_mv"]
        wanted += [f"{kind}_slack_{mode}_{corner}_ns" for mode in ("func", "shift") for corner in ("SS", "FF")
                   for kind in ("setup", "hold")]
        for figure in wanted:
            if figure not in figures:
                fail(f"{args.signoff_report} has no {figure}")
            if "_slack_" in figure:
                lines.append(f"  {figure[:-3]} {figures[figure] * 1000:.1f} ps")
            else:
                lines.append(f"  {figure} {figures[figure]:.2f}")
        drop = figures["ir_drop_pct"]
        supply = figures["ir_drop_mv"] / drop * 100
        lines.append(f"  drop share of the limit {100 * drop / limit:.0f}%, left of the limit "
                     f"{limit - drop:.2f}% ({(limit - drop) * supply / 100:.1f} mV of {supply:.0f} mV)")
        lines.append(f"  mean supply current {figures['power_mw'] / supply * 1000:.1f} mA")
    else:
        lines.append("report: none given")

    lines.append("")
    lines.append("end of layout figures")
    with open(args.out + ".part", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".part", args.out)


if __name__ == "__main__":
    main()
