#!/usr/bin/env python3
import argparse
import re
import sys


def read_def(path):
    with open(path) as file:
        text = file.read()
    start = re.search(r"^NETS \d+ ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit(f"{path}: no NETS section")
    entries = {}
    for entry in re.split(r"(?m)^(?=    - )", text[start.end():end.start()]):
        if not entry:
            continue
        name = entry.split(None, 2)[1]
        if name in entries:
            sys.exit(f"{path}: net {name} appears twice")
        entries[name] = entry
    return text[:start.end()], entries, text[end.start():]


def connections(entry):
    return re.sub(r"\s*(\+ (ROUTED|FIXED|COVER) .*)?;\s*$", "", entry, flags=re.S)


def section(text, name):
    found = re.search(rf"^{name} .*?^END {name}\n", text, re.M | re.S)
    return found.group(0) if found else ""


def splice(unrouted, routed, nets):
    head, entries, tail = unrouted
    return head + "".join(routed[1].get(name, entry) if name in nets else entry for name, entry in entries.items()) + tail


def check(unrouted, routed, spliced, nets):
    faults = []
    head, entries, tail = unrouted
    if spliced[0] != head or spliced[2] != tail:
        faults.append("the text outside NETS differs from the input")
    if section(routed[0], "VIAS") != section(head, "VIAS"):
        faults.append("the router's VIAS differ from the input's")
    if list(spliced[1]) != list(entries):
        faults.append("the NETS entries are not the input's nets in the input's order")
    missing = [name for name in nets if name not in entries]
    if missing:
        faults.append(f"{len(missing)} nets to route are not in the input: {' '.join(missing[:5])}")
    unrouted_nets = []
    for name in nets:
        entry = spliced[1].get(name)
        if entry is None or entry != routed[1].get(name) or "+ ROUTED " not in entry:
            unrouted_nets.append(name)
        elif connections(entry) != connections(entries.get(name, "")):
            faults.append(f"the pins of {name} differ from the input's")
    if unrouted_nets:
        faults.append(f"{len(unrouted_nets)} nets lack the router's wiring: {' '.join(unrouted_nets[:5])}")
    changed = [name for name, entry in spliced[1].items() if name not in nets and entries.get(name) != entry]
    if changed:
        faults.append(f"{len(changed)} other nets changed: {' '.join(changed[:5])}")
    print(f"eco1 splice: {len(nets) - len(unrouted_nets)} of {len(nets)} nets carry the router's wiring,"
          f" {len(entries) - len(nets) - len(changed)} other nets unchanged, {len(changed)} changed")
    for fault in faults:
        print(f"eco1 splice: {fault}")
    return not faults


def main():
    parser = argparse.ArgumentParser(description="Puts the routed nets' wiring into a copy of the unrouted DEF.")
    parser.add_argument("--unrouted", required=True, help="DEF before routing")
    parser.add_argument("--routed", required=True, help="DEF from the routing session")
    parser.add_argument("--nets", required=True, help="names of the routed nets, one a line")
    parser.add_argument("--out", required=True, help="spliced DEF")
    parser.add_argument("--check-only", action="store_true", help="check an existing spliced DEF")
    arguments = parser.parse_args()

    with open(arguments.nets) as file:
        nets = set(file.read().split())
    unrouted = read_def(arguments.unrouted)
    routed = read_def(arguments.routed)
    if not arguments.check_only:
        with open(arguments.out, "w") as file:
            file.write(splice(unrouted, routed, nets))
    if not check(unrouted, routed, read_def(arguments.out), nets):
        sys.exit(1)


main()
