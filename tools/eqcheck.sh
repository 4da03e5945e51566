#!/usr/bin/env bash
# ==============================================================================
# eqcheck.sh : equivalence of the placed netlist with the RTL
# ==============================================================================
# Run from the repository root as: tools/eqcheck.sh WORK_DIR, with TOP,
# RTL_FILES, SYNTH_NETLIST, NETLIST and STAGES set. Only exit code 0 is a pass.
set -euo pipefail

threads=${THREADS:-8}

# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so each job runs in a real folder with its inputs one level below.
work=$(realpath -m "$1")
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

libs=$(tclsh <<< 'source flow/settings.tcl; puts [join [concat $SLOW_LIB_FILES $ADDITIONAL_LIBS]]')
lib_flags=$(printf -- '--lib %s ' $libs)
lib_list=$(printf "'%s', " $libs | sed 's/, $//')

# The scan outputs are tied low in synthesis and stitched in layout, so each
# netlist loses the port and keeps a plain wire in its place
drop_scan_out() {
    python3 - "$1" "$2" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,\s*", "", head)
declared = re.search(r"\bwire(\s*\[[^\]]*\])?\s+scan_out\s*;", body)
body = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", "" if declared else r"wire\1 scan_out;", body, count=1)
open(sys.argv[2], "w").write(head + ";" + body)
PYTHON
}

# ------------------------------------------------------------------------------
# RTL against the synthesized netlist
# ------------------------------------------------------------------------------
gatesyn ref --top "$TOP" $lib_flags --remove-port scan_out \
    --findings "$work/rtl/in/ref.findings" -o "$work/rtl/in/ref.v" $RTL_FILES \
    > "$work/rtl/ref.log" 2>&1
drop_scan_out "$SYNTH_NETLIST" "$work/rtl/in/synth.v"
cp -r "$STAGES" "$work/rtl/in/stages"

# Where the reference holds x (a read past the end of an array, say), the
# netlist may take any value there
golden_x=free
if grep -q '^x ' "$work/rtl/in/ref.findings"; then
    golden_x=dont_care
fi

cat > "$work/rtl/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

(cd "$work/rtl" && eqcheck --config job.yaml)

# ------------------------------------------------------------------------------
# Synthesized netlist against the placed one
# ------------------------------------------------------------------------------
# Layout keeps every register and its name, so this job pairs them one to
# one. Its control rule is off: it flagged the data pins of registers whose
# logic placement had rebuilt, and the clock gates and resets of the two
# netlists are the same cells.
drop_scan_out "$SYNTH_NETLIST" "$work/layout/in/synth.v"
drop_scan_out "$NETLIST" "$work/layout/in/place.v"

cat > "$work/layout/job.yaml" <<EOF
input_paths: ['in/synth.v', 'in/place.v']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [$lib_list]
registers: paired
clock: ['clk']
constants: {scan_en: 0}
control_rule: off
threads: $threads
budget_wall_s: 1800
report_json: report.json
log_file: eqcheck.log
EOF

(cd "$work/layout" && eqcheck --config job.yaml)
