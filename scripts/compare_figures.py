#!/usr/bin/env python3
import argparse
import re
import sys

SIGNOFF = re.compile(r"^  (power_mw|macro_power_mw|clock_power_mw|leakage_power_mw|ir_drop_pct|ir_drop_mv) (-?[0-9.]+)$")
SUPPLY = re.compile(r"^  mean supply current ([0-9.]+) mA$")
SLVT = re.compile(r"^CHECK slvt_share \S+ ([0-9.]+)% SLVT of (\d+) cells$")
SESSION = re.compile(r"^session (SS|FF) (\S+)$")
GROUP = re.compile(r"^(clk|axi_clk) (flip-flops|SRAM): \d+ clock pins$")
INSERTION = re.compile(r"^  insertion (late|early|midway) +min \S+ mean (-?[0-9.]+) max \S+ ps$")

ROWS = [
    ("power_mw", "power (mW)"),
    ("macro_power_mw", "SRAM power (mW)"),
    ("clock_power_mw", "clock power (mW)"),
    ("leakage_power_mw", "leakage (mW)"),
    ("supply_ma", "mean supply current (mA)"),
    ("ir_drop_pct", "static drop (%)"),
    ("ir_drop_mv", "static drop (mV)"),
    ("slvt_pct", "SLVT share (% of cells)"),
    ("cells", "standard cells"),
]
for corner in ("SS", "FF"):
    for group in ("clk flip-flops", "clk SRAM", "axi_clk flip-flops"):
        for kind in ("midway", "late", "early"):
            ROWS.append((f"{corner} {group} {kind}", f"{group} insertion {kind}, mean at {corner} (ps)"))


def read(path):
    figures = {}
    session = group = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if match := SESSION.match(line):
                session = match.groups()
                group = None
            elif session is None and (match := SIGNOFF.match(line)):
                figures[match.group(1)] = float(match.group(2))
            elif session is None and (match := SUPPLY.match(line)):
                figures["supply_ma"] = float(match.group(1))
            elif match := SLVT.match(line):
                figures["slvt_pct"] = float(match.group(1))
                figures["cells"] = float(match.group(2))
            elif session and session[1] == "func" and (match := GROUP.match(line)):
                group = " ".join(match.groups())
            elif session and session[1] == "func" and group and (match := INSERTION.match(line)):
                figures[f"{session[0]} {group} {match.group(1)}"] = float(match.group(2))
    return figures


def main():
    parser = argparse.ArgumentParser(description="Integration figures of two layouts side by side.")
    parser.add_argument("--before", required=True, metavar="NAME=FIGURES")
    parser.add_argument("--after", required=True, metavar="NAME=FIGURES")
    arguments = parser.parse_args()
    columns = []
    for argument in (arguments.before, arguments.after):
        name, _, path = argument.partition("=")
        try:
            columns.append((name, read(path)))
        except OSError as error:
            print(f"error: {path}: {error.strerror}")
            return 2
    missing = [f"{key} in {name}" for key, _ in ROWS for name, figures in columns if key not in figures]
    width = max(len(title) for _, title in ROWS)
    print(f"{'figure':{width}}  {columns[0][0]:>12}  {columns[1][0]:>12}  {'change':>10}")
    for key, title in ROWS:
        values = [figures.get(key) for _, figures in columns]
        digits = 0 if key == "cells" else 2
        shown = ["missing" if value is None else f"{value:.{digits}f}" for value in values]
        change = "" if None in values else f"{values[1] - values[0]:+.{digits}f}"
        print(f"{title:{width}}  {shown[0]:>12}  {shown[1]:>12}  {change:>10}")
    if missing:
        print(f"error: no figure {', '.join(missing)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
