#!/usr/bin/env bash
# ==============================================================================
# proof.sh : one proof of a surviving mutant, with its verdict
# ==============================================================================
set -uo pipefail

name=${1:?give a proof name, for example store_enable}
jobs=${PROOF_JOBS:-2}
work=build/proofs/$name

fail() {
  echo "FAIL proof_$name: $*"
  exit 1
}

command -v sby >/dev/null 2>&1 || fail "sby is not installed"
[[ -f checks/${name}_proof.sby ]] || fail "checks/${name}_proof.sby is missing"
mkdir -p build/proofs

# Every task must pass: the proof, a bounded run that gives a trace where a
# fault is reached early, and the covers that show the proof is not vacuous
tasks=$(sed -n '/^\[tasks\]/,/^\[options\]/p' "checks/${name}_proof.sby" | grep -v '^\[' | grep -v '^$')
[[ -n $tasks ]] || fail "checks/${name}_proof.sby lists no task"

start=$(date +%s)
sby -f -j "$jobs" --prefix "$work" "checks/${name}_proof.sby" > "$work.log" 2>&1
seconds=$(( $(date +%s) - start ))

for task in $tasks; do
  status=$(cut -d ' ' -f 1 "${work}_$task/status" 2>/dev/null)
  [[ $status == PASS ]] || fail "task $task ended ${status:-without a status} after $seconds s, see $work.log"
done

echo "PASS proof_$name: tasks $(echo $tasks) passed, $seconds s"
