#!/usr/bin/env bash
# ==============================================================================
# eqcheck.sh : equivalence of the placed netlist with the RTL
# ==============================================================================
# Run from the repository root as: tools/eqcheck.sh WORK_DIR, with TOP,
# RTL_FILES, NETLIST and STAGES set. Only an exit code of 0 is a pass.
set -euo pipefail

threads=${THREADS:-8}

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the real folder with the inputs one level below.
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/in"

libs=$(tclsh <<< 'source flow/settings.tcl; puts [join [concat $SLOW_LIB_FILES $ADDITIONAL_LIBS]]')
lib_flags=$(printf -- '--lib %s ' $libs)

# Reference from the RTL, without the scan outputs that stitching adds
gatesyn ref --top "$TOP" $lib_flags --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" $RTL_FILES \
    > "$work/ref.log" 2>&1

# The same cut on a copy of the netlist: the port becomes a plain wire
python3 - "$NETLIST" "$work/in/netlist.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON

cp -r "$STAGES" "$work/in/stages"

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$TOP'"
    echo "verilog_design2_top: '$TOP'"
    echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {scan_en: 0}"
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
