#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh : scan shift simulation of the final netlist
# ==============================================================================
set -uo pipefail

netlist=${NETLIST:-build/flow/tag_matcher.v}
work=${WORK_DIR:-build/flow/checks/scan_shift}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

fail() {
  echo "FAIL scan_shift: $*"
  exit 1
}

[[ -n ${SIM_RUN:-} ]] || fail "SIM_RUN names no simulator"
[[ -f $netlist ]] || fail "no netlist $netlist"
mkdir -p "$work"

# Full scan: every flop is a scan flop
plain=$(grep -cE '^\s*(DFF|DHL|DLL)[A-Za-z0-9]*_ASAP7' "$netlist")
flops=$(grep -cE '^\s*SDF[A-Za-z0-9]*_ASAP7' "$netlist")
(( plain == 0 )) || fail "$plain flops of the netlist are no scan flops"
(( flops > 0 )) || fail "no scan flops in $netlist"

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The platform models its RVT cells only. The LVT and SLVT cells behave
# alike, so they get renamed copies without the primitives, which the RVT
# copy already defines. Each flop output gets a unit delay, since behind a
# zero-delay clock tree a flop would otherwise take its neighbour's new
# value on the same edge.
models=$platform/verilog/stdcell
for flavor in R L SL; do
  cat "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v \
      "$models"/empty.v |
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" |
    sed -E '/^module (DFF|SDF)/,/^endmodule/ s/\bbuf \(QN,/buf #1 (QN,/' |
    if [[ $flavor == R ]]; then cat; else sed '/^primitive/,/^endprimitive/d'; fi \
    > "$work/cells_$flavor.v" || fail "cannot write cell models"
done

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

$SIM_RUN -nospecify --timescale 1ns/1ps checks/scan_shift_tb.sv "$netlist" \
  "$work"/cells_{R,L,SL}.v tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
  --top scan_shift_tb +flops="$flops" > "$work/simulation.log" 2>&1
status=$?

grep -h "^PASS scan_shift\|^FAIL scan_shift" "$work/simulation.log" || fail "no result, see $work/simulation.log"
(( status == 0 )) && grep -q "^PASS scan_shift" "$work/simulation.log"
