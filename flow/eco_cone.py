#!/usr/bin/env python3
"""Fan-in cones of the registers and clock gates that a functional change adds.

Reads the released and the patched synthesized netlists and writes a Tcl file for the layout ECO: the cells of
every new register's and new clock gate's fan-in cone, back to registers that both netlists have and to ports,
with the connections of each pin. Gate and net names of two synthesis runs do not match, so the cone's
combinational cells and nets are new, and only registers and ports are looked up in the layout.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")


def read_lef_outputs(paths):
    outputs = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path):
    cells = {}
    ports = {}
    current = None
    for line in open(path):
        match = PORT.match(line)
        if match:
            direction, width, name = match.groups()
            if width:
                high, low = (int(value) for value in width.strip()[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            name = match.group(2)
            if name.startswith("\\"):
                name = name[1:]
            current = {"master": match.group(1), "pins": {}}
            cells[name] = current
            continue
        if current is not None:
            match = CONNECTION.match(line)
            if match:
                net = match.group(2).strip()
                if net.startswith("\\"):
                    net = net[1:].strip()
                current["pins"][match.group(1)] = net
            if line.strip().startswith(");"):
                current = None
    return cells, ports


def is_register(master):
    return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    outputs = read_lef_outputs(arguments.lef)
    released, _ = read_netlist(arguments.released)
    patched, ports = read_netlist(arguments.patched)
    if not released or not patched:
        sys.exit("a netlist has no cells")

    drivers = {}
    for name, cell in patched.items():
        if cell["master"] not in outputs:
            sys.exit(f"no LEF view of {cell['master']}")
        for pin, net in cell["pins"].items():
            if pin in outputs[cell["master"]]:
                drivers[net] = (name, pin)

    new_registers = sorted(name for name, cell in patched.items()
                           if is_register(cell["master"]) and name not in released)
    if not new_registers:
        sys.exit("the patched netlist has no new register")

    # walk back from every input of a new register or gate, except its clock
    cone = set(new_registers)
    references = {}
    pending = []
    for name in new_registers:
        cell = patched[name]
        for pin, net in cell["pins"].items():
            if pin not in outputs[cell["master"]] and pin != "CLK":
                pending.append(net)
    while pending:
        net = pending.pop()
        if net in references:
            continue
        if net not in drivers:
            if ports.get(net) != "input":
                sys.exit(f"net {net} has no driver and is no input port")
            references[net] = ("port", net)
            continue
        name, pin = drivers[net]
        cell = patched[name]
        if name in cone:
            references[net] = ("net", arguments.prefix + net.strip("_"))
            continue
        if is_register(cell["master"]):
            if name not in released:
                sys.exit(f"register {name} is new but its cone was not started")
            references[net] = ("register", name, pin)
            continue
        cone.add(name)
        references[net] = ("net", arguments.prefix + net.strip("_"))
        for input_pin, input_net in cell["pins"].items():
            if input_pin not in outputs[cell["master"]]:
                pending.append(input_net)

    # output nets of the cone that feed the cone
    for name in cone:
        cell = patched[name]
        for pin, net in cell["pins"].items():
            if pin in outputs[cell["master"]] and net not in references:
                references[net] = ("net", arguments.prefix + net.strip("_"))

    def tcl_word(text):
        return "{" + text + "}"

    with open(arguments.out, "w") as out:
        out.write(f"# generated by flow/eco_cone.py from {arguments.patched} against {arguments.released}\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            out.write(f"    {tcl_word(name)}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cone):
            cell = patched[name]
            instance = name if name in new_registers else arguments.prefix + name.strip("_")
            out.write(f"    {{{tcl_word(instance)} {cell['master']}}}\n")
        out.write("}\nset eco_pins {\n")
        for name in sorted(cone):
            cell = patched[name]
            instance = name if name in new_registers else arguments.prefix + name.strip("_")
            for pin, net in sorted(cell["pins"].items()):
                if pin == "CLK" and net in drivers and drivers[net][0] in cone:
                    kind, reference = "net", [arguments.prefix + net.strip("_")]
                elif pin == "CLK" and ports.get(net) == "input":
                    kind, reference = "clock", [net]
                elif pin == "CLK":
                    sys.exit(f"{name} is clocked by {net}, which is neither a new gate nor a clock port")
                elif net in references:
                    kind, *reference = references[net]
                elif pin in outputs[cell["master"]]:
                    kind, reference = "net", [arguments.prefix + net.strip("_")]
                else:
                    sys.exit(f"{name}/{pin} has no reference")
                words = " ".join(tcl_word(word) for word in reference)
                out.write(f"    {{{tcl_word(instance)} {pin} {kind} {words}}}\n")
        out.write("}\n")

    kinds = {}
    for name in cone:
        kinds[patched[name]["master"]] = kinds.get(patched[name]["master"], 0) + 1
    print(f"cone: {len(new_registers)} new registers and gates, {len(cone)} cells")
    for master, count in sorted(kinds.items()):
        print(f"  {master} {count}")
    for net, reference in sorted(references.items()):
        if reference[0] != "net":
            print(f"  boundary {net}: {' '.join(reference)}")


if __name__ == "__main__":
    main()
