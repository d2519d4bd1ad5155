#!/usr/bin/env bash
# Decrement latency on the netlist
set -u -o pipefail
cd "$(dirname "$0")/.."

dir=${CHECK_DIR:?CHECK_DIR must name the output folder}
database=${CHECK_DB:-the database}
threads=${CHECK_THREADS:-4}
period_ns=${LATENCY_PERIOD_NS:-1.176}
bound=7
rounds=3
cores=8
netlist=$dir/netlist.v
cells=$dir/asap7_cells.v
report=$dir/latency_report.txt
start=$(date +%s)

fail() {
  echo "netlist-latency: FAIL, $*"
  exit 1
}

rm -f "$report"
for tool in verilator timeout awk; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$netlist.names" "$cells" tb/netlist/asap7_clock_gate.v tb/netlist/latency_tb.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# Find each bank's register file in the name map
banks=$(sed -n 's/^ *parameter int BANKS = \([0-9][0-9]*\).*/\1/p' rtl/task_manager.sv | head -1)
[ -n "$banks" ] || fail "no BANKS parameter in rtl/task_manager.sv"
sed -n 's/^\(c[0-9][0-9]*\) g_bank\\\[\([0-9][0-9]*\)\\\]\.u_bank\.u_records\.u_macro$/\2 \1/p' "$netlist.names" |
  sort -n > "$dir/latency_banks.txt"
found=$(awk -v banks="$banks" '$1 == NR - 1 && $1 < banks { count++ } END { print count + 0 }' "$dir/latency_banks.txt")
[ "$found" -eq "$banks" ] && [ "$(wc -l < "$dir/latency_banks.txt")" -eq "$banks" ] ||
  fail "the netlist holds the register files of banks $(cut -d' ' -f1 "$dir/latency_banks.txt" | tr '\n' ' ')but the RTL has $banks banks"
{
  echo "function automatic logic [63:0] bank_word(int bank, int word);"
  echo "  case (bank)"
  awk '{ printf "    %d: return dut.%s.memory[word];\n", $1, $2 }' "$dir/latency_banks.txt"
  echo "    default: return 'x;"
  echo "  endcase"
  echo "endfunction"
} > "$dir/latency_banks.svh"
echo "netlist-latency: $banks banks, register files $(awk '{ printf "%s%s", sep, $2; sep = ", " }' "$dir/latency_banks.txt")"

# Build the testbench on the netlist
echo "netlist-latency: building tb/netlist/latency_tb.sv on $netlist with Verilator, $threads threads"
rm -rf "$dir/latency_obj"
if ! timeout 2400 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -fno-dfg --top-module latency_tb \
    "+incdir+$dir" "$netlist" "$cells" tb/netlist/asap7_clock_gate.v model/macros/*.v tb/netlist/latency_tb.sv \
    -Mdir "$dir/latency_obj" -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    > "$dir/latency_build.log" 2>&1; then
  grep -E '%Error' "$dir/latency_build.log" | head -20
  fail "the build failed, see $dir/latency_build.log"
fi
echo "netlist-latency: built in $(($(date +%s) - start)) s"

# Run the decrements
# Every variable starts at one, the harder start for the sweeps that clear the register files and the node list.
echo "netlist-latency: running $rounds decrements from each of $cores cores to each of $banks banks"
timeout 900 "$dir/latency_obj/Vlatency_tb" +verilator+rand+reset+1 "+period_ns=$period_ns" "+banks=$banks" \
  > "$dir/latency.log" 2>&1
status=$?
grep '^latency: \(ports\|.*spawned\|FAIL\)' "$dir/latency.log" | head -40
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $dir/latency.log"

# Table of cores by banks, each entry the worst of its decrements, or - where one was not measured
read -r worst missing pairs < <(awk -v banks="$banks" -v cores="$cores" -v bound="$bound" -v rounds="$rounds" \
    -v database="$database" -v netlist="$netlist" -v period="$period_ns" -v report="$report" '
  /^LATENCY ROW / { row[$3] = $0 }
  END {
    printf "Decrement latency on %s (netlist %s), clk %s ns\n", database, netlist, period > report
    printf "Cycles from the edge that accepts a DECREMENT to the edge that takes its response, worst of %d per pair\n\n", rounds > report
    printf "%-8s", "Port" > report
    for (b = 0; b < banks; b++)
      printf "  Bank %d", b > report
    printf "\n" > report
    worst = -1
    missing = 0
    for (k = 0; k < cores; k++) {
      printf "core %-3d", k > report
      n = split(row[k], field, " ")
      for (b = 0; b < banks; b++) {
        value = (k in row && n == banks + 3) ? field[b + 4] : "-"
        printf "  %6s", value > report
        if (value !~ /^[0-9]+$/) {
          missing++
          if (missing <= 10)
            list = list sprintf("%score %d to bank %d", missing > 1 ? ", " : "", k, b)
        } else if (value + 0 > worst) {
          worst = value + 0
          worst_pair = sprintf("core %d to bank %d", k, b)
        }
      }
      printf "\n" > report
    }
    printf "\n" > report
    if (missing > 0)
      printf "Not measured: %d of %d pairs (%s)\n", missing, cores * banks, list > report
    if (worst >= 0)
      printf "Worst: %d cycles, %s, against the bound of %d\n", worst, worst_pair, bound > report
    print worst, missing, cores * banks
  }' "$dir/latency.log")
[ -n "${pairs:-}" ] && [ -s "$report" ] || fail "no table could be made from $dir/latency.log"

# Verdict, added to the report
verdict() {
  echo "Result: $*" >> "$report"
  cat "$report"
}
if [ "$missing" -ne 0 ]; then
  verdict "FAIL, $missing of $pairs pairs not measured"
  fail "$missing of $pairs core and bank pairs were not measured"
fi
if [ "$worst" -gt "$bound" ]; then
  verdict "FAIL, worst $worst cycles, over the bound of $bound"
  fail "the worst decrement takes $worst cycles, over the $bound-cycle bound"
fi
if grep -q '^latency: FAIL' "$dir/latency.log" || [ "$(grep '^LATENCY \(PASS\|FAIL\)$' "$dir/latency.log")" != "LATENCY PASS" ]; then
  verdict "FAIL, the run found errors, see $dir/latency.log"
  fail "the latency run did not pass, see $dir/latency.log"
fi
verdict "PASS, worst $worst cycles against the bound of $bound, all $pairs pairs measured"
echo "netlist-latency: PASS, worst decrement $worst cycles against the bound of $bound, in $(($(date +%s) - start)) s"
echo "netlist-latency: table in $report"
