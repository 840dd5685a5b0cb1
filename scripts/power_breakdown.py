#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
import tomllib

SRAM_COUNT = 8
SRAM_INSTANCE = "u_symbol_buffer.u_bank{}.u_sram"
ACCESS_REGISTER = "u_symbol_buffer.u_bank{}.access$_DFF_P_"
SRAM_GATE = "u_symbol_buffer.u_bank{}.u_sram_gate."
CLOCK_BUFFER_NAMES = re.compile(r"^(clkbuf_|sram_clock_|axi_clk_delay)")
SRAM_CLOCK_BUFFER_NAMES = re.compile(r"^sram_clock_")
CLOCK_GATE_CELLS = re.compile(r"^ICG")

INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
FIGURES = [
    "power_mw",
    "internal_power_mw",
    "switching_power_mw",
    "leakage_power_mw",
    "clock_power_mw",
    "sequential_power_mw",
    "combinational_power_mw",
    "macro_power_mw",
    "pad_power_mw",
    "workload_ns",
    "workload_energy_nj",
    "period_clk_ns",
]

# sums over 190,000 instances are exact to far below this
TOLERANCE_MW = 1e-6

# activity figures carry six significant digits
DUTY_TOLERANCE = 1e-4
RATE_TOLERANCE = 0.01


class Failure(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Failure("%s: %r is not a number" % (where, text))
    if not math.isfinite(value):
        raise Failure("%s: %r is not a finite number" % (where, text))
    return value


def read_config(path):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise Failure("sign-off configuration %s: %s" % (path, error.strerror))
    except tomllib.TOMLDecodeError as error:
        raise Failure("sign-off configuration %s: %s" % (path, error))

    macro_power = {}
    if "include" in config:
        included = read_config(config["include"])
        macro_power.update(included["macro_mw"])
    macro_power.update(config.get("power", {}).get("macro_mw", {}))

    layout_def = config.get("files", {}).get("def")
    if layout_def is not None:
        variables = config.get("vars", {})
        for name in re.findall(r"\$(\w+)", layout_def):
            if name not in variables:
                raise Failure("sign-off configuration %s: $%s in the DEF path is not a variable" % (path, name))
        layout_def = re.sub(r"\$(\w+)", lambda match: variables[match.group(1)], layout_def)
    return {"name": config.get("name"), "def": layout_def, "macro_mw": macro_power}


def read_report(path, config):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure("%s: %s" % (path, error.strerror))
    except json.JSONDecodeError as error:
        raise Failure("%s: not JSON (%s)" % (path, error))

    if report.get("name") != config["name"]:
        raise Failure("%s is run %r, the configuration names %r" % (path, report.get("name"), config["name"]))
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure("%s lacks the figures %s" % (path, ", ".join(missing)))
    if config["def"] is None:
        raise Failure("the sign-off configuration names no DEF")
    layout_hash = report.get("inputs", {}).get(config["def"])
    if not layout_hash:
        raise Failure("%s has no hash of %s among its inputs" % (path, config["def"]))
    return report, figures, layout_hash


def read_instances(path):
    instances = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("%s: %s" % (path, error.strerror))
    with handle:
        header = handle.readline()
        if header.rstrip("\n").split("\t") != INSTANCE_HEADER:
            raise Failure("%s: unexpected header %r" % (path, header.rstrip("\n")))
        for line_number, line in enumerate(handle, 2):
            where = "%s line %d" % (path, line_number)
            fields = line.rstrip("\n").split("\t")
            if not line.endswith("\n") or len(fields) != len(INSTANCE_HEADER):
                raise Failure("%s: unparsed line %r" % (where, line[:100]))
            name, cell = fields[0], fields[1]
            internal, switching, leakage, total = [number(field, where) for field in fields[2:]]
            if abs(internal + switching + leakage - total) > 1e-15 + 1e-6 * abs(total):
                raise Failure("%s: %s has a total that is not the sum of its parts" % (where, name))
            if name in instances:
                raise Failure("%s: %s is listed twice" % (where, name))
            instances[name] = (cell, internal, switching, leakage, total)
    if not instances:
        raise Failure("%s lists no instance" % path)
    return instances


def read_activity(path):
    activity = {}
    try:
        handle = open(path)
    except OSError as error:
        raise Failure("%s: %s" % (path, error.strerror))
    complete = False
    with handle:
        for line_number, line in enumerate(handle, 1):
            where = "%s line %d" % (path, line_number)

            # The file ends in a loop that applies the table, which is a sign that it was written whole.
            if activity and line.startswith("foreach "):
                complete = True
                break
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match or not line.endswith("\n"):
                raise Failure("%s: unparsed line %r" % (where, line[:100]))
            pin = re.sub(r"\\(.)", r"\1", match.group(1))
            rate = number(match.group(2), where)
            duty = number(match.group(3), where)
            if rate < 0 or not 0.0 <= duty <= 1.0:
                raise Failure("%s: activity %s %s of %s is out of range" % (where, match.group(2), match.group(3), pin))
            if pin in activity:
                raise Failure("%s: %s is set twice" % (where, pin))
            activity[pin] = (rate, duty)
    if not complete:
        raise Failure("%s ends before the loop that applies its table" % path)
    return activity


def pin_activity(activity, pin):
    if pin not in activity:
        raise Failure("the activity has no pin %s" % pin)
    return activity[pin]


def access_duty(activity, bank):
    register = ACCESS_REGISTER.format(bank)
    if register + ".Q" in activity:
        duty = activity[register + ".Q"][1]
    elif register + ".QN" in activity:
        duty = 1.0 - activity[register + ".QN"][1]
    else:
        raise Failure("the activity has neither %s.Q nor %s.QN" % (register, register))

    # ce_in is the same signal, so the two must agree
    enable = pin_activity(activity, SRAM_INSTANCE.format(bank) + ".ce_in")[1]
    if abs(enable - duty) > DUTY_TOLERANCE:
        raise Failure("bank %d: access is high %.6f of the time and ce_in %.6f" % (bank, duty, enable))
    return duty


def table(title, header, rows):
    lines = [".. list-table:: " + title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return "\n".join(lines) + "\n"


def milliwatts(value):
    return "%.3f" % value


def count(value):
    return "{:,.0f}".format(value)


def percent(part, whole):
    return "%.1f%%" % (100.0 * part / whole)


def breakdown(run, config_path):
    config = read_config(config_path)
    if not os.path.isdir(run):
        raise Failure("no run folder %s: the sign-off run of %s has not been made" % (run, config["name"]))
    report, figures, layout_hash = read_report(os.path.join(run, "report.json"), config)
    instances = read_instances(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    problems = []

    # the SRAMs
    names = [SRAM_INSTANCE.format(bank) for bank in range(SRAM_COUNT)]
    missing = [name for name in names if name not in instances]
    if missing:
        raise Failure("instances.tsv lacks the SRAMs %s" % ", ".join(missing))
    macro_cells = {instances[name][0] for name in names}
    if len(macro_cells) != 1 or not macro_cells <= set(config["macro_mw"]):
        raise Failure("the SRAMs are cells %s, and the configuration adds power to %s"
                      % (", ".join(sorted(macro_cells)), ", ".join(sorted(config["macro_mw"])) or "none"))
    macro_cell = macro_cells.pop()
    others = sorted(name for name, row in instances.items() if row[0] == macro_cell and name not in names)
    if others:
        raise Failure("instances of %s other than the eight SRAMs: %s" % (macro_cell, ", ".join(others)))
    fixed_each = config["macro_mw"][macro_cell]
    fixed = fixed_each * SRAM_COUNT
    sram = {name: [value * 1e3 for value in instances[name][1:]] for name in names}
    sram_internal = sum(row[0] for row in sram.values())
    sram_other = sum(row[1] + row[2] for row in sram.values())
    sram_total = sum(row[3] for row in sram.values())

    # sums against the report's figures
    power = figures["power_mw"]
    columns = {"internal_power_mw": 1, "switching_power_mw": 2, "leakage_power_mw": 3}
    for figure, column in columns.items():
        listed = sum(row[column] for row in instances.values()) * 1e3
        if abs(listed - figures[figure]) > TOLERANCE_MW:
            problems.append("instances.tsv sums to %.6f mW of %s, the report gives %.6f mW"
                            % (listed, figure, figures[figure]))
    listed_total = sum(row[4] for row in instances.values()) * 1e3
    if abs(listed_total + fixed - power) > TOLERANCE_MW:
        problems.append("instances.tsv (%.6f mW) and %d SRAMs at %.3f mW give %.6f mW, power_mw is %.6f mW"
                        % (listed_total, SRAM_COUNT, fixed_each, listed_total + fixed, power))
    if abs(figures["macro_power_mw"] - sram_total - fixed) > TOLERANCE_MW:
        problems.append("macro_power_mw is %.6f mW, the SRAMs' %.6f mW and %.3f mW fixed give %.6f mW"
                        % (figures["macro_power_mw"], sram_total, fixed, sram_total + fixed))
    groups = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
    if abs(sum(figures[name] for name in groups) - power) > TOLERANCE_MW:
        problems.append("the power groups add up to %.6f mW, power_mw is %.6f mW"
                        % (sum(figures[name] for name in groups), power))
    energy = power * figures["workload_ns"] * 1e-3
    if abs(energy - figures["workload_energy_nj"]) > 1e-6 * energy:
        problems.append("power_mw over workload_ns gives %.3f nJ, workload_energy_nj is %.3f nJ"
                        % (energy, figures["workload_energy_nj"]))

    # the breakdown's rows, the rest taken two ways
    clock = figures["clock_power_mw"]
    rest = power - sram_internal - sram_other - fixed - clock
    rest_groups = figures["sequential_power_mw"] + figures["combinational_power_mw"] + figures["pad_power_mw"]
    if abs(rest - rest_groups) > TOLERANCE_MW:
        problems.append("the rest is %.6f mW, the sequential, combinational and pad groups give %.6f mW"
                        % (rest, rest_groups))
    parts = [sram_internal, sram_other, fixed, clock, rest]
    if abs(sum(parts) - power) > TOLERANCE_MW:
        problems.append("the breakdown adds up to %.6f mW, power_mw is %.6f mW" % (sum(parts), power))

    # what the clock tree figure holds
    buffers = [row for name, row in instances.items() if CLOCK_BUFFER_NAMES.match(name)]
    gates = [row for row in instances.values() if CLOCK_GATE_CELLS.match(row[0])]
    buffer_power = sum(row[4] for row in buffers) * 1e3
    gate_power = sum(row[4] for row in gates) * 1e3
    sram_buffer_power = sum(row[4] for name, row in instances.items() if SRAM_CLOCK_BUFFER_NAMES.match(name)) * 1e3

    # accesses against the clock pin
    period = figures["period_clk_ns"]
    workload = figures["workload_ns"]
    cycles = workload / period
    clock_rate = pin_activity(activity, "clk")[0]
    if abs(clock_rate * workload * 1e-9 - 2.0 * cycles) > RATE_TOLERANCE * 2.0 * cycles:
        problems.append("clk toggles %.4g times a second, not twice in every %.3f ns" % (clock_rate, period))
    access_rows = []
    gated_banks = []
    clocking = set()
    for bank, name in enumerate(names):
        duty = access_duty(activity, bank)
        accesses = duty * cycles
        toggles = pin_activity(activity, name + ".clk")[0] * workload * 1e-9
        internal = sram[name][0]
        gate = [row for gate_name, row in instances.items() if gate_name.startswith(SRAM_GATE.format(bank))]
        if gate:
            gated_banks.append(sum(row[4] for row in gate) * 1e3)
        if abs(toggles - 2.0 * cycles) <= RATE_TOLERANCE * 2.0 * cycles:
            clocking.add("every cycle")
        elif accesses > 0 and abs(toggles - 2.0 * accesses) <= RATE_TOLERANCE * 2.0 * accesses:
            clocking.add("access cycles")
        else:
            clocking.add("other")
        energy = "%.2f" % (internal * workload / accesses) if accesses > 0 else "no access"
        per_access = "%.2f" % (toggles / accesses) if accesses > 0 else "no access"
        access_rows.append([name, "%.2f%%" % (100.0 * duty), count(accesses), count(toggles), per_access,
                            milliwatts(internal), energy])
    if gated_banks and len(gated_banks) != SRAM_COUNT:
        problems.append("%d of the %d SRAM banks have a clock gate u_sram_gate" % (len(gated_banks), SRAM_COUNT))

    if problems:
        raise Failure("\n".join(problems))

    # report
    output = []
    output.append("Run ``%s`` (``%s``, verdict %s) on the layout ``%s`` (SHA-256 ``%s``)."
                  % (run, report["name"], report.get("verdict"), config["def"], layout_hash))
    output.append("")

    rows = [[name, milliwatts(value[0]), milliwatts(value[1]), milliwatts(value[2]), milliwatts(value[3])]
            for name, value in sram.items()]
    rows.append(["eight SRAMs", milliwatts(sram_internal), milliwatts(sum(row[1] for row in sram.values())),
                 milliwatts(sum(row[2] for row in sram.values())), milliwatts(sram_total)])
    output.append(table("SRAM power from the instance report (mW)",
                        ["instance", "internal", "switching", "leakage", "total"], rows))

    rows = [
        ["SRAM internal power (clock pins)", milliwatts(sram_internal), percent(sram_internal, power)],
        ["SRAM switching and leakage", milliwatts(sram_other), percent(sram_other, power)],
        ["fixed SRAM power, %d x %.3f mW" % (SRAM_COUNT, fixed_each), milliwatts(fixed), percent(fixed, power)],
        ["clock tree (``clock_power_mw``)", milliwatts(clock), percent(clock, power)],
        ["rest of the logic", milliwatts(rest), percent(rest, power)],
        ["total (``power_mw``)", milliwatts(power), percent(power, power)],
    ]
    output.append(table("Power on the workload (%.1f us)" % (workload / 1e3), ["part", "mW", "share of power_mw"], rows))

    unexplained = clock - buffer_power - gate_power
    output.append("The clock tree figure holds %s clock buffers (%.3f mW) and %s clock gates (%.3f mW)%s."
                  % (count(len(buffers)), buffer_power, count(len(gates)), gate_power,
                     "" if abs(unexplained) <= TOLERANCE_MW else ", and %.3f mW that these do not explain" % unexplained))
    output.append("The rest is the sequential group (%.3f mW) and the combinational group (%.3f mW)."
                  % (figures["sequential_power_mw"], figures["combinational_power_mw"]))
    largest = sram_internal > max(clock, rest)
    output.append("The SRAM clock pins take %.3f mW, %s of power_mw. The fixed %.3f mW and the SRAMs' switching and "
                  "leakage do not depend on the SRAM clock and cannot be recovered. Of what can be recovered, the SRAM "
                  "clock pins are %sthe largest share, against %.3f mW in the rest of the logic and %.3f mW in the "
                  "clock tree." % (sram_internal, percent(sram_internal, power), fixed, "" if largest else "not ",
                                   rest, clock))
    output.append("")

    header = ["SRAM", "access share", "accesses", "clock pin toggles", "toggles per access", "internal mW",
              "internal pJ per access"]
    if gated_banks:
        header.append("gate mW")
        for row, gate_power_mw in zip(access_rows, gated_banks):
            row.append("%.4f" % gate_power_mw)
    output.append(table("SRAM accesses and clock pin toggles over %s cycles of %.3f ns" % (count(cycles), period),
                        header, access_rows))
    if clocking == {"every cycle"}:
        output.append("Every SRAM clock pin toggles in every cycle.")
    elif clocking == {"access cycles"}:
        output.append("Every SRAM clock pin toggles only in the cycles with an access.")
    else:
        output.append("The SRAM clock pins toggle neither in every cycle nor only in access cycles throughout.")
    output.append("")

    # Gating can only be estimated on a run whose SRAM clocks still toggle in every cycle.
    if clocking == {"every cycle"} and not gated_banks:
        saving = sum(sram[name][0] * (1.0 - access_duty(activity, bank)) for bank, name in enumerate(names))
        costliest = max((row[4] for row in gates), default=0.0) * 1e3
        rows = [
            ["``power_mw`` of this run", milliwatts(power)],
            ["SRAM internal power in the cycles without an access", "-" + milliwatts(saving)],
            ["%d clock gates, each at the costliest gate of this run (%.4f mW)" % (SRAM_COUNT, costliest),
             "+" + milliwatts(SRAM_COUNT * costliest)],
            ["estimate with each SRAM clock gated by its access", milliwatts(power - saving + SRAM_COUNT * costliest)],
        ]
        output.append(table("Estimate of the power with gated SRAM clocks", ["part", "mW"], rows))
        output.append("The buffers that drive the SRAM clock pins (%.3f mW in all) are left at their present "
                      "power, so the estimate is high by at most that much." % sram_buffer_power)
        output.append("")
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser(description="power breakdown of a sign-off run folder, as reStructuredText")
    parser.add_argument("run", help="the run folder that holds report.json, power/ and activity/")
    parser.add_argument("--config", required=True, help="the run's sign-off configuration")
    arguments = parser.parse_args()
    try:
        text = breakdown(arguments.run, arguments.config)
    except Failure as failure:
        for line in str(failure).splitlines():
            print("fail: " + line, file=sys.stderr)
        print("POWER BREAKDOWN FAIL", file=sys.stderr)
        return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
