#!/usr/bin/env bash
# Reads each view of the hand-off set back in the tool that consumes it:
# scripts/readback.sh SET_DIR
set -euo pipefail

set_dir=$1
work=build/handoff_readback
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

corners="slow typical fast"
for file in foix_hce.lef foix_hce_slow.lib foix_hce.v foix_hce_func.sdc $(for c in $corners; do echo foix_hce_$c.spef; done); do
  if [[ ! -s $set_dir/$file ]]; then
    echo "readback: $set_dir/$file is missing or empty" >&2
    exit 1
  fi
done
rm -rf "$work"
mkdir -p "$work"

# Each tool's log goes to the work folder, and its tail to the terminal
# when it fails.
run() {
  local log=$1
  shift
  if ! "$@" > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    echo "readback: failed, see $log" >&2
    exit 1
  fi
}

# abstract, Liberty and netlist ports as a black box in a small top
run "$work/abstract.log" env READBACK_SET="$set_dir" READBACK_WORK="$work" PLATFORM_DIR="$platform" \
  openroad -exit -no_init -threads 1 scripts/readback_abstract.tcl

# netlist and SPEF, flat, in OpenSTA, one session a corner so that each
# corner has only its own Liberty loaded
for corner in $corners; do
  run "$work/spef_$corner.log" env READBACK_SET="$set_dir" PROJECT_DIR="$PWD" PLATFORM_DIR="$platform" \
    VIEW_CORNER=$corner MACRO_SET=build/flow/platform/macros.mk sta -no_splash -exit scripts/readback_spef.tcl
done

grep -h '^readback:' "$work/abstract.log" $(for c in $corners; do echo "$work/spef_$c.log"; done)
