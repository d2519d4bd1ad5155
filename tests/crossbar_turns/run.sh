#!/bin/bash
# Crossbar turns between walker and record scan
#
# usage: run.sh [CROSSBAR_FILE]
set -euo pipefail
crossbar=${1:-rtl/crossbar.sv}
work=${TURNS_DIR:-build/crossbar_turns}
here=tests/crossbar_turns

# Build
mkdir -p "$work"
echo "crossbar-turns: building $crossbar"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module turns --Mdir "$work/obj" \
  rtl/tm_pkg.sv "$crossbar" $here/turns.sv -o turns > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "crossbar-turns: build failed"; exit 1; }

# Run
"$work/obj/turns" | tee "$work/run.log"
grep -q "^crossbar-turns: PASS" "$work/run.log" || { echo "crossbar-turns: FAIL"; exit 1; }
