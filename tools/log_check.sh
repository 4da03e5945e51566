#!/usr/bin/env bash
# ==============================================================================
# log_check.sh : fail on SDC names that match nothing in a log
# ==============================================================================
# The codes are laypnr's warnings for a port, pin, instance, net, clock or
# library cell that was not found, and for an exception left with no object.
set -euo pipefail

log=$1
if [ ! -s "$log" ]; then
    echo "log_check: $log is missing or empty" >&2
    exit 1
fi

codes='STA-0366|STA-0363|STA-0349|STA-0361|STA-0351|STA-0354|STA-0471'
if grep -E "\[WARNING ($codes)\]" "$log"; then
    echo "log_check: $log names objects that do not exist" >&2
    exit 1
fi
echo "log_check: $log clean"
