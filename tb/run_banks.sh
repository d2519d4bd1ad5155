#!/usr/bin/env bash
# Sustained workload at another bank count
set -u
cd "$(dirname "$0")/.."

banks=${1:-8}
out=build/banks$banks
case "$banks" in
  6|7|8) ;;
  *) echo "run_banks: the RTL works at 6, 7 and 8 banks, not $banks"; exit 1 ;;
esac

# Copy the RTL with the new default, since the bench must not override parameters
echo "run_banks: copying the RTL to $out/rtl with BANKS = $banks"
rm -rf "$out/rtl"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
sed -i "s/^  parameter int BANKS = [0-9]*\$/  parameter int BANKS = $banks/" "$out/rtl/task_manager.sv"
if ! grep -q "^  parameter int BANKS = $banks\$" "$out/rtl/task_manager.sv"; then
  echo "run_banks: the BANKS default of task_manager was not changed"
  exit 1
fi

# Build with the same file order as sign-off
rtl=("$out/rtl/tm_pkg.sv")
for file in "$out"/rtl/*.sv; do
  [ "$file" = "$out/rtl/tm_pkg.sv" ] || rtl+=("$file")
done
echo "run_banks: building the testbench"
if ! verilator --binary --timing -Wno-fatal --top-module task_manager_tb -I"$out/rtl" "${rtl[@]}" model/macros/*.v \
    model/task_manager_model.sv tb/*.sv -Mdir "$out/obj" -j 2 > "$out/build.log" 2>&1; then
  grep -E "%Error" "$out/build.log" | head -20
  echo "run_banks: build failed, see $out/build.log"
  exit 1
fi

# Run the workload and the walk and link rates, each judged as the sign-off judges a run
failed=0
for run in "+test=workload +seed=1" "+test=walk_rate" "+test=link_rate"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$(echo "$name" | tr '=,+' '___').log"
  echo "run_banks: running $name"
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/Vtask_manager_tb" $run +period_ns=1.176 > "$log" 2>&1
  grep '^FIGURE' "$log"
  grep 'BENCH FAIL' "$log"
  last=$(grep -v '^- \|^$' "$log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo "run_banks: $name FAIL at $banks banks, see $log"
    failed=1
  fi
done
if ! grep -q "^FIGURE banks $banks\$" "$out/test_workload_seed_1.log"; then
  echo "run_banks: FAIL, the testbench did not find $banks banks"
  exit 1
fi
[ "$failed" -eq 0 ] || exit 1
echo "run_banks: PASS at $banks banks"
