#!/usr/bin/env bash
# ==============================================================================
# reset_state.sh : four-state reset simulation of the RTL
# ==============================================================================
set -uo pipefail

work=${WORK_DIR:-build/checks/reset_state}

fail() {
  echo "FAIL reset_state: $*"
  exit 1
}

[[ -n ${SIM_RUN:-} ]] || fail "SIM_RUN names no simulator"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the RTL list of design.json"
rtl=${RTL_FILES:-$rtl}
mkdir -p "$work"

$SIM_RUN --timescale 1ns/1ps $rtl tb/models/*.v checks/reset_state_tb.sv \
  --top reset_state_tb > "$work/simulation.log" 2>&1
status=$?

grep -h "^PASS reset_state\|^FAIL reset_state" "$work/simulation.log" || fail "no result, see $work/simulation.log"
(( status == 0 )) && grep -q "^PASS reset_state" "$work/simulation.log"
