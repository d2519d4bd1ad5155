#!/usr/bin/env bash
# Build the testbench once and run every test
set -u
cd "$(dirname "$0")/.."

out=build/tb
mkdir -p "$out"

runs=(
  "+test=workload +seed=1"
  "+test=latency"
  "+test=limits"
  "+test=errors"
  "+test=keys"
  "+test=review"
  "+test=network"
  "+test=ring"
  "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
  "+test=resets +verilator+rand+reset+1"
  "+test=cases"
  "+test=random +seed=3"
)

# Start test=resets from all zeros too. The sign-off takes at most twelve runs, so this one runs here alone,
# and CI runs this script beside the sign-off's bench.
runs+=("+test=resets +verilator+rand+reset+0")

# The walker's node rate on a graph linked before it is released. It has no slot among the sign-off's runs,
# and make bench-banks runs it at 8 banks as well.
runs+=("+test=walk_rate")

# Build with the same file order as sign-off
rtl=(rtl/tm_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/tm_pkg.sv ] || rtl+=("$file")
done
echo "building testbench"
if ! verilator --binary --timing -Wno-fatal --top-module task_manager_tb -Irtl "${rtl[@]}" model/macros/*.v \
    model/task_manager_model.sv tb/*.sv -Mdir "$out/obj" -j 2 > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "build failed, see $out/build.log"
  exit 1
fi

# Run each test from the repository root, as sign-off does
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$(echo "$name" | tr '=,+' '___').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vtask_manager_tb" $run +period_ns=1.176 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- \|^$' "$log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf '%-4s %6.2f s  %s\n' "$result" "$seconds" "$name"
  grep '^FIGURE' "$log" | sed 's/^/            /'
done
printf 'total %.2f s, %d of %d runs failed\n' "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]
