#!/usr/bin/env bash
# ==============================================================================
# port_timing.sh : port slack of the timing views against the netlist
# ==============================================================================
set -uo pipefail

handoff=${HANDOFF_DIR:-build/handoff}
work=${WORK_DIR:-build/flow/checks/port_timing}
limit=${LIMIT_PS:-2.0}

fail() {
  echo "FAIL port_timing: $*"
  exit 1
}

[[ -n ${PNR_RUN:-} ]] || fail "PNR_RUN names no timer"
mkdir -p "$work"
rm -f "$work"/*.txt

# ------------------------------------------------------------------------------
# Slack of every port, through each view and through the netlist
# ------------------------------------------------------------------------------

for mode in func shift; do
  for corner in ss ff; do
    for source in view netlist; do
      table=$work/${source}_${mode}_$corner.txt
      HANDOFF_DIR=$handoff SOURCE=$source MODE=$mode CORNER=$corner TABLE=$table \
        $PNR_RUN checks/port_timing.tcl > "$work/${source}_${mode}_$corner.log" 2>&1
      status=$?
      grep -h "^FAIL" "$work/${source}_${mode}_$corner.log" && exit 1
      (( status == 0 )) && [[ -s $table ]] || fail "$source $mode $corner ended without a table, see $work"
    done
  done
done

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# A port passes when both sides time it or neither does, and its setup and
# hold slack agree within the limit.
report=$work/port_timing.rpt
for mode in func shift; do
  for corner in ss ff; do
    awk -v mode=$mode -v corner=$corner -v limit=$limit '
      FNR == NR { setup[$1] = $2; hold[$1] = $3; next }
      {
        if (!($1 in setup)) { printf "%s %s %s missing in the view\n", mode, corner, $1; bad++; next }
        seen[$1] = 1
        for (side = 0; side < 2; side++) {
          a = side ? hold[$1] : setup[$1]
          b = side ? $3 : $2
          check = side ? "hold" : "setup"
          if (a == "none" && b == "none") continue
          if (a == "none" || b == "none") {
            printf "%s %s %s %s timed on one side only (view %s, netlist %s)\n", mode, corner, $1, check, a, b
            bad++; continue
          }
          difference = a - b
          magnitude = difference < 0 ? -difference : difference
          if (magnitude > worst) { worst = magnitude; worst_port = $1 " " check; worst_difference = difference }
          if (magnitude > limit) {
            printf "%s %s %s %s view %.2f netlist %.2f ps\n", mode, corner, $1, check, a, b
            bad++
          }
          timed++
        }
      }
      END {
        for (port in setup) if (!(port in seen)) { printf "%s %s %s missing in the netlist\n", mode, corner, port; bad++ }
        printf "RESULT %s %s %d checks, largest difference %+.2f ps at %s, %d outside %.1f ps\n", \
          mode, corner, timed, worst_difference, worst_port, bad, limit
      }' "$work/view_${mode}_$corner.txt" "$work/netlist_${mode}_$corner.txt"
  done
done > "$report"

grep "^RESULT" "$report" | sed 's/^RESULT /  /'
results=$(grep -c "^RESULT" "$report")
misses=$(grep -vc "^RESULT" "$report")
(( results == 4 )) || fail "$results of 4 comparisons ended, see $report"
(( misses == 0 )) || fail "$misses port checks differ by more than $limit ps or on one side only, see $report"
echo "PASS port_timing: views and netlist agree within $limit ps on every port in both modes at SS and FF"
