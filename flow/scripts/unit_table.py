# ==============================================================================
# unit_table.py : table of cells and registers by unit
# ==============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

UNITS = {
    "arrival_pipe":     "Arrival pipe",
    "post_pipe":        "Post pipe",
    "queue_controller": "Queue controller",
    "bank":             "Bank",
    "shadow_list":      "Shadow list",
    "comm_state":       "Communicator state",
    "result_stage":     "Result stage",
    "reset_init":       "Reset and init",
}
TOP_UNIT = "Between the units"

REGISTER = re.compile(r"^(DFF|SDF)")
CLOCK_GATE = re.compile(r"^ICG")

# Units by instance path in the flat netlist, first match wins
INSTANCE_UNITS = [
    (re.compile(r"^u_(prq|umq)\.g_bank\[\d+\]\.u_bank\."), "Bank"),
    (re.compile(r"^u_arrival_pipe\."),                     "Arrival pipe"),
    (re.compile(r"^u_post_pipe\."),                        "Post pipe"),
    (re.compile(r"^u_(prq|umq)\."),                        "Queue controller"),
    (re.compile(r"^u_shadow_list\."),                      "Shadow list"),
    (re.compile(r"^u_comm_state\."),                       "Communicator state"),
    (re.compile(r"^u_result_stage\."),                     "Result stage"),
    (re.compile(r"^u_reset_init\."),                       "Reset and init"),
]


def fail(message):
    print(f"unit_table: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def read_report(path):
    modules = {}
    total = None
    top = None
    current = None
    patterns = [
        ("head",      re.compile(r"^=== (.+) ===$")),
        ("ports",     re.compile(r"^(\d+)\s+-\s+port(s| bits)$")),
        ("cells",     re.compile(r"^(\d+)\s+([\d.]+)\s+cells$")),
        ("children",  re.compile(r"^(\d+)\s+-\s+submodules$")),
        ("child",     re.compile(r"^(\d+)\s+-\s+(\S+)$")),
        ("cell",      re.compile(r"^(\d+)\s+([\d.]+)\s+(\S+)$")),
        ("area",      re.compile(r"^Chip area for (top )?module '\\?(.+)': [\d.]+$")),
        ("sequential", re.compile(r"^of which used for sequential elements: .*$")),
    ]
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            for kind, pattern in patterns:
                match = pattern.match(text)
                if match:
                    break
            else:
                fail(f"{path}:{number}: line not understood: {text}")

            if kind == "head":
                name = match.group(1)
                if name == "design hierarchy":
                    total = {"cells": None, "types": {}}
                    current = total
                else:
                    current = {"cells": None, "types": {}, "children": {}}
                    modules[name] = current
            elif current is None:
                fail(f"{path}:{number}: line before the first module")
            elif kind == "cells":
                current["cells"] = int(match.group(1))
            elif kind == "child":
                current["children"][match.group(2)] = int(match.group(1))
            elif kind == "cell":
                current["types"][match.group(3)] = (int(match.group(1)), float(match.group(2)))
            elif kind == "area" and match.group(1):
                top = match.group(2)

    if not modules or total is None or top is None:
        fail(f"{path}: no modules, no design hierarchy or no top module")
    for name, module in list(modules.items()) + [("design hierarchy", total)]:
        counted = sum(count for count, _ in module["types"].values())
        if module["cells"] is None or counted != module["cells"]:
            fail(f"{path}: {name} lists {counted} cells against its count of {module['cells']}")
    if top not in modules:
        fail(f"{path}: top module {top} has no section")
    return modules, total, top


def read_results(path):
    figures = {}
    with open(path) as results:
        for line in results:
            match = re.match(r"^(cells|registers) (\d+)$", line.strip())
            if match:
                figures[match.group(1)] = int(match.group(2))
    if set(figures) != {"cells", "registers"}:
        fail(f"{path}: no cells or registers line")
    return figures


def read_netlist(path):
    """Registers by unit, and those of them clocked from a clock gate."""
    instance = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s+\($")
    pin = re.compile(r"^\s*\.(\w+)\((.*)\),?$")
    clocks = {}
    gated_nets = set()
    cell = name = None
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match:
                cell, name = match.groups()
                continue
            match = pin.match(line)
            if match and cell:
                if REGISTER.match(cell) and match.group(1) == "CLK":
                    clocks[name] = match.group(2).strip()
                elif CLOCK_GATE.match(cell) and match.group(1) == "GCLK":
                    gated_nets.add(match.group(2).strip())
    if not clocks:
        fail(f"{path}: no registers found")

    counts = {}
    for register, net in clocks.items():
        unit = next((unit for pattern, unit in INSTANCE_UNITS if pattern.match(register)), TOP_UNIT)
        row = counts.setdefault(unit, {"registers": 0, "gated": 0})
        row["registers"] += 1
        row["gated"] += net in gated_nets
    return counts


# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
def base_name(module):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", module)


def count_units(modules, top, macros):
    units = {}

    def visit(module, copies, unit):
        if module not in modules:
            fail(f"submodule {module} has no section")
        unit = UNITS.get(base_name(module), unit)
        row = units.setdefault(unit, {"instances": 0, "registers": 0, "gates": 0,
                                      "cells": 0, "area": 0.0, "macros": 0})
        if UNITS.get(base_name(module)) == unit:
            row["instances"] += copies
        for cell, (count, area) in modules[module]["types"].items():
            if cell in macros:
                row["macros"] += copies * count
                continue
            row["cells"] += copies * count
            row["area"] += copies * area
            if REGISTER.match(cell):
                row["registers"] += copies * count
            elif CLOCK_GATE.match(cell):
                row["gates"] += copies * count
        for child, count in modules[module]["children"].items():
            visit(child, copies * count, unit)

    visit(top, 1, TOP_UNIT)
    units[TOP_UNIT]["instances"] = 1
    return units


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--rtl", help="RTL commit named in the text; the last commit of rtl/ by default")
    parser.add_argument("--flat", help="results of the flat run; results.rpt beside the report by default")
    parser.add_argument("--netlist", help="flat netlist; the top's netlist beside the report by default")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    if args.rtl is None:
        args.rtl = subprocess.run(["git", "log", "-1", "--format=%h", "--", "rtl"], check=True,
                                  capture_output=True, text=True).stdout.strip()
        edited = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", "rtl"]).returncode
        if edited:
            args.rtl += " with uncommitted edits"

    macros = set(json.load(open(args.design))["macros"])
    modules, total, top = read_report(args.report)
    flat = read_results(args.flat or os.path.join(os.path.dirname(args.report), "results.rpt"))
    units = count_units(modules, top, macros)
    clocked = read_netlist(args.netlist or os.path.join(os.path.dirname(args.report), f"{top}.v"))

    order = list(UNITS.values()) + [TOP_UNIT]
    missing = [unit for unit in order if unit not in units]
    if missing:
        fail("no cells found for " + ", ".join(missing))

    cells = sum(row["cells"] for row in units.values())
    macro_count = sum(row["macros"] for row in units.values())
    if cells + macro_count != total["cells"]:
        fail(f"units hold {cells + macro_count} cells, the design {total['cells']}")

    registers = sum(row["registers"] for row in units.values())
    if registers != flat["registers"]:
        fail(f"units hold {registers} registers, the flat netlist {flat['registers']}")

    # The flat netlist must hold each unit's registers, so that its gated
    # count belongs to the same registers
    for unit in order:
        flat_count = clocked.get(unit, {"registers": 0})["registers"]
        if flat_count != units[unit]["registers"]:
            fail(f"{unit}: {flat_count} registers in the flat netlist, {units[unit]['registers']} by unit")
    gated = sum(row["gated"] for row in clocked.values())

    rows = []
    for unit in order:
        row = units[unit]
        rows.append([unit, f"{row['instances']:,}", f"{row['registers']:,}",
                     f"{clocked.get(unit, {'gated': 0})['gated']:,}", f"{row['gates']:,}",
                     f"{row['cells']:,}", f"{row['area']:,.0f}", f"{100 * row['cells'] / cells:.1f}%"])
    rows.append(["Total", "", f"{registers:,}", f"{gated:,}",
                 f"{sum(r['gates'] for r in units.values()):,}", f"{cells:,}",
                 f"{sum(r['area'] for r in units.values()):,.0f}", "100%"])

    header = ["Unit", "Instances", "Registers", "Gated", "Clock gates", "Cells",
              "Area (um\\ :sup:`2`)", "Share"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells_text = [row[0].ljust(widths[0])] + [text.rjust(width) for text, width in zip(row[1:], widths[1:])]
        return " ".join(cells_text).rstrip()

    print(".. Generated by flow/scripts/unit_table.py from build/synth/units.rpt and the")
    print(".. flat netlist beside it (make unit_table)")
    print()
    print(f"The standard cells and registers of each unit, from synthesis of RTL {args.rtl}")
    print("with the units kept apart, are listed below. The banks also hold the")
    print(f"{macro_count} SRAM macros. The gated registers take their clock from a clock gate")
    print("in the flat netlist.")
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()
    print(f"With the units kept apart, synthesis counts {cells:,} standard cells against")
    print(f"{flat['cells'] - macro_count:,} in the flat netlist, because no logic is shared across the")
    print(f"units' borders. The {registers:,} registers are the same in both.")


if __name__ == "__main__":
    main()
