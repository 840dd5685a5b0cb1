#!/usr/bin/env python3
import os
import re
import shutil
import sys


def lef(source, target):
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    # dr_valid moved by 1 um along its edge
    pin = re.search(r"^  PIN dr_valid\n.*?^  END dr_valid\n", text, re.S | re.M)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    moved = pin.group(0).replace(rect.group(0), "RECT  %g %g %g %g ;" % (x1, y1 + 1.0, x2, y2 + 1.0), 1)
    text = text.replace(pin.group(0), moved)

    # one VDD strap dropped
    pin = re.search(r"^  PIN VDD\n.*?^  END VDD\n", text, re.S | re.M)
    strap = re.search(r"^\s*RECT [^\n]*\n", pin.group(0), re.M)
    text = text.replace(pin.group(0), pin.group(0).replace(strap.group(0), "", 1))
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text)


def liberty(source, target):
    with open(source, encoding="utf-8") as handle:
        text = handle.read()

    # eq_valid's setup against a falling input 20 ps late in every entry
    pin = re.search(r'^    pin\("eq_valid"\) \{\n.*?^    \}\n', text, re.S | re.M)
    setup = pin.group(0).index("timing_type : setup_rising")
    table = re.search(r"fall_constraint\([^)]*\) \{\n(.*?)\}", pin.group(0)[setup:], re.S)
    shifted = re.sub(r"-?\d+(?:\.\d+)?", lambda match: "%g" % (float(match.group(0)) + 20.0), table.group(1))
    block = pin.group(0)[:setup] + pin.group(0)[setup:].replace(table.group(1), shifted, 1)
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text.replace(pin.group(0), block))


def constraints(source, target):
    shutil.copyfile(source, target)
    with open(target, "a", encoding="utf-8") as handle:
        handle.write("set_load -pin_load 5.0000 [get_ports {dr_spare}]\n")


# the first net of the name map renamed
def parasitics(source, target):
    with open(source, encoding="utf-8") as source_handle, open(target, "w", encoding="utf-8") as handle:
        renamed = False
        for line in source_handle:
            if not renamed and re.match(r"^\*1 \S+$", line):
                line = "*1 ghost_net\n"
                renamed = True
            handle.write(line)


def main():
    source, target = sys.argv[1], sys.argv[2]
    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    lef(os.path.join(source, "shawville_cpe.lef"), os.path.join(target, "shawville_cpe.lef"))
    liberty(os.path.join(source, "shawville_cpe_ss.lib"), os.path.join(target, "shawville_cpe_ss.lib"))
    constraints(os.path.join(source, "shawville_cpe_func.sdc"), os.path.join(target, "shawville_cpe_func.sdc"))
    parasitics(os.path.join(source, "shawville_cpe.spef"), os.path.join(target, "shawville_cpe.spef"))
    for name in ("shawville_cpe_ff.lib", "shawville_cpe_shift.sdc", "shawville_cpe.v", "shawville_cpe.gds"):
        os.symlink(os.path.abspath(os.path.join(source, name)), os.path.join(target, name))


if __name__ == "__main__":
    main()
