# ==============================================================================
# port_timing_arc.py : one output arc of a timing view raised
# ==============================================================================

# The clock-to-output arcs of res_valid in the func view at SS are made
# 20 ps slower, as a view written from stale parasitics could leave them.
# No other port and no other view changes.

import re
import sys

view = "build/handoff/tag_matcher_func_ss.lib"
raise_ps = 20.0

text = open(view).read()
unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
if not unit:
    sys.exit(f"no time unit in {view}")
step = raise_ps if unit.group(1) == "ps" else raise_ps / 1000.0

# The pin group of res_valid ends where the next pin group begins
start = re.search(r'pin\s*\(\s*"?res_valid"?\s*\)\s*\{', text)
if not start:
    sys.exit(f"no pin res_valid in {view}")
end = re.compile(r'\n\s*pin\s*\(').search(text, start.end())
end = end.start() if end else len(text)

def raised(match):
    return f"{float(match.group(0)) + step:.6g}"

def raised_table(match):
    return match.group(1) + re.sub(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", raised, match.group(2)) + match.group(3)

table = re.compile(r'(cell_(?:rise|fall)\s*\([^)]*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)', re.S)
pin, tables = table.subn(raised_table, text[start.end():end])
if not tables:
    sys.exit(f"no delay tables for res_valid in {view}")

open(view, "w").write(text[:start.end()] + pin + text[end:])
print(f"{tables} delay tables of res_valid raised by {raise_ps:g} ps in {view}")
