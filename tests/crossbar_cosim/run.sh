#!/bin/bash
# Crossbar comparison with an earlier commit
#
# usage: run.sh REFERENCE_COMMIT [CROSSBAR_FILE]
# Runs rtl/crossbar.sv (or CROSSBAR_FILE) beside the crossbar of REFERENCE_COMMIT on the same random
# inputs and fails if any output differs in any cycle.
set -euo pipefail
reference=$1
crossbar=${2:-rtl/crossbar.sv}
work=${COSIM_DIR:-build/crossbar_cosim}
here=tests/crossbar_cosim

# Rename the earlier crossbar
mkdir -p "$work"
git show "$reference:rtl/crossbar.sv" | sed 's/^module crossbar$/module crossbar_reference/' > "$work/crossbar_reference.sv"
grep -q '^module crossbar_reference' "$work/crossbar_reference.sv" || { echo "crossbar-cosim: no crossbar at $reference"; exit 1; }

# Build and run
echo "crossbar-cosim: $crossbar against the crossbar of $reference"
verilator --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module cosim --Mdir "$work/obj" \
  rtl/tm_pkg.sv "$work/crossbar_reference.sv" "$crossbar" $here/cosim.sv $here/main.cpp -o cosim > "$work/build.log"
"$work/obj/cosim" | tee "$work/run.log"
grep -q "^crossbar-cosim: .* 0 cycles with different outputs" "$work/run.log" || { echo "crossbar-cosim: FAIL"; exit 1; }
echo "crossbar-cosim: PASS"
