# ==============================================================================
# scan_shift_skip.py : one scan flop stitched out of its chain
# ==============================================================================

# The scan input of one flop is linked to the flop two places ahead of it,
# as a stitching step that lost a flop would do. The chain still shifts,
# one flop short, so only its length shows the fault.

import re
import sys

netlist = "build/flow/tag_matcher.v"
text = open(netlist).read()

# Scan flops by their output net
flop = re.compile(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
by_output = {}
for match in flop.finditer(text):
    pins = dict(pin.findall(match.group(2)))
    by_output[pins["QN"]] = match

# The first flop whose scan input comes straight from a flop that is itself
# fed straight from a third
for match in flop.finditer(text):
    pins = dict(pin.findall(match.group(2)))
    middle = by_output.get(pins["SI"])
    if middle is None:
        continue
    first = by_output.get(dict(pin.findall(middle.group(2)))["SI"])
    if first is None:
        continue
    skipped_to = dict(pin.findall(first.group(2)))["QN"]
    body = match.group(2).replace(f".SI({pins['SI']})", f".SI({skipped_to})")
    start, end = match.span(2)
    text = text[:start] + body + text[end:]
    break
else:
    sys.exit(f"no three scan flops in a row in {netlist}")

open(netlist, "w").write(text)
print(f"{match.group(1)} takes its scan input from {first.group(1)}, past {middle.group(1)}")
