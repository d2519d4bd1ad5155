#!/usr/bin/env bash
# Scan shift check
set -u -o pipefail
cd "$(dirname "$0")/.."

db=${CHECK_DB:?CHECK_DB must name the database}
dir=${CHECK_DIR:?CHECK_DIR must name the output folder}
threads=${CHECK_THREADS:-4}
netlist=$dir/netlist.v
cells=$dir/asap7_cells.v
start=$(date +%s)

fail() {
  echo "scan-shift: FAIL, $*"
  exit 1
}

for tool in openroad verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$db" "$netlist" "$cells" tb/netlist/asap7_clock_gate.v tb/netlist/scan_shift_tb.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# Trace the chains in the database
echo "scan-shift: tracing the chains of $db"
if ! TRACE_DB=$db TRACE_OUT=$dir/chains.txt timeout 600 openroad -no_init -no_splash -exit -log "$dir/trace.log" \
    scripts/trace_scan_chains.tcl > /dev/null 2>&1; then
  grep '^trace:' "$dir/trace.log" | tail -20
  fail "the trace stopped, see $dir/trace.log"
fi
grep '^trace: [0-9]* flops' "$dir/trace.log"

# Build the testbench on the netlist
echo "scan-shift: building the testbench on $netlist with Verilator, $threads threads"
rm -rf "$dir/scan_obj"
if ! timeout 2400 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-dfg --top-module scan_shift_tb \
    "$netlist" "$cells" tb/netlist/asap7_clock_gate.v model/macros/*.v tb/netlist/scan_shift_tb.sv \
    -Mdir "$dir/scan_obj" -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    > "$dir/scan_build.log" 2>&1; then
  grep -E '%Error' "$dir/scan_build.log" | head -20
  fail "the build failed, see $dir/scan_build.log"
fi
echo "scan-shift: built in $(($(date +%s) - start)) s"

# Shift a pattern through every chain
timeout 900 "$dir/scan_obj/Vscan_shift_tb" "+chains=$dir/chains.txt" > "$dir/scan_shift.log" 2>&1
status=$?
grep '^scan:\|^SCAN' "$dir/scan_shift.log"
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $dir/scan_shift.log"
last=$(grep -v '^- \|^$' "$dir/scan_shift.log" | tail -1)
[ "$last" = "SCAN PASS" ] || fail "$last"
passes=$(grep -c ' 0 wrong, pass$' "$dir/scan_shift.log")
chains=$(wc -l < "$dir/chains.txt")
[ "$passes" -eq $((2 * chains)) ] || fail "$passes chain results passed, $((2 * chains)) expected"
echo "scan-shift: PASS, $chains chains in $(($(date +%s) - start)) s"
