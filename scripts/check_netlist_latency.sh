#!/usr/bin/env bash
# Decrement latency on the netlist
set -u -o pipefail
cd "$(dirname "$0")/.."

dir=${CHECK_DIR:?CHECK_DIR must name the output folder}
threads=${CHECK_THREADS:-4}
period_ns=${LATENCY_PERIOD_NS:-1.176}
bound=7
netlist=$dir/netlist.v
cells=$dir/asap7_cells.v
start=$(date +%s)

fail() {
  echo "netlist-latency: FAIL, $*"
  exit 1
}

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# Take the testbench files from the design description, as sign-off does
read -r -a bench <<< "$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')" ||
  fail "design.json names no testbench"
for file in "$netlist" "$cells" tb/netlist/asap7_clock_gate.v "${bench[@]}"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# Build the testbench on the netlist in place of the RTL
echo "netlist-latency: building ${bench[*]} on $netlist with Verilator, $threads threads"
rm -rf "$dir/latency_obj"
if ! timeout 2400 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-dfg --top-module task_manager_tb \
    "$netlist" "$cells" tb/netlist/asap7_clock_gate.v model/macros/*.v "${bench[@]}" \
    -Mdir "$dir/latency_obj" -j "$threads" -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    > "$dir/latency_build.log" 2>&1; then
  grep -E '%Error' "$dir/latency_build.log" | head -20
  fail "the build failed, see $dir/latency_build.log"
fi
echo "netlist-latency: built in $(($(date +%s) - start)) s"

# Run the latency test
# Every variable starts at one, so that rst_n falls at time zero and sets the reset synchronisers at once, as it
# does on silicon. From zeros rst_n starts low, and the synchronisers see no edge until the first clock.
timeout 600 "$dir/latency_obj/Vtask_manager_tb" +test=latency +verilator+rand+reset+1 "+period_ns=$period_ns" \
  > "$dir/latency.log" 2>&1
status=$?
grep 'core [0-9], banks\|^FIGURE\|BENCH' "$dir/latency.log" | head -40
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $dir/latency.log"

worst=$(sed -n 's/^FIGURE decrement_latency_cycles \([0-9][0-9]*\)$/\1/p' "$dir/latency.log" | tail -1)
[ -n "$worst" ] || fail "no FIGURE decrement_latency_cycles in $dir/latency.log"
[ "$worst" -le "$bound" ] || fail "the worst decrement takes $worst cycles, over the $bound-cycle bound"
last=$(grep -v '^- \|^$' "$dir/latency.log" | tail -1)
if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$dir/latency.log"; then
  fail "the latency run did not pass, see $dir/latency.log"
fi
echo "netlist-latency: PASS, worst decrement $worst cycles against the bound of $bound, in $(($(date +%s) - start)) s"
