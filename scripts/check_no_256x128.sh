#!/usr/bin/env bash
# Fails when a netlist or DEF instantiates the withdrawn fakeram_256x128
set -uo pipefail

if [[ $# -eq 0 ]]; then
  echo "check_no_256x128: no netlist given" >&2
  echo "FAIL"
  exit 1
fi

status=0
for file in "$@"; do
  if [[ ! -s $file ]]; then
    echo "check_no_256x128: $file is missing or empty" >&2
    status=1
    continue
  fi

  reader=cat
  [[ $file == *.gz ]] && reader="gzip -dc"
  if ! text=$($reader "$file"); then
    echo "check_no_256x128: cannot read $file" >&2
    status=1
    continue
  fi

  # A module definition of that name is no instance; every other mention counts
  hits=$(grep -nE '(^|[^A-Za-z0-9_$])fakeram_256x128([^A-Za-z0-9_$]|$)' <<<"$text" | grep -vE '^[0-9]+:[[:space:]]*module[[:space:]]')
  if [[ -n $hits ]]; then
    echo "$file instantiates fakeram_256x128:"
    echo "$hits" | head -5
    status=1
  else
    macros=$(grep -cE '(^|[^A-Za-z0-9_$])fakeram_256x64([^A-Za-z0-9_$]|$)' <<<"$text")
    echo "$file: no fakeram_256x128 ($macros fakeram_256x64 lines)"
  fi
done

if [[ $status -ne 0 ]]; then
  echo "FAIL"
else
  echo "PASS"
fi
exit $status
