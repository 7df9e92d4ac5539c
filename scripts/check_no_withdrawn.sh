#!/usr/bin/env bash
# Fails when a netlist names a withdrawn SRAM shape
set -euo pipefail

withdrawn='fakeram7_256x256'

if [[ $# -eq 0 ]]; then
  echo "check_no_withdrawn: no netlist given" >&2
  exit 1
fi

status=0
for netlist in "$@"; do
  if [[ ! -s $netlist ]]; then
    echo "check_no_withdrawn: $netlist is missing or empty" >&2
    status=1
  elif grep -n -w -E "$withdrawn" "$netlist" >&2; then
    echo "check_no_withdrawn: $netlist names $withdrawn" >&2
    status=1
  else
    echo "check_no_withdrawn: $netlist is clean"
  fi
done
exit $status
