# ==============================================================================
# power_groups.py : workload power by unit and by cell class
# ==============================================================================

import argparse
import json
import math
import os
import re
import sys
import tomllib

UNITS = {
    "u_arrival_pipe": "Arrival pipe",
    "u_post_pipe":    "Post pipe",
    "u_prq":          "PRQ controller",
    "u_umq":          "UMQ controller",
    "u_shadow_list":  "Shadow list",
    "u_comm_state":   "Communicator state",
    "u_result_stage": "Result stage",
    "u_reset_init":   "Reset and init",
}

# Cells that the flat netlist names outside the units
LOOSE_CELLS = [
    ("Clock tree",             re.compile(r"^(clkbuf_|clock_)")),
    ("Hold buffers",           re.compile(r"^hold\d+$")),
    ("Timing repair",          re.compile(r"^(rebuffer|remap|load_slew)\d+$")),
    ("Port and scan buffers",  re.compile(r"^(input\d+|output\d+|scan_(in|out|enable)_buffer_?\d+)$")),
    ("Synthesized logic",      re.compile(r"^_\d+_$")),
    ("Between the units",      re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")),
    ("Fill, tap and end cells", re.compile(r"^(FILLER|TAP|PHY_EDGE)_")),
]

REGISTER_CELL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_BUFFER_NAME = LOOSE_CELLS[0][1]
HOLD_BUFFER_NAME = LOOSE_CELLS[1][1]
REGISTER_CLASSES = [
    ("$_DFFE_*",  re.compile(r"\$_DFFE_[A-Z0-9]+_$")),
    ("$_SDFFE_*", re.compile(r"\$_SDFFE_[A-Z0-9]+_$")),
    ("$_DFF_P_*", re.compile(r"\$_DFF_P_$")),
    ("$_SDFF_*",  re.compile(r"\$_SDFF_[A-Z0-9]+_$")),
]
GROUPS = ["macro", "sequential", "clock", "combinational"]
TOLERANCE_MW = 0.001


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_table(path):
    instances = []
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: header not understood")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell = fields[0], fields[1]
                internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
            except (ValueError, IndexError):
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            if len(fields) != 6 or not name or not cell:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-12:
                fail(f"{path}:{number}: {name} parts do not add up to its total")
            instances.append((name, cell, internal, switching, leakage, total))
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_activity(path, wanted):
    setting = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    found = {}
    with open_input(path) as activity:
        for number, line in enumerate(activity, 1):
            if not line.startswith("set "):
                continue
            match = setting.match(line.strip())
            if not match:
                fail(f"{path}:{number}: line not understood: {line.strip()}")
            name = match.group(1).replace("\\", "")
            if name in wanted:
                try:
                    found[name] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: line not understood: {line.strip()}")
    missing = sorted(wanted - set(found))
    if missing:
        fail(f"{path}: no activity for {len(missing)} pins, first {missing[0]}")
    return found


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
def unit_of(name):
    if "." in name:
        prefix = name.split(".", 1)[0]
        if prefix not in UNITS:
            fail(f"instance {name} lies in no known unit")
        return UNITS[prefix]
    for unit, pattern in LOOSE_CELLS:
        if pattern.search(name):
            return unit
    fail(f"instance {name} matches no unit or group of loose cells")


def register_class(name):
    for label, pattern in REGISTER_CLASSES:
        if pattern.search(name):
            return label
    return None


# Classed in the order of sign-off's power groups: macros, then the clock
# network (gates and tree buffers), then registers, and the rest combinational.
def classify(name, cell, macros):
    if cell in macros:
        return "macro", "Macros"
    if CLOCK_GATE_CELL.match(cell):
        return "clock", "Clock gates"
    if CLOCK_BUFFER_NAME.match(name):
        return "clock", "Clock buffers"
    if REGISTER_CELL.match(cell):
        label = register_class(name)
        return "sequential", "Registers " + label if label else "Other registers"
    if HOLD_BUFFER_NAME.match(name):
        return "combinational", "Hold buffers"
    return "combinational", "Other combinational cells"


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------
def simple_table(header, rows, left=1):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        texts = [text.ljust(width) for text, width in zip(row[:left], widths[:left])]
        texts += [text.rjust(width) for text, width in zip(row[left:], widths[left:])]
        return " ".join(texts).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def mw(value):
    return f"{value:.3f}"


def count(value):
    return f"{value:,}"


def macro_label(name):
    match = re.match(r"^u_(prq|umq)\.g_bank\[(\d)\]\.u_bank\.u_(bucket|entry)_ram\.u_macro$", name)
    if not match:
        fail(f"macro {name} is not a bucket table or entry store of a bank")
    queue, bank, kind = match.groups()
    return f"{queue.upper()} {bank} {'bucket table' if kind == 'bucket' else 'entry store'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--activity", required=True, help="activity/activity.tcl of the same run")
    parser.add_argument("--report", required=True, help="report.json of the same run")
    parser.add_argument("--limits", required=True, help="limits file with the fixed macro powers")
    parser.add_argument("--run", required=True, help="run named in the text")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    with open_input(args.limits) as limits:
        try:
            fixed_mw = tomllib.loads(limits.read())["power"]["macro_mw"]
        except (tomllib.TOMLDecodeError, KeyError):
            fail(f"{args.limits}: no [power] macro_mw items")
    with open_input(args.report) as report:
        try:
            figures = json.load(report)["checks"]["power"]["figures"]
            signoff = {key: figures[key]["value"] for key in
                       ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                        "macro_power_mw", "sequential_power_mw", "clock_power_mw",
                        "combinational_power_mw", "workload_ns"]}
        except (json.JSONDecodeError, KeyError, TypeError):
            fail(f"{args.report}: no power figures")
    with open_input(args.design) as design:
        macro_cells = set(json.load(design)["macros"])
    instances = read_table(args.table)

    # Groups and classes
    groups = {group: 0.0 for group in GROUPS}
    parts = [0.0, 0.0, 0.0]
    classes = {}
    units = {}
    macros = []
    registers = []
    for name, cell, internal, switching, leakage, total in instances:
        group, label = classify(name, cell, macro_cells)
        unit = unit_of(name)
        groups[group] += total
        parts = [parts[0] + internal, parts[1] + switching, parts[2] + leakage]
        row = classes.setdefault(label, {"group": group, "count": 0, "power": [0.0] * 4, "free": 0})
        row["count"] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            row["power"][index] += value
        units.setdefault(unit, {group: 0.0 for group in GROUPS + ["fixed"]})[group] += total
        if group == "macro":
            fixed = fixed_mw.get(cell, 0.0)
            groups["macro"] += fixed
            units[unit]["fixed"] += fixed
            macros.append((name, cell, total, fixed))
        elif group == "sequential":
            registers.append((name, label))

    # Clock pins, enables and register clocks from the workload
    wanted = {args.clock}
    wanted |= {f"{name}.{pin}" for name, *_ in macros for pin in ("clk", "ce_in")}
    wanted |= {f"{name}.CLK" for name, _ in registers}
    activity = read_activity(args.activity, wanted)
    seconds = signoff["workload_ns"] * 1e-9
    clock_rate = activity[args.clock][0]
    cycles = clock_rate * seconds / 2
    workload_cycles = math.floor(cycles + 0.01)
    for name, label in registers:
        if activity[f"{name}.CLK"][0] >= 0.999 * clock_rate:
            classes[label]["free"] += 1
    for name, *_ in macros:
        if activity[f"{name}.clk"][0] >= 0.999 * clock_rate:
            classes["Macros"]["free"] += 1

    # Against sign-off's figures
    fixed_total = sum(fixed for *_, fixed in macros)
    checks = [("power_mw", sum(groups.values())),
              ("internal_power_mw", parts[0]), ("switching_power_mw", parts[1]),
              ("leakage_power_mw", parts[2])]
    checks += [(f"{group}_power_mw", groups[group]) for group in GROUPS]
    for key, value in checks:
        if abs(value - signoff[key]) > TOLERANCE_MW:
            fail(f"{key}: {value:.6f} mW from the table against {signoff[key]:.6f} mW in the report")
    if len(macros) != 16:
        fail(f"{len(macros)} macros in the table, 16 expected")

    # Table by class
    order = ["Macros", "Clock buffers", "Clock gates"]
    order += ["Registers " + label for label, _ in REGISTER_CLASSES] + ["Other registers"]
    order += ["Hold buffers", "Other combinational cells"]
    rows = []
    for label in order:
        if label not in classes:
            continue
        row = classes[label]
        free = count(row["free"]) if row["group"] in ("macro", "sequential") else ""
        rows.append([label, row["group"], count(row["count"]), free] + [mw(value) for value in row["power"]])
    rows.append(["Fixed macro powers", "macro", count(len(macros)), "", "", "", "", mw(fixed_total)])
    rows.append(["Total", "", count(len(instances)), "", mw(parts[0]), mw(parts[1]), mw(parts[2]),
                 mw(sum(groups.values()))])
    by_class = simple_table(["Class", "Group", "Instances", "Free clock", "Internal", "Switching",
                             "Leakage", "Total"], rows, left=2)

    # Table by unit
    order = list(UNITS.values()) + [unit for unit, _ in LOOSE_CELLS]
    rows = []
    for unit in order:
        row = units.get(unit)
        if row is None:
            continue
        rows.append([unit] + [mw(row[group]) for group in GROUPS[:1] + ["fixed"] + GROUPS[1:]]
                    + [mw(sum(row.values()))])
    totals = [groups["macro"] - fixed_total, fixed_total] + [groups[group] for group in GROUPS[1:]]
    rows.append(["Total"] + [mw(value) for value in totals] + [mw(sum(totals))])
    by_unit = simple_table(["Unit", "Macro model", "Fixed macro", "Sequential", "Clock",
                            "Combinational", "Total"], rows)

    # Table of macros
    rows = []
    for name, cell, total, fixed in sorted(macros, key=lambda macro: macro_label(macro[0])):
        edges = math.floor(activity[f"{name}.clk"][0] * seconds / 2 + 0.01)
        # The window opens half a period before the first rising edge, so a
        # half cycle of enable at its start is sampled by that edge and counts.
        periods = activity[f"{name}.ce_in"][1] * cycles
        if min(periods % 0.5, -periods % 0.5) > 0.02:
            fail(f"{name}.ce_in is high for {periods:.3f} periods, not a whole or half number")
        enabled = math.floor(periods + 0.51)
        rows.append([macro_label(name), cell, count(edges), count(enabled),
                     f"{100 * enabled / workload_cycles:.1f}%", mw(total), mw(fixed)])
    by_macro = simple_table(["Macro", "Cell", "Clock edges", "Enabled", "Duty", "Model", "Fixed"], rows, left=2)

    # Document
    print(f".. Generated by flow/scripts/power_groups.py from the power table, activity and report")
    print(f".. of run {args.run} (make power_groups)")
    print()
    print(f"The power of run {args.run} on the workload ({signoff['workload_ns']:,.3f} ns, "
          f"{workload_cycles:,} cycles) is listed")
    print("below by cell class, in mW. The group is the one that sign-off books the class")
    print("under, and the registers are classed by the cell type in their synthesized")
    print("name. Free clock counts the registers and macros whose clock pin toggles on")
    print("every cycle.")
    print()
    print("\n".join(by_class))
    print()
    print(f"The same power is listed below by unit, in mW. The flat netlist names only the")
    print("registers, clock gates and macros after their unit, so every other cell")
    print("stands in a row of its own.")
    print()
    print("\n".join(by_unit))
    print()
    print(f"Each macro's rising clock edges and the cycles on which its ``ce_in`` is high")
    print(f"on the workload are listed below, with its power in mW. The cycles are taken")
    print(f"from the rate and duty of each pin in the run's activity, which hold six")
    print(f"significant digits, so each count is exact to within one cycle.")
    print()
    print("\n".join(by_macro))


if __name__ == "__main__":
    main()
