#!/usr/bin/env bash
# Timer call for the project's own checks: an OpenROAD Tcl script in the layout tool
# Usage: tools/timer/run.sh SCRIPT LOG SECONDS
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: $0 SCRIPT LOG SECONDS" >&2
  exit 2
fi
script=$1
log=$2
seconds=$3

mkdir -p "$(dirname "$log")"
timeout "$seconds" laypnr -no_init -no_splash -threads "${TIMER_THREADS:-4}" -exit "$script" > "$log" 2>&1
status=$?
if [[ $status -eq 124 ]]; then
  echo "timing run timed out after $seconds s" >> "$log"
fi
exit $status
