#!/bin/bash
# Crossbar turns between walker and record scan, and waits under competing traffic
#
# usage: run.sh [CROSSBAR_FILE]
set -euo pipefail
crossbar=${1:-rtl/crossbar.sv}
work=${TURNS_DIR:-build/crossbar_turns}
here=tests/crossbar_turns

mkdir -p "$work"
for top in turns waits; do
  # Build
  echo "crossbar-$top: building $crossbar"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module $top --Mdir "$work/obj_$top" \
    rtl/tm_pkg.sv "$crossbar" $here/$top.sv -o $top > "$work/build_$top.log" 2>&1 \
    || { tail -20 "$work/build_$top.log"; echo "crossbar-$top: build failed"; exit 1; }

  # Run
  "$work/obj_$top/$top" | tee "$work/run_$top.log"
done

status=0
for top in turns waits; do
  grep -q "^crossbar-$top: PASS" "$work/run_$top.log" || { echo "crossbar-$top: FAIL"; status=1; }
done
exit $status
