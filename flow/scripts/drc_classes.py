# ==============================================================================
# drc_classes.py : rule markers grouped by rule, layer and place
# ==============================================================================

import collections
import csv
import re
import sys

report_file, places_file, markers_file = sys.argv[1:4]

SUPPLIES = {"VDD", "VSS"}
ABUTTING = 1.0
NEAR = 0.1
STRAP_END = 0.5
STACK_LAYERS = {"M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8"}
MESH_LAYERS = {"M7", "V7", "M8", "V8"}

# ------------------------------------------------------------------------------
# Places from the list step
# ------------------------------------------------------------------------------
macros = {}
straps = {"M8": [], "M9": []}
cells = {}
with open(places_file) as lines:
    for line in lines:
        words = line.split()
        if words[0] == "halo":
            macro_halo = float(words[1])
        elif words[0] == "macro":
            macros[words[1]] = (words[2], tuple(map(float, words[4:8])))
        elif words[0] == "strap":
            straps[words[1]].append((words[2], tuple(map(float, words[3:7]))))
        elif words[0] == "cell":
            cells[words[1]] = (words[2], tuple(map(float, words[3:7])))

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------
with open(report_file) as report:
    text = report.read()
expected = len(re.findall(r"^violation type", text, re.M))
markers = re.findall(
    r"^violation type: (.+)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - "
    r"\(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text, re.M)
if len(markers) != expected:
    print(f"FAIL drc_classes: read {len(markers)} of {expected} markers in {report_file}")
    sys.exit(1)


def grown(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def gap(a, b):
    return max(a[0] - b[2], b[0] - a[2], a[1] - b[3], b[1] - a[3])


def short_name(name):
    return name.replace("\\", "").replace(".u_bank", "").replace(".u_macro", "")


# Shapes of a marker, e.g. "supply / macro"
def shapes(sources):
    kinds = []
    for source in sources:
        kind, _, name = source.partition(":")
        if kind == "net":
            kinds.append("supply" if name in SUPPLIES else "signal")
        elif name in macros:
            kinds.append("macro")
        elif cells.get(name, ("",))[0].startswith("TAPCELL"):
            kinds.append("tap")
        elif kind == "inst":
            kinds.append("cell")
        else:
            kinds.append(kind)
    return " / ".join(sorted(kinds)) or "none"


# Place of a marker and the macros or cells that name it
def place(box, layer, sources):
    near = [name for name, (_, macro) in macros.items() if overlaps(grown(box, NEAR), macro)]
    if len(near) == 2 and gap(macros[near[0]][1], macros[near[1]][1]) < ABUTTING:
        return "seam of abutting macros", " | ".join(sorted(map(short_name, near)))

    supply = any(source in ("net:VDD", "net:VSS") for source in sources)
    over = [name for name, (_, macro) in macros.items() if inside(box, macro)]
    if over and supply and layer in STACK_LAYERS:
        for _, strap in straps["M9"]:
            if box[0] < strap[2] and box[2] > strap[0]:
                return "SRAM supply stack", short_name(over[0])

    if layer in MESH_LAYERS:
        for _, strap in straps["M8"]:
            for end in (strap[0], strap[2]):
                end_box = (end, strap[1], end, strap[3])
                if gap(box, end_box) < STRAP_END:
                    beside = [name for name, (_, macro) in macros.items()
                              if gap(end_box, macro) < 2 * macro_halo]
                    if beside:
                        return "M8 strap end beside a macro", short_name(beside[0])

    halo = [name for name, (_, macro) in macros.items() if overlaps(box, grown(macro, macro_halo))]
    if halo:
        return "SRAM pins or obstruction", short_name(halo[0])

    for source in sources:
        master, cell = cells.get(source.partition(":")[2], ("", None))
        if master.startswith("TAPCELL"):
            return "tap cell", master
        if cell and overlaps(box, cell):
            return "inside a standard cell", master
    return "elsewhere", ""


# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
classes = collections.Counter()
details = collections.Counter()
with open(markers_file, "w", newline="") as output:
    writer = csv.writer(output)
    writer.writerow(["rule", "layer", "place", "shapes", "x0", "y0", "x1", "y1", "where", "sources"])
    for rule, source_text, x0, y0, x1, y1, layer in markers:
        sources = source_text.split()
        box = tuple(map(float, (x0, y0, x1, y1)))
        where, names = place(box, layer, sources)
        kind = shapes(sources)
        classes[(rule, layer, where, kind)] += 1
        details[(rule, layer, where, kind, names)] += 1
        writer.writerow([rule, layer, where, kind, x0, y0, x1, y1, names, source_text])

print(f"{len(markers)} markers in {len(classes)} classes")
print()
print(f"{'Rule':<18} {'Layer':<6} {'Place':<28} {'Shapes':<18} {'Count':>6}")
for (rule, layer, where, kind), count in sorted(classes.items(), key=lambda item: -item[1]):
    print(f"{rule:<18} {layer:<6} {where:<28} {kind:<18} {count:>6}")
print()
print("By macro or cell")
for (rule, layer, where, kind, names), count in sorted(details.items()):
    print(f"  {rule:<18} {layer:<6} {kind:<18} {count:>6}  {names}")
