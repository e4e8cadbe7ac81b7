#!/usr/bin/env bash
# Simulator call for the project's own checks
# Usage: tools/sim/run.sh rtl|gates TOP LOG SECONDS [SOURCES AND PLUSARGS...]
set -uo pipefail

if [[ $# -lt 4 ]]; then
  echo "usage: $0 rtl|gates TOP LOG SECONDS [ARGS...]" >&2
  exit 2
fi
mode=$1
top=$2
log=$3
seconds=$4
shift 4

# Gate-level runs take the kit's cell models without their timing blocks.
case $mode in
  rtl) options=() ;;
  gates) options=(-nospecify) ;;
  *) echo "$0: unknown mode $mode" >&2; exit 2 ;;
esac

mkdir -p "$(dirname "$log")"
timeout "$seconds" poppy sim --top "$top" --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}" \
  "${options[@]}" "$@" > "$log" 2>&1
status=$?
if [[ $status -eq 124 ]]; then
  echo "simulation of $top timed out after $seconds s" >> "$log"
fi
exit $status
