#!/usr/bin/env bash
# Full sign-off from a clean checkout: every stage of the flow to GDS, the
# sign-off command, and the project's own scripts for what the command does
# not measure. Every step runs even after a failure, and the script fails
# if any of them failed.
set -uo pipefail
cd "$(dirname "$0")/.."

status=0
step() {
  echo "== $*"
  if ! "$@"; then
    echo "FAILED: $*"
    status=1
  fi
}

# flow to the routed database, GDS, extraction and hand-off views
step make final
step make views

# own scripts
step make scan-shift SCAN_ODB=build/flow/results/6_final.odb
step make x-check
step make check-withdrawn
step make check-floorplan CHECK_ODB=build/flow/results/6_final.odb
step make slvt-share
step make clock-skew
step make idle-power

# the sign-off command, every check
step signoff run signoff/foix_hce.toml --out build/signoff/foix_hce -j 8
exit $status
