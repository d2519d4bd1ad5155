#!/usr/bin/env bash
# Four-state reset check
set -u -o pipefail
cd "$(dirname "$0")/.."

dir=${CHECK_DIR:?CHECK_DIR must name the output folder}
cycles=${FOUR_STATE_CYCLES:-400}
netlist=$dir/netlist.v
cells=$dir/asap7_cells.v
start=$(date +%s)

fail() {
  echo "four-state: FAIL, $*"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$netlist" "$netlist.flops" "$netlist.names" "$cells" tb/netlist/asap7_clock_gate.v \
    tb/netlist/four_state_tb.sv; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# Count the unknown flops at each reset release and at the end
flop_count=$(wc -l < "$netlist.flops")
{
  echo '`timescale 1ns / 1ps'
  echo 'module four_state_flops;'
  echo '  integer unknown;'
  echo '  task count(input integer show);'
  echo '    begin'
  echo '      unknown = 0;'
  awk '{printf "      if (four_state_tb.dut.%s !== 1'"'"'b0 && four_state_tb.dut.%s !== 1'"'"'b1) begin unknown = unknown + 1; if (show) $display(\"four-state: unknown flop %s\"); end\n", $1, $1, $2}' "$netlist.flops"
  echo '    end'
  echo '  endtask'
  echo '  initial begin'
  echo '    wait (four_state_tb.rst_n === 1'"'"'b1);'
  echo '    count(1);'
  echo "    \$display(\"four-state: %0d of $flop_count flops unknown as rst_n rises\", unknown);"
  echo '    wait (four_state_tb.finished === 1'"'"'b1);'
  echo '    count(0);'
  echo "    \$display(\"four-state: %0d of $flop_count flops unknown at the end\", unknown);"
  echo '    -> four_state_tb.counted;'
  echo '  end'
  echo 'endmodule'
} > "$dir/four_state_flops.v"

# Build
echo "four-state: building the testbench on $netlist with Icarus"
if ! timeout 1200 iverilog -g2012 -o "$dir/four_state.vvp" -s four_state_tb -s four_state_flops \
    tb/netlist/four_state_tb.sv "$dir/four_state_flops.v" "$netlist" "$cells" tb/netlist/asap7_clock_gate.v \
    model/macros/*.v > "$dir/four_state_build.log" 2>&1; then
  grep -i 'error' "$dir/four_state_build.log" | head -20
  fail "the build failed, see $dir/four_state_build.log"
fi
echo "four-state: built in $(($(date +%s) - start)) s"

# Reset from all unknown and run with idle inputs
timeout 1800 vvp -n "$dir/four_state.vvp" "+cycles=$cycles" > "$dir/four_state.log" 2>&1
status=$?
grep '^four-state:\|^FOUR-STATE' "$dir/four_state.log" | grep -v 'unknown flop'
[ $status -eq 0 ] || fail "the simulation ended with status $status, see $dir/four_state.log"

# Name the flops with a synchronous reset that stay unknown after it
awk 'NR == FNR { name[$1] = $2; next }
     /^four-state: unknown flop / { flop = name[$4]; if (flop ~ /\$_SDFF/) { count++; if (count <= 20) print "four-state: reset flop unknown as rst_n rises: " flop } }
     END { printf "four-state: %d flops with a synchronous reset unknown as rst_n rises\n", count }' \
  "$netlist.names" "$dir/four_state.log"

last=$(grep -v '^$' "$dir/four_state.log" | grep -v 'finish called' | tail -1)
grep -q 'flops unknown at the end' "$dir/four_state.log" || fail "the flop count is missing"
[ "$last" = "FOUR-STATE PASS" ] || fail "$last"
echo "four-state: PASS in $(($(date +%s) - start)) s"
