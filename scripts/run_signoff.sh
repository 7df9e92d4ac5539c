#!/usr/bin/env bash
# Full sign-off from a clean checkout: every stage of the flow, then the
# sign-off command and the project's own scripts. Each failure is reported,
# and the script fails if any of them failed.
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

# the flow ends at detailed placement for now: the clock tree, routing and
# GDS stages are not written yet, so the sign-off command fails on the
# missing routed database and GDS
step make place
step make scan-shift
step make x-check
step make check-withdrawn
step signoff run signoff/foix_hce.toml --out build/signoff/foix_hce -j 8
exit $status
