#!/usr/bin/env bash
# Clock insertion and port-register skew at SS, TT and FF, one OpenROAD session a corner
# usage: scripts/clock_skew.sh [DATABASE [SPEF]]; without a SPEF, placement estimates
set -uo pipefail

cd "$(dirname "$0")/.."
export SKEW_ODB=${1:-${SKEW_ODB:-build/flow/results/6_final.odb}}
export SKEW_SPEF=${2:-${SKEW_SPEF:-}}
out=${SKEW_OUT:-build/clock_skew}
mkdir -p "$out"

# The three sessions run side by side, one thread each.
declare -A session
for corner in SS TT FF; do
  SKEW_CORNER=$corner openroad -exit -no_init -threads 1 scripts/clock_skew.tcl \
    > "$out/$corner.log" 2>&1 &
  session[$corner]=$!
done

failed=0
for corner in SS TT FF; do
  wait "${session[$corner]}"
  status=$?
  grep -e '^clock_skew' -e '^FIGURE' "$out/$corner.log"
  if [[ $status -ne 0 ]] || ! grep -q "^clock_skew $corner: PASS" "$out/$corner.log"; then
    grep -e '^Error' -e '^\[ERROR' "$out/$corner.log" | head -n 5
    failed=$((failed + 1))
  fi
done

if [[ $failed -ne 0 ]]; then
  echo "clock_skew: FAIL at $failed of 3 corners"
  exit 1
fi
echo "clock_skew: PASS at SS, TT and FF"
